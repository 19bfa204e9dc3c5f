module pae_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic [4:0] fail,
  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_expect,
  input  logic [4:0] mismatch
);

  // March C- elements in order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       checking;

  logic       single;
  logic       descending;
  logic       last_address;
  logic       element_end;
  logic       next_descending;

  // operation decode
  assign single = (element == UP_W0) | (element == UP_R0);
  assign descending = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address & (single | second);
  assign next_descending = (element == UP_R1_W0) | (element == DOWN_R0_W1);

  assign busy = running | draining;
  assign bist_en = busy;
  assign bist_ce = running;
  assign bist_we = (element == UP_W0) | second;
  assign bist_addr = address;
  assign bist_wbit = (element == UP_R0_W1) | (element == DOWN_R0_W1);
  assign bist_expect = (element == UP_R1_W0) | (element == DOWN_R1_W0);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (start & ~busy) begin
      running <= 1'b1;
      element <= UP_W0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      second <= ~single & ~second;
      if (element_end & (element == UP_R0)) begin
        running <= 1'b0;
        draining <= 1'b1;
      end else if (element_end) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'd255 : 8'd0;
      end else if (single | second) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end else begin
      draining <= 1'b0;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      checking <= running & ~bist_we;
      if (start & ~busy) begin
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (checking) begin
          fail <= fail | mismatch;
        end
        if (draining) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule

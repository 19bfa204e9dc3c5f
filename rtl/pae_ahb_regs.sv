module pae_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         cmd_busy,
  input  logic         cmd_done,
  input  logic         core_reset,
  output logic [3:0]   cmd_op,
  output logic [7:0]   cmd_ports,
  output logic [7:0]   cmd_addr,
  output logic [63:0]  cmd_data0,
  output logic [63:0]  cmd_data1,
  output logic [47:0]  switch_sec,
  output logic [29:0]  switch_nsec,
  output logic [511:0] key,
  input  logic [63:0]  read_data,

  input  logic         core_key_phase,
  input  logic         core_tx_old_phase,
  input  logic         core_armed,
  input  logic         core_running
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4501;

  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_STATUS = 5'd1;
  localparam logic [4:0] WORD_CMD = 5'd2;
  localparam logic [4:0] WORD_DATA0_LO = 5'd4;
  localparam logic [4:0] WORD_DATA0_HI = 5'd5;
  localparam logic [4:0] WORD_DATA1_LO = 5'd6;
  localparam logic [4:0] WORD_DATA1_HI = 5'd7;
  localparam logic [4:0] WORD_RDATA_LO = 5'd8;
  localparam logic [4:0] WORD_RDATA_HI = 5'd9;
  localparam logic [4:0] WORD_SWITCH_NSEC = 5'd12;
  localparam logic [4:0] WORD_SWITCH_SEC_LO = 5'd13;
  localparam logic [4:0] WORD_SWITCH_SEC_HI = 5'd14;

  // core status
  logic key_phase;
  logic tx_old_phase;
  logic armed;
  logic running;

  pae_sync_bit u_key_phase_sync (
    .clk (clk),
    .d   (core_key_phase),
    .q   (key_phase)
  );

  pae_sync_bit u_tx_old_sync (
    .clk (clk),
    .d   (core_tx_old_phase),
    .q   (tx_old_phase)
  );

  pae_sync_bit u_armed_sync (
    .clk (clk),
    .d   (core_armed),
    .q   (armed)
  );

  pae_sync_bit u_running_sync (
    .clk (clk),
    .d   (core_running),
    .q   (running)
  );

  // data phase state
  logic       data_valid;
  logic       data_write;
  logic [4:0] data_word;
  logic       error_first;
  logic       error_second;
  logic       cmd_write;

  assign cmd_write = data_valid & data_write & (data_word == WORD_CMD);

  // address phase checks
  logic [4:0] word;
  logic       address_phase;
  logic       in_map;
  logic       guarded;
  logic       core_side;
  logic       busy_now;
  logic       refused;

  assign word = ahb_haddr[6:2];
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_comb begin
    case (word)
      5'd3, 5'd10, 5'd11, 5'd15: in_map = 1'b0;
      default: in_map = (ahb_haddr[11:7] == 5'd0);
    endcase
  end

  assign guarded = (word == WORD_CMD) | ((word >= WORD_DATA0_LO) & (word <= WORD_DATA1_HI)) | ((word >= WORD_SWITCH_NSEC) & (word <= WORD_SWITCH_SEC_HI)) | word[4];
  assign core_side = (word == WORD_CMD) | (word == WORD_RDATA_LO) | (word == WORD_RDATA_HI);

  // A CMD write still in its data phase counts as busy, because cmd_busy rises only at its end.
  assign busy_now = cmd_busy | cmd_write;

  assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~in_map | (ahb_hwrite & guarded & busy_now) | (core_side & core_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= address_phase & ~refused;
      error_first <= address_phase & refused;
      error_second <= error_first;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      data_write <= ahb_hwrite;
      data_word <= word;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // command state
  logic cmd_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      cmd_error <= 1'b0;
    end else if (core_reset) begin
      if (cmd_busy | cmd_write) begin
        cmd_error <= 1'b1;
      end
      cmd_busy <= 1'b0;
    end else if (cmd_write) begin
      cmd_busy <= 1'b1;
      cmd_error <= 1'b0;
    end else if (cmd_done) begin
      cmd_busy <= 1'b0;
    end
  end

  // read result
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;
  logic        read_op;

  assign read_op = (cmd_op == 4'd4) | (cmd_op == 4'd5) | (cmd_op == 4'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_lo <= 32'd0;
      rdata_hi <= 32'd0;
    end else if (cmd_done & read_op) begin
      rdata_lo <= read_data[31:0];
      rdata_hi <= read_data[63:32];
    end
  end

  // command data, kept through a fabric reset
  logic        write_now;
  logic [31:0] key_words [16];

  assign write_now = data_valid & data_write;

  always_ff @(posedge clk) begin
    if (write_now) begin
      case (data_word)
        WORD_CMD: begin
          cmd_op <= ahb_hwdata[3:0];
          cmd_ports <= ahb_hwdata[15:8];
          cmd_addr <= ahb_hwdata[23:16];
        end
        WORD_DATA0_LO: cmd_data0[31:0] <= ahb_hwdata;
        WORD_DATA0_HI: cmd_data0[63:32] <= ahb_hwdata;
        WORD_DATA1_LO: cmd_data1[31:0] <= ahb_hwdata;
        WORD_DATA1_HI: cmd_data1[63:32] <= ahb_hwdata;
        WORD_SWITCH_NSEC: switch_nsec <= ahb_hwdata[29:0];
        WORD_SWITCH_SEC_LO: switch_sec[31:0] <= ahb_hwdata;
        WORD_SWITCH_SEC_HI: switch_sec[47:32] <= ahb_hwdata[15:0];
        default: begin
        end
      endcase
      if (data_word[4]) begin
        key_words[data_word[3:0]] <= ahb_hwdata;
      end
    end
  end

  // first key byte in KEY0[31:24]
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      key[511 - 32 * i -: 32] = key_words[i];
    end
  end

  // read data
  logic [31:0] status_word;

  assign status_word = {25'd0, running, armed, tx_old_phase, key_phase, cmd_error, cmd_busy, core_reset};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_valid & ~data_write) begin
      if (data_word[4]) begin
        ahb_hrdata = key_words[data_word[3:0]];
      end else begin
        case (data_word)
          WORD_ID: ahb_hrdata = ID_VALUE;
          WORD_STATUS: ahb_hrdata = status_word;
          WORD_DATA0_LO: ahb_hrdata = cmd_data0[31:0];
          WORD_DATA0_HI: ahb_hrdata = cmd_data0[63:32];
          WORD_DATA1_LO: ahb_hrdata = cmd_data1[31:0];
          WORD_DATA1_HI: ahb_hrdata = cmd_data1[63:32];
          WORD_RDATA_LO: ahb_hrdata = rdata_lo;
          WORD_RDATA_HI: ahb_hrdata = rdata_hi;
          WORD_SWITCH_NSEC: ahb_hrdata = {2'd0, switch_nsec};
          WORD_SWITCH_SEC_LO: ahb_hrdata = switch_sec[31:0];
          WORD_SWITCH_SEC_HI: ahb_hrdata = {16'd0, switch_sec[47:32]};
          default: ahb_hrdata = 32'd0;
        endcase
      end
    end
  end

endmodule

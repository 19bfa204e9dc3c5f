module pae_msg_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tx_wr_valid,
  output logic         tx_wr_ready,
  input  logic [7:0]   tx_wr_addr,
  input  logic [127:0] tx_wr_data,

  input  logic         rx_wr_valid,
  output logic         rx_wr_ready,
  input  logic [7:0]   rx_wr_addr,
  input  logic [127:0] rx_wr_data,

  input  logic         asm_rd_valid,
  output logic         asm_rd_ready,
  input  logic [7:0]   asm_rd_addr,
  output logic         asm_rd_rvalid,
  output logic [127:0] asm_rd_data,

  input  logic         txo_rd_valid,
  output logic         txo_rd_ready,
  input  logic [7:0]   txo_rd_addr,
  output logic         txo_rd_rvalid,
  output logic [127:0] txo_rd_data,

  input  logic         rxo_rd_valid,
  output logic         rxo_rd_ready,
  input  logic [7:0]   rxo_rd_addr,
  output logic         rxo_rd_rvalid,
  output logic [127:0] rxo_rd_data,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  // round-robin arbiter
  // Order: tx write, rx write, asm read, txo read, rxo read. The last grant
  // has the lowest priority next time, so nobody waits more than four cycles.
  // Functional requests wait while the BIST owns the memory.
  logic [4:0] request;
  logic [4:0] grant;
  logic [4:0] last_grant;
  logic [4:0] after_last;
  logic [4:0] upper;

  assign request = {rxo_rd_valid, txo_rd_valid, asm_rd_valid, rx_wr_valid, tx_wr_valid} & {5{~bist_en}};
  assign after_last = ~((last_grant - 5'd1) | last_grant);
  assign upper = request & after_last;
  assign grant = (upper != 5'd0) ? (upper & (~upper + 5'd1)) : (request & (~request + 5'd1));

  assign tx_wr_ready = grant[0];
  assign rx_wr_ready = grant[1];
  assign asm_rd_ready = grant[2];
  assign txo_rd_ready = grant[3];
  assign rxo_rd_ready = grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (grant != 5'd0) begin
      last_grant <= grant;
    end
  end

  // memory request register
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [7:0]   next_addr;

  always_comb begin
    case (1'b1)
      grant[0]: next_addr = tx_wr_addr;
      grant[1]: next_addr = rx_wr_addr;
      grant[2]: next_addr = asm_rd_addr;
      grant[3]: next_addr = txo_rd_addr;
      default: next_addr = rxo_rd_addr;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= grant != 5'd0;
      ram_we <= grant[0] | grant[1];
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= next_addr;
    ram_wdata <= grant[1] ? rx_wr_data : tx_wr_data;
  end

  pae_sram_256x128 u_msg_buf (
    .clk           (clk),
    .ce            (ram_ce),
    .we            (ram_we),
    .addr          (ram_addr),
    .wdata         (ram_wdata),
    .rdata         (ram_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // read return
  // The assembler gets its data from a register two cycles after the grant
  // edge. The formatters take the memory output one cycle earlier, which
  // saves them a place for a beat in flight.
  logic         asm_issued;
  logic         asm_pending;
  logic         asm_done;
  logic [1:0]   out_issued;
  logic [1:0]   out_pending;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_issued <= 1'b0;
      asm_pending <= 1'b0;
      asm_done <= 1'b0;
      out_issued <= 2'd0;
      out_pending <= 2'd0;
    end else begin
      asm_issued <= grant[2];
      asm_pending <= asm_issued;
      asm_done <= asm_pending;
      out_issued <= grant[4:3];
      out_pending <= out_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ram_rdata;
  end

  assign asm_rd_rvalid = asm_done;
  assign asm_rd_data = read_data;
  assign txo_rd_rvalid = out_pending[0];
  assign rxo_rd_rvalid = out_pending[1];
  assign txo_rd_data = ram_rdata;
  assign rxo_rd_data = ram_rdata;

endmodule

module pae_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        in_depth;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        bist_read;
  logic        bist_expect_read;

  // test access
  assign in_depth = ~bist_addr[7];
  assign ram_ce = bist_en ? (bist_ce & in_depth) : ce;
  assign ram_we = bist_en ? bist_we : we;
  assign ram_addr = bist_en ? bist_addr[6:0] : addr;
  assign ram_wdata = bist_en ? {64{bist_wbit}} : wdata;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // The read flag has no reset of its own. It follows bist_en, which the controller clears
  // in reset, so it is low from the second clock of any reset.
  always_ff @(posedge clk) begin
    bist_read <= bist_en & bist_ce & ~bist_we & in_depth;
    bist_expect_read <= bist_expect;
  end

  assign bist_mismatch = bist_read & (rdata != {64{bist_expect_read}});

endmodule

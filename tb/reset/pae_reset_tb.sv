`timescale 1ns/1ps

module pae_reset_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 2.352;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_WATCH_CYCLES = 256;
  localparam int FABRIC_WATCH_CYCLES = 128;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // fabric_clk is asynchronous, so its edges are kept off the core edges
  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // outputs under test
  wire [7:0]  txi_ready;
  wire [7:0]  txo_valid;
  wire [7:0]  txo_sop;
  wire [7:0]  txo_eop;
  wire [31:0] txo_empty;
  wire [31:0] txo_status;
  wire [7:0]  rxi_ready;
  wire [7:0]  rxo_valid;
  wire [7:0]  rxo_sop;
  wire [7:0]  rxo_eop;
  wire [31:0] rxo_empty;
  wire [31:0] rxo_verdict;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  // qualified by valid or by the AHB data phase, so not checked
  wire [1023:0] txo_data;
  wire [1023:0] rxo_data;
  wire [31:0]   ahb_hrdata;
  wire [66:0]   scan_out;

  // every input idle
`define PAE_PORT(n) \
    .p``n``_txi_valid   (1'b0), \
    .p``n``_txi_ready   (txi_ready[n]), \
    .p``n``_txi_data    (128'd0), \
    .p``n``_txi_sop     (1'b0), \
    .p``n``_txi_eop     (1'b0), \
    .p``n``_txi_empty   (4'd0), \
    .p``n``_txo_valid   (txo_valid[n]), \
    .p``n``_txo_ready   (1'b1), \
    .p``n``_txo_data    (txo_data[128 * n +: 128]), \
    .p``n``_txo_sop     (txo_sop[n]), \
    .p``n``_txo_eop     (txo_eop[n]), \
    .p``n``_txo_empty   (txo_empty[4 * n +: 4]), \
    .p``n``_txo_status  (txo_status[4 * n +: 4]), \
    .p``n``_rxi_valid   (1'b0), \
    .p``n``_rxi_ready   (rxi_ready[n]), \
    .p``n``_rxi_data    (128'd0), \
    .p``n``_rxi_sop     (1'b0), \
    .p``n``_rxi_eop     (1'b0), \
    .p``n``_rxi_empty   (4'd0), \
    .p``n``_rxo_valid   (rxo_valid[n]), \
    .p``n``_rxo_ready   (1'b1), \
    .p``n``_rxo_data    (rxo_data[128 * n +: 128]), \
    .p``n``_rxo_sop     (rxo_sop[n]), \
    .p``n``_rxo_eop     (rxo_eop[n]), \
    .p``n``_rxo_empty   (rxo_empty[4 * n +: 4]), \
    .p``n``_rxo_verdict (rxo_verdict[4 * n +: 4])

  pae_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (67'd0),
    .scan_out      (scan_out),
    `PAE_PORT(0),
    `PAE_PORT(1),
    `PAE_PORT(2),
    `PAE_PORT(3),
    `PAE_PORT(4),
    `PAE_PORT(5),
    `PAE_PORT(6),
    `PAE_PORT(7),
    .ptp_time_sec  (48'd0),
    .ptp_time_nsec (30'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

`undef PAE_PORT

  // unknown samples, by output
  localparam int PORT_SIGNALS = 12;
  localparam int SIGNALS = 8 * PORT_SIGNALS + 2;

  int    samples = 0;
  int    unknown_samples [SIGNALS];
  string first_unknown [SIGNALS];
  string last_unknown [SIGNALS];

  function automatic string signal_name(input int index);
    string port_names [PORT_SIGNALS] = '{"txi_ready", "txo_valid", "txo_sop", "txo_eop", "txo_empty", "txo_status",
                                         "rxi_ready", "rxo_valid", "rxo_sop", "rxo_eop", "rxo_empty", "rxo_verdict"};
    if (index == SIGNALS - 2) begin
      return "ahb_hreadyout";
    end
    if (index == SIGNALS - 1) begin
      return "ahb_hresp";
    end
    return $sformatf("p%0d_%s", index / PORT_SIGNALS, port_names[index % PORT_SIGNALS]);
  endfunction

  task automatic expect_known(input int index, input logic [3:0] value, input int width, input string moment);
    string sample;
    samples++;
    if ((^value) === 1'bx) begin
      sample = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        case (value[bit_index])
          1'b0: sample = {sample, "0"};
          1'b1: sample = {sample, "1"};
          1'bz: sample = {sample, "z"};
          default: sample = {sample, "x"};
        endcase
      end
      sample = $sformatf("%s at %0.3f ns, %s", sample, $realtime, moment);
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = sample;
      end
      last_unknown[index] = sample;
      unknown_samples[index]++;
    end
  endtask

  task automatic check_core(input string moment);
    for (int n = 0; n < 8; n++) begin
      expect_known(PORT_SIGNALS * n + 0, 4'(txi_ready[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 1, 4'(txo_valid[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 2, 4'(txo_sop[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 3, 4'(txo_eop[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 4, txo_empty[4 * n +: 4], 4, moment);
      expect_known(PORT_SIGNALS * n + 5, txo_status[4 * n +: 4], 4, moment);
      expect_known(PORT_SIGNALS * n + 6, 4'(rxi_ready[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 7, 4'(rxo_valid[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 8, 4'(rxo_sop[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 9, 4'(rxo_eop[n]), 1, moment);
      expect_known(PORT_SIGNALS * n + 10, rxo_empty[4 * n +: 4], 4, moment);
      expect_known(PORT_SIGNALS * n + 11, rxo_verdict[4 * n +: 4], 4, moment);
    end
  endtask

  task automatic check_fabric(input string moment);
    expect_known(SIGNALS - 2, 4'(ahb_hreadyout), 1, moment);
    expect_known(SIGNALS - 1, 4'(ahb_hresp), 1, moment);
  endtask

  // Both resets are held for exactly their minimum length from time 0, while
  // every register and memory still holds X. Outputs are sampled a quarter
  // period after each rising edge, from the last cycle of the reset on.
  localparam real CORE_RELEASE = CORE_RESET_CYCLES * CORE_PERIOD;
  localparam real FABRIC_RELEASE = FABRIC_RESET_CYCLES * FABRIC_PERIOD;

  initial begin
    fork
      #(CORE_RELEASE) core_rst_n = 1'b1;
      #(FABRIC_RELEASE) fabric_rst_n = 1'b1;
    join
  end

  int core_cycle = 0;
  int fabric_cycle = 0;

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4);
    if (!core_rst_n && $realtime > CORE_RELEASE - CORE_PERIOD) begin
      check_core("last cycle of core_rst_n");
    end else if (core_rst_n && core_cycle < CORE_WATCH_CYCLES) begin
      core_cycle++;
      check_core($sformatf("core cycle %0d after core_rst_n rose", core_cycle));
    end
  end

  always @(posedge fabric_clk) begin
    #(FABRIC_PERIOD / 4);
    if (!fabric_rst_n && $realtime > FABRIC_RELEASE - FABRIC_PERIOD) begin
      check_fabric("last cycle of fabric_rst_n");
    end else if (fabric_rst_n && fabric_cycle < FABRIC_WATCH_CYCLES) begin
      fabric_cycle++;
      check_fabric($sformatf("fabric cycle %0d after fabric_rst_n rose", fabric_cycle));
    end
  end

  // verdict
  initial begin
    int unknown_outputs;
    #(CORE_RELEASE + (CORE_WATCH_CYCLES + 2) * CORE_PERIOD);
    wait (fabric_cycle == FABRIC_WATCH_CYCLES);
    unknown_outputs = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] > 0) begin
        unknown_outputs++;
        $display("UNKNOWN %s in %0d samples, first %s, last %s", signal_name(index), unknown_samples[index],
                 first_unknown[index], last_unknown[index]);
      end
    end
    if (unknown_outputs > 0) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown after reset", unknown_outputs, SIGNALS);
    end else begin
      $display("RESET PASS: %0d control outputs known in %0d samples", SIGNALS, samples);
    end
    $finish;
  end

endmodule

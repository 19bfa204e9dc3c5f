`timescale 1ns/1ps

module scan_tb;

`include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 128;
  localparam int CYCLES = LONGEST + EXTRA;
  localparam int REPORT_LIMIT = 5;

  // shift clocks, both at 100 MHz and in phase
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every functional input at 0, reset inactive
`ifdef PAE_SCAN_TOP
  pae_top dut (
    .core_clk     (clk),
    .fabric_clk   (clk),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  pae_port dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // A different pseudo-random sequence in each chain, so that crossed
  // chains show up as well as short or long ones.
  bit pattern [CHAINS][CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // Every flop inverts, so a bit that has passed p + 1 flops is inverted
  // when p is even.
  function automatic bit expected(input int chain, input int position, input int cycle);
    int shifted = cycle - 1 - position;
    return pattern[chain][shifted] ^ (position % 2 == 0);
  endfunction

  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int first_wrong [CHAINS];
  int out_checks = 0;
  int flop_checks = 0;

  task automatic report(input int chain, input string text);
    if (out_errors[chain] + flop_errors[chain] <= REPORT_LIMIT) begin
      $display("MISMATCH chain %0d %s", chain, text);
    end
  endtask

  // shift
  // Inputs change and outputs are sampled on the falling edge. In cycle n the
  // flops hold what the rising edge that ended cycle n - 1 shifted in.
  initial begin
    int length;
    int index;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
      first_wrong[chain] = CHAIN_LENGTH[chain];
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          out_checks++;
          if (scan_out[chain] !== expected(chain, length - 1, cycle)) begin
            out_errors[chain]++;
            report(chain, $sformatf("scan_out[%0d] in cycle %0d: %b, expected %b", chain, cycle, scan_out[chain],
                                    expected(chain, length - 1, cycle)));
          end
        end
        for (int position = 0; CHAIN_FIRST[chain] >= 0 && position < length && position < cycle; position++) begin
          index = CHAIN_FIRST[chain] + position;
          flop_checks++;
          if (flop_state[index] !== expected(chain, position, cycle)) begin
            flop_errors[chain]++;
            if (position < first_wrong[chain]) begin
              first_wrong[chain] = position;
            end
            report(chain, $sformatf("position %0d (%s) in cycle %0d: %b, expected %b", position, flop_name[index],
                                    cycle, flop_state[index], expected(chain, position, cycle)));
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors[chain] + flop_errors[chain] > 0) begin
        failed++;
        index = CHAIN_FIRST[chain] + first_wrong[chain];
        $display("CHAIN %0d FAIL: %0d output errors, %0d flop errors, first at position %0d (%s)", chain,
                 out_errors[chain], flop_errors[chain], first_wrong[chain],
                 (flop_errors[chain] > 0) ? flop_name[index] : "none");
      end
    end
    if (out_checks != CHAINS * CYCLES - FLOPS) begin
      $display("SCAN FAIL: %0d output samples, expected %0d", out_checks, CHAINS * CYCLES - FLOPS);
    end else if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d flops, %0d cycles, %0d output and %0d flop samples",
               CHAINS, SHORTEST, LONGEST, FLOPS, CYCLES, out_checks, flop_checks);
    end
    $finish;
  end

endmodule

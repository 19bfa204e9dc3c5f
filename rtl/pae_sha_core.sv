module pae_sha_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic         block_first,
  input  logic         block_outer,
  input  logic [255:0] init_state,
  input  logic [511:0] block_data,
  output logic         digest_valid,
  output logic [255:0] digest
);

  function automatic logic [31:0] rotate(input logic [31:0] word, input int amount);
    rotate = (word >> amount) | (word << (32 - amount));
  endfunction

  function automatic logic [31:0] big_sigma0(input logic [31:0] word);
    big_sigma0 = rotate(word, 2) ^ rotate(word, 13) ^ rotate(word, 22);
  endfunction

  function automatic logic [31:0] big_sigma1(input logic [31:0] word);
    big_sigma1 = rotate(word, 6) ^ rotate(word, 11) ^ rotate(word, 25);
  endfunction

  function automatic logic [31:0] small_sigma0(input logic [31:0] word);
    small_sigma0 = rotate(word, 7) ^ rotate(word, 18) ^ (word >> 3);
  endfunction

  function automatic logic [31:0] small_sigma1(input logic [31:0] word);
    small_sigma1 = rotate(word, 17) ^ rotate(word, 19) ^ (word >> 10);
  endfunction

  // one row of full adders, carry returned already shifted
  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    carry_save = {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [31:0] round_constant(input logic [5:0] index);
    case (index)
      6'd0: round_constant = 32'h428a2f98;
      6'd1: round_constant = 32'h71374491;
      6'd2: round_constant = 32'hb5c0fbcf;
      6'd3: round_constant = 32'he9b5dba5;
      6'd4: round_constant = 32'h3956c25b;
      6'd5: round_constant = 32'h59f111f1;
      6'd6: round_constant = 32'h923f82a4;
      6'd7: round_constant = 32'hab1c5ed5;
      6'd8: round_constant = 32'hd807aa98;
      6'd9: round_constant = 32'h12835b01;
      6'd10: round_constant = 32'h243185be;
      6'd11: round_constant = 32'h550c7dc3;
      6'd12: round_constant = 32'h72be5d74;
      6'd13: round_constant = 32'h80deb1fe;
      6'd14: round_constant = 32'h9bdc06a7;
      6'd15: round_constant = 32'hc19bf174;
      6'd16: round_constant = 32'he49b69c1;
      6'd17: round_constant = 32'hefbe4786;
      6'd18: round_constant = 32'h0fc19dc6;
      6'd19: round_constant = 32'h240ca1cc;
      6'd20: round_constant = 32'h2de92c6f;
      6'd21: round_constant = 32'h4a7484aa;
      6'd22: round_constant = 32'h5cb0a9dc;
      6'd23: round_constant = 32'h76f988da;
      6'd24: round_constant = 32'h983e5152;
      6'd25: round_constant = 32'ha831c66d;
      6'd26: round_constant = 32'hb00327c8;
      6'd27: round_constant = 32'hbf597fc7;
      6'd28: round_constant = 32'hc6e00bf3;
      6'd29: round_constant = 32'hd5a79147;
      6'd30: round_constant = 32'h06ca6351;
      6'd31: round_constant = 32'h14292967;
      6'd32: round_constant = 32'h27b70a85;
      6'd33: round_constant = 32'h2e1b2138;
      6'd34: round_constant = 32'h4d2c6dfc;
      6'd35: round_constant = 32'h53380d13;
      6'd36: round_constant = 32'h650a7354;
      6'd37: round_constant = 32'h766a0abb;
      6'd38: round_constant = 32'h81c2c92e;
      6'd39: round_constant = 32'h92722c85;
      6'd40: round_constant = 32'ha2bfe8a1;
      6'd41: round_constant = 32'ha81a664b;
      6'd42: round_constant = 32'hc24b8b70;
      6'd43: round_constant = 32'hc76c51a3;
      6'd44: round_constant = 32'hd192e819;
      6'd45: round_constant = 32'hd6990624;
      6'd46: round_constant = 32'hf40e3585;
      6'd47: round_constant = 32'h106aa070;
      6'd48: round_constant = 32'h19a4c116;
      6'd49: round_constant = 32'h1e376c08;
      6'd50: round_constant = 32'h2748774c;
      6'd51: round_constant = 32'h34b0bcb5;
      6'd52: round_constant = 32'h391c0cb3;
      6'd53: round_constant = 32'h4ed8aa4a;
      6'd54: round_constant = 32'h5b9cca4f;
      6'd55: round_constant = 32'h682e6ff3;
      6'd56: round_constant = 32'h748f82ee;
      6'd57: round_constant = 32'h78a5636f;
      6'd58: round_constant = 32'h84c87814;
      6'd59: round_constant = 32'h8cc70208;
      6'd60: round_constant = 32'h90befffa;
      6'd61: round_constant = 32'ha4506ceb;
      6'd62: round_constant = 32'hbef9a3f7;
      default: round_constant = 32'hc67178f2;
    endcase
  endfunction

  logic         busy;
  logic         finishing;
  logic         loading;
  logic         first_round;
  logic [5:0]   round;
  logic         accept;
  logic         gated_clk;

  logic [31:0]  a;
  logic [31:0]  b;
  logic [31:0]  c;
  logic [31:0]  d;
  logic [31:0]  e;
  logic [31:0]  f;
  logic [31:0]  g;
  logic [31:0]  h;
  logic [31:0]  window [16];
  logic [31:0]  hkw_sum;
  logic [31:0]  hkw_carry;
  logic [31:0]  next_constant;
  logic [255:0] chain_value;

  // handshake
  assign loading = ~busy | finishing;
  assign block_ready = rst_n & loading;
  assign accept = block_valid & block_ready;

  // The clock also runs while rst_n is low, so the synchronous reset reaches every flop, and
  // for one cycle after a block, so digest_valid falls again.
  pae_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy | digest_valid | block_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // block control
  assign first_round = busy & ~finishing & (round == 6'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      round <= '0;
      digest_valid <= 1'b0;
    end else begin
      busy <= accept | (busy & ~finishing);
      finishing <= busy & ~finishing & (round == 6'd63);
      digest_valid <= finishing;
      round <= loading ? 6'd0 : round + 6'd1;
    end
  end

  // feed-forward sum of the finished block
  logic [255:0] block_sum;

  assign block_sum[255:224] = chain_value[255:224] + a;
  assign block_sum[223:192] = chain_value[223:192] + b;
  assign block_sum[191:160] = chain_value[191:160] + c;
  assign block_sum[159:128] = chain_value[159:128] + d;
  assign block_sum[127:96] = chain_value[127:96] + e;
  assign block_sum[95:64] = chain_value[95:64] + f;
  assign block_sum[63:32] = chain_value[63:32] + g;
  assign block_sum[31:0] = chain_value[31:0] + h;

  // next block setup
  logic [255:0] running;
  logic [255:0] next_chain;
  logic [511:0] load_block;

  assign running = finishing ? block_sum : chain_value;
  assign next_chain = block_first ? init_state : running;
  // The outer block is the inner digest with its padding. Its length field counts the
  // 64-byte key block as well, so it holds 96 bytes (0x300 bits).
  assign load_block = block_outer ? {running, 32'h80000000, 192'd0, 32'h00000300} : block_data;

  // h + K0 + W0 of the first round
  // This sum is loaded in carry-save form. block_first, block_outer and init_state arrive late
  // from the assembler, so they pass only a few full adders and no carry-propagate adder. The
  // running state enters as the operands of the feed-forward sum for the same reason.
  logic [31:0] first_h;
  logic [31:0] first_h_state;
  logic [31:0] first_w;
  logic [31:0] first_w_state;
  logic [63:0] first_level1;
  logic [63:0] first_level2;
  logic [63:0] first_hkw;

  assign first_h = block_first ? init_state[31:0] : chain_value[31:0];
  assign first_h_state = (~block_first & finishing) ? h : 32'd0;
  assign first_w = block_outer ? chain_value[255:224] : block_data[511:480];
  assign first_w_state = (block_outer & finishing) ? a : 32'd0;
  assign first_level1 = carry_save(first_h_state, first_w_state, round_constant(6'd0));
  assign first_level2 = carry_save(first_level1[31:0], first_level1[63:32], first_w);
  assign first_hkw = carry_save(first_level2[31:0], first_level2[63:32], first_h);

  // round
  logic [31:0] choose;
  logic [31:0] majority;
  logic [31:0] sigma_a;
  logic [31:0] sigma_e;
  logic [63:0] e_level1;
  logic [63:0] e_level2;
  logic [63:0] e_level3;
  logic [63:0] a_level1;
  logic [63:0] a_level2;
  logic [63:0] a_level3;
  logic [63:0] a_level4;
  logic [31:0] new_a;
  logic [31:0] new_e;

  assign choose = (e & f) ^ (~e & g);
  assign majority = (a & b) ^ (a & c) ^ (b & c);
  assign sigma_a = big_sigma0(a);
  assign sigma_e = big_sigma1(e);

  // sigmas enter last
  assign e_level1 = carry_save(d, hkw_sum, choose);
  assign e_level2 = carry_save(e_level1[31:0], hkw_carry, sigma_e);
  assign e_level3 = carry_save(e_level2[31:0], e_level2[63:32], e_level1[63:32]);
  assign new_e = e_level3[31:0] + e_level3[63:32];

  assign a_level1 = carry_save(hkw_sum, hkw_carry, choose);
  assign a_level2 = carry_save(majority, sigma_a, sigma_e);
  assign a_level3 = carry_save(a_level1[63:32], a_level1[31:0], a_level2[63:32]);
  assign a_level4 = carry_save(a_level3[31:0], a_level3[63:32], a_level2[31:0]);
  assign new_a = a_level4[31:0] + a_level4[63:32];

  // g + K + W of the following round
  logic [63:0] next_hkw;

  assign next_hkw = carry_save(g, next_constant, window[1]);

  // message schedule
  logic [63:0] schedule_level1;
  logic [63:0] schedule_level2;
  logic [31:0] schedule_word;

  assign schedule_level1 = carry_save(window[0], window[9], small_sigma0(window[1]));
  assign schedule_level2 = carry_save(schedule_level1[31:0], schedule_level1[63:32], small_sigma1(window[14]));
  assign schedule_word = schedule_level2[31:0] + schedule_level2[63:32];

  // datapath
  // The working registers load whenever a block can be taken, whether or not one is, so
  // block_valid reaches only busy and the clock gate. A load that is not an acceptance leaves
  // the core idle, and its values are never used.
  always_ff @(posedge gated_clk) begin
    if (loading) begin
      a <= next_chain[255:224];
      b <= next_chain[223:192];
      c <= next_chain[191:160];
      d <= next_chain[159:128];
      e <= next_chain[127:96];
      f <= next_chain[95:64];
      g <= next_chain[63:32];
      h <= next_chain[31:0];
      for (int i = 0; i < 16; i++) begin
        window[i] <= load_block[511 - 32 * i -: 32];
      end
      hkw_sum <= first_hkw[31:0];
      hkw_carry <= first_hkw[63:32];
      next_constant <= round_constant(6'd1);
    end else begin
      a <= new_a;
      b <= a;
      c <= b;
      d <= c;
      e <= new_e;
      f <= e;
      g <= f;
      h <= g;
      for (int i = 0; i < 15; i++) begin
        window[i] <= window[i + 1];
      end
      window[15] <= schedule_word;
      hkw_sum <= next_hkw[31:0];
      hkw_carry <= next_hkw[63:32];
      next_constant <= round_constant(round + 6'd2);
    end
  end

  // chaining value and digest
  // The chaining register holds the digest through the cycle after the next acceptance and
  // takes that block's initial state from a..h only then, so a block taken back to back still
  // leaves the digest in place while digest_valid is high.
  always_ff @(posedge gated_clk) begin
    if (finishing) begin
      chain_value <= block_sum;
    end else if (first_round) begin
      chain_value <= {a, b, c, d, e, f, g, h};
    end
  end

  assign digest = chain_value;

endmodule

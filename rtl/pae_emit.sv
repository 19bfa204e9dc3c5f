module pae_emit #(
  parameter bit RECEIVE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         info_valid,
  output logic         info_ready,
  input  logic [7:0]   info_addr,
  input  logic [4:0]   info_last,
  input  logic [3:0]   info_empty,
  input  logic         info_csum_update,
  input  logic [6:0]   info_csum_off,
  input  logic [15:0]  info_csum_old,
  input  logic [19:0]  info_old_sum,
  input  logic [9:0]   info_tlv_off,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [3:0]   res_status,
  input  logic [15:0]  res_key_id,
  input  logic [31:0]  res_seq,
  input  logic [127:0] res_icv,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [7:0]   rd_addr,
  input  logic         rd_rvalid,
  input  logic [127:0] rd_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_empty,
  output logic [3:0]   out_status,

  output logic [7:0]   free_ptr,
  output logic         frame_sent,
  output logic [3:0]   frame_status,
  output logic         idle
);

  localparam int SKID_DEPTH = 3;

  // frame start and buffer reads
  // The result is held by its sender until the frame's last beat has been
  // read back, so its fields are used in place and not copied. The parser
  // writes accepted frames back to back in the region, so the next frame
  // starts where the read pointer stands after the last one.
  logic       active;
  logic       start;
  logic [5:0] issue_left;
  logic [6:0] issue_addr;
  logic [4:0] land_index;
  logic [4:0] last_index;
  logic [3:0] last_empty;
  logic       granted;
  logic       granted_1;
  logic [2:0] held;
  logic [2:0] in_flight;
  logic       credit;
  logic       landing;
  logic       land_last;

  assign start = ~active & info_valid & res_valid;
  assign info_ready = start;
  assign in_flight = {2'd0, granted_1} + {2'd0, landing};
  assign credit = ({1'b0, held} + {1'b0, in_flight}) <= 4'(SKID_DEPTH);
  assign rd_valid = credit & (start | (active & (issue_left != 6'd0)));
  assign rd_addr = {RECEIVE, issue_addr};
  assign granted = rd_valid & rd_ready;
  assign landing = rd_rvalid;
  assign land_last = land_index == last_index;
  assign res_ready = landing & land_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_left <= 6'd0;
      issue_addr <= 7'd0;
      land_index <= 5'd0;
      granted_1 <= 1'b0;
    end else begin
      granted_1 <= granted;
      if (granted) begin
        issue_addr <= issue_addr + 7'd1;
      end
      if (start) begin
        active <= 1'b1;
        issue_left <= {1'b0, info_last} + 6'd1 - {5'd0, granted};
        land_index <= 5'd0;
      end else begin
        if (granted) begin
          issue_left <= issue_left - 6'd1;
        end
        if (landing) begin
          land_index <= land_index + 5'd1;
        end
        if (landing && land_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_index <= info_last;
      last_empty <= info_empty;
    end
  end

  // field positions of this frame
  logic [9:0]  field_calc;
  logic [5:0]  field_beat;
  logic [3:0]  field_shift;
  logic [0:15] field_ge;
  logic [0:14] field_ge_low;
  logic [2:0]  csum_beat;
  logic [2:0]  csum_word;
  logic        csum_update;

  assign field_calc = info_tlv_off + 10'd6;
  assign field_ge = {field_ge_low, 1'b1};

  always_ff @(posedge clk) begin
    if (start) begin
      field_beat <= field_calc[9:4];
      field_shift <= field_calc[3:0];
      csum_beat <= info_csum_off[6:4];
      csum_word <= info_csum_off[3:1];
      csum_update <= info_csum_update;
      for (int j = 0; j < 15; j++) begin
        field_ge_low[j] <= 4'(j) >= field_calc[3:0];
      end
    end
  end

  // checksum update over keyID, sequenceNo and ICV
  // A byte swap is a multiplication by 256 modulo 0xFFFF, so at an odd
  // field offset the old sum is swapped on the way in and the result on the
  // way out, and the new words are summed as they are. The old sum arrives
  // folded and already holds the old checksum. The terms are reduced to two
  // in the start cycle, then added and folded in three more stages. The
  // checksum word is in beat 2 or later, which lands four cycles after the
  // start at the earliest.
  logic [191:0]      new_words;
  logic [0:11][15:0] new_split;
  logic [15:0]       old_inverse;
  logic [20:0]       term [13];
  logic [41:0]       level_1 [4];
  logic [41:0]       level_2 [3];
  logic [41:0]       level_3 [2];
  logic [41:0]       level_4;
  logic [41:0]       level_5;
  logic [20:0]       term_sum;
  logic [20:0]       term_carry;
  logic [20:0]       total;
  logic [16:0]       fold_1;
  logic [15:0]       fold_2;
  logic [15:0]       csum_calc;
  logic [15:0]       csum_new;

  function automatic logic [41:0] carry_save(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  assign new_words = {16'h0000, res_key_id, res_seq, res_icv};
  assign new_split = new_words;
  assign old_inverse = ~info_old_sum[15:0];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      term[k] = {5'd0, new_split[k]};
    end
    term[12] = field_calc[0] ? {5'd0, old_inverse[7:0], old_inverse[15:8]} : {5'd0, old_inverse};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_1[k] = carry_save(term[3 * k], term[3 * k + 1], term[3 * k + 2]);
    end
    level_2[0] = carry_save(level_1[0][20:0], level_1[0][41:21], level_1[1][20:0]);
    level_2[1] = carry_save(level_1[1][41:21], level_1[2][20:0], level_1[2][41:21]);
    level_2[2] = carry_save(level_1[3][20:0], level_1[3][41:21], term[12]);
    level_3[0] = carry_save(level_2[0][20:0], level_2[0][41:21], level_2[1][20:0]);
    level_3[1] = carry_save(level_2[1][41:21], level_2[2][20:0], level_2[2][41:21]);
    level_4 = carry_save(level_3[0][20:0], level_3[0][41:21], level_3[1][20:0]);
    level_5 = carry_save(level_4[20:0], level_4[41:21], level_3[1][41:21]);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      term_sum <= level_5[20:0];
      term_carry <= level_5[41:21];
    end
  end

  always_ff @(posedge clk) begin
    total <= term_sum + term_carry;
    fold_1 <= {1'b0, total[15:0]} + {12'd0, total[20:16]};
    if (csum_calc == 16'd0) begin
      csum_new <= 16'hFFFF;
    end else if (field_shift[0]) begin
      csum_new <= {csum_calc[7:0], csum_calc[15:8]};
    end else begin
      csum_new <= csum_calc;
    end
  end

  assign fold_2 = fold_1[15:0] + {15'd0, fold_1[16]};
  assign csum_calc = ~fold_2;

  // field insertion on the landing beat
  // The 24 new bytes are a first group of 16 and a second of 8. A single
  // rotator moves them to the byte offset of the first new byte, and its
  // input takes each byte from the group that lands in this beat. The
  // result is held for the whole frame, so the rotation needs no register.
  logic              pass;
  logic [5:0]        land_beat;
  logic              at_first;
  logic              at_second;
  logic              at_third;
  logic [0:15][7:0]  group_a;
  logic [0:15][7:0]  group_b;
  logic [0:15][7:0]  rotate_in;
  logic [255:0]      rotate_out;
  logic [0:15][7:0]  bytes_new;
  logic [0:15][7:0]  bytes_in;
  logic [0:15][7:0]  bytes_out;
  logic [0:7][15:0]  words_out;
  logic [127:0]      land_data;

  assign pass = !RECEIVE && (res_status == 4'd0);
  assign land_beat = {1'b0, land_index};
  assign at_first = land_beat == field_beat;
  assign at_second = land_beat == field_beat + 6'd1;
  assign at_third = land_beat == field_beat + 6'd2;
  assign group_a = {16'h0000, res_key_id, res_seq, res_icv[127:64]};
  assign group_b = {res_icv[63:0], 64'd0};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rotate_in[j] = (at_first | (at_second & ~field_ge[15 - j])) ? group_a[j] : group_b[j];
    end
  end

  assign rotate_out = {rotate_in, rotate_in} >> {field_shift, 3'b000};
  assign bytes_new = rotate_out[127:0];
  assign bytes_in = rd_data;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic use_new;
      use_new = (at_first & field_ge[j])
                | (at_second & ((j < 8) ? 1'b1 : ~field_ge[(j + 8) % 16]))
                | (at_third & ((j < 8) ? ~field_ge[(j + 8) % 16] : 1'b0));
      bytes_out[j] = (pass && use_new) ? bytes_new[j] : bytes_in[j];
    end
  end

  always_comb begin
    words_out = bytes_out;
    if (pass && csum_update && land_index[4:3] == 2'd0 && land_index[2:0] == csum_beat) begin
      words_out[csum_word] = csum_new;
    end
  end

  assign land_data = words_out;

  // output register and skid entries
  // Reads are issued only while the output register and the skid entries
  // have room for every beat still in flight, including the one landing
  // now. A read lands two cycles after its grant, so full rate needs four
  // places, and ready from the sink reaches nothing but the load enables.
  localparam int BEAT_BITS = 138;

  logic [BEAT_BITS-1:0] land_beat_word;
  logic [BEAT_BITS-1:0] skid [SKID_DEPTH];
  logic [1:0]           skid_head;
  logic [1:0]           skid_tail;
  logic [1:0]           skid_used;
  logic                 valid_q;
  logic                 out_load;
  logic                 skid_pop;
  logic                 skid_push;
  logic [BEAT_BITS-1:0] next_out;

  assign land_beat_word = {land_data, land_index == 5'd0, land_last, land_last ? last_empty : 4'd0, res_status};
  assign out_load = ~valid_q | out_ready;
  assign skid_pop = out_load & (skid_used != 2'd0);
  assign skid_push = landing & ~(out_load & (skid_used == 2'd0));
  assign next_out = (skid_used != 2'd0) ? skid[skid_head] : land_beat_word;
  assign held = {2'd0, valid_q} + {1'b0, skid_used};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_tail] <= land_beat_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_used <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      skid_used <= skid_used + {1'b0, skid_push} - {1'b0, skid_pop};
      if (out_load) begin
        valid_q <= (skid_used != 2'd0) | landing;
      end
    end
  end

  // valid falls with the reset input, a cycle before the register clears
  assign out_valid = valid_q & rst_n;

  // Framing and outcome load only with a beat, and are reset, so that they
  // are known from reset on although valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_sop, out_eop, out_empty, out_status} <= '0;
    end else if (out_load & ((skid_used != 2'd0) | landing)) begin
      {out_sop, out_eop, out_empty, out_status} <= next_out[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= next_out[BEAT_BITS-1:10];
    end
  end

  // sent frames and freed beats
  logic sent;

  assign sent = valid_q & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr <= 8'd0;
      frame_sent <= 1'b0;
      frame_status <= 4'd0;
    end else begin
      free_ptr <= free_ptr + {7'd0, sent};
      frame_sent <= sent & out_eop;
      frame_status <= out_status;
    end
  end

  assign idle = ~active & ~valid_q & (skid_used == 2'd0) & ~granted_1 & ~landing;

endmodule

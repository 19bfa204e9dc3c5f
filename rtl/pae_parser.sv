module pae_parser #(
  parameter bit RECEIVE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,

  input  logic         running,
  input  logic         phase,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [3:0]   desc_status,
  output logic [7:0]   desc_addr,
  output logic [6:0]   desc_ptp_off,
  output logic [9:0]   desc_msg_len,
  output logic [7:0]   desc_spp,
  output logic [31:0]  desc_key_id,
  output logic [31:0]  desc_seq,
  output logic         desc_phase,

  output logic         info_valid,
  input  logic         info_ready,
  output logic [7:0]   info_addr,
  output logic [4:0]   info_last,
  output logic [3:0]   info_empty,
  output logic         info_csum_update,
  output logic [6:0]   info_csum_off,
  output logic [15:0]  info_csum_old,
  output logic [19:0]  info_old_sum,
  output logic [9:0]   info_tlv_off,

  input  logic [7:0]   free_ptr,
  output logic         frame_dropped,
  output logic         held_old_phase,
  output logic         idle
);

  localparam logic [3:0] NOT_PTP = 4'd1;
  localparam logic [3:0] MALFORMED = 4'd2;
  localparam logic [3:0] NO_AUTH = 4'd3;
  localparam logic [3:0] NO_SEQ = 4'd4;
  localparam logic [3:0] BAD_TLV = 4'd5;

  localparam int DESC_DEPTH = 3;
  localparam int INFO_DEPTH = 8;

  function automatic logic is_vlan(input logic [15:0] ethertype);
    is_vlan = (ethertype == 16'h8100) || (ethertype == 16'h88A8);
  endfunction

  // one row of full adders, carry returned already shifted
  function automatic logic [39:0] carry_save(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // input capture
  // The pins go straight into these flops. A beat counts only when the
  // registered ready was high in the cycle it was presented.
  logic [127:0] cap_data;
  logic         cap_valid;
  logic         cap_sop;
  logic         cap_eop;
  logic [3:0]   cap_empty;
  logic         cap_phase;
  logic         cap_taken;
  logic         ready_q;
  logic         ready_next;

  always_ff @(posedge clk) begin
    cap_data <= in_data;
    cap_valid <= in_valid;
    cap_sop <= in_sop;
    cap_eop <= in_eop;
    cap_empty <= in_empty;
    cap_phase <= phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      cap_taken <= 1'b0;
    end else begin
      ready_q <= ready_next;
      cap_taken <= ready_q;
    end
  end

  // no beat is taken in the first cycle of reset, before ready_q clears
  assign in_ready = ready_q & rst_n;

  logic [0:15][7:0] cap_bytes;
  logic [0:7][15:0] cap_words;

  assign cap_bytes = cap_data;
  assign cap_words = cap_data;

  // framing and drop rules
  logic       in_frame;
  logic       discard;
  logic [5:0] beat_count;
  logic [7:0] frame_start;
  logic [7:0] alloc;
  logic       frame_phase;

  logic       beat;
  logic       start;
  logic       drop_open;
  logic       overflow;
  logic       write;
  logic       frame_end;
  logic [4:0] index;
  logic [7:0] write_count;
  logic       in_frame_next;
  logic       discard_next;

  assign beat = cap_valid & cap_taken;
  assign start = beat & cap_sop;
  assign drop_open = start & in_frame;
  assign overflow = beat & ~cap_sop & in_frame & beat_count[5];
  assign write = start | (beat & in_frame & ~beat_count[5]);
  assign frame_end = write & cap_eop;
  assign index = cap_sop ? 5'd0 : beat_count[4:0];
  assign write_count = drop_open ? frame_start : alloc;

  always_comb begin
    in_frame_next = in_frame;
    discard_next = discard;
    if (start) begin
      in_frame_next = ~cap_eop;
      discard_next = 1'b0;
    end else if (overflow) begin
      in_frame_next = 1'b0;
      discard_next = ~cap_eop;
    end else if (beat && in_frame) begin
      in_frame_next = ~cap_eop;
    end else if (beat && discard) begin
      discard_next = ~cap_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      beat_count <= 6'd0;
      frame_start <= 8'd0;
      alloc <= 8'd0;
      frame_phase <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      discard <= discard_next;
      frame_dropped <= drop_open | overflow;
      if (start) begin
        beat_count <= 6'd1;
        frame_start <= write_count;
        frame_phase <= cap_phase;
      end else if (write) begin
        beat_count <= beat_count + 6'd1;
      end
      if (overflow) begin
        alloc <= frame_start;
      end else if (write) begin
        alloc <= write_count + 8'd1;
      end
    end
  end

  // beats towards the message buffer
  // The last beat written stays in prev_data as the window for the field
  // extraction and also waits there for its buffer write. A beat that is
  // still waiting when the next one is written moves to the spill entry.
  // A beat goes from the capture register straight to the buffer when
  // nothing older waits and the buffer grants it.
  logic [127:0] prev_data;
  logic [6:0]   prev_addr;
  logic         prev_last;
  logic         prev_waiting;
  logic [127:0] spill_data;
  logic [6:0]   spill_addr;
  logic         spill_last;
  logic         spill_waiting;
  logic         take_spill;
  logic         take_prev;
  logic         take_cap;
  logic         prev_left;
  logic         prev_next;
  logic         spill_next;
  logic         wr_last;

  assign wr_valid = spill_waiting | prev_waiting | write;
  assign wr_data = spill_waiting ? spill_data : (prev_waiting ? prev_data : cap_data);
  assign wr_addr = {RECEIVE, spill_waiting ? spill_addr : (prev_waiting ? prev_addr : write_count[6:0])};
  assign wr_last = spill_waiting ? spill_last : (prev_waiting ? prev_last : cap_eop);
  assign take_spill = spill_waiting & wr_ready;
  assign take_prev = ~spill_waiting & prev_waiting & wr_ready;
  assign take_cap = ~spill_waiting & ~prev_waiting & wr_ready;
  assign prev_left = prev_waiting & ~take_prev;
  assign prev_next = write ? ~take_cap : prev_left;
  assign spill_next = (spill_waiting & ~take_spill) | (write & prev_left);

  always_ff @(posedge clk) begin
    if (write) begin
      prev_data <= cap_data;
      prev_addr <= write_count[6:0];
      prev_last <= cap_eop;
    end
    if (write && prev_left) begin
      spill_data <= prev_data;
      spill_addr <= prev_addr;
      spill_last <= prev_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_waiting <= 1'b0;
      spill_waiting <= 1'b0;
    end else begin
      prev_waiting <= prev_next;
      spill_waiting <= spill_next;
    end
  end

  // header fields of beats 0 and 1
  logic [15:0]  type0;
  logic         vlan0;
  logic [7:0]   byte14;
  logic [7:0]   byte15;

  always_ff @(posedge clk) begin
    if (start) begin
      type0 <= cap_words[6];
      vlan0 <= is_vlan(cap_words[6]);
      byte14 <= cap_bytes[14];
      byte15 <= cap_bytes[15];
    end
  end

  logic        second;
  logic        vlan1;
  logic [15:0] ethertype;
  logic [4:0]  l2_len;
  logic [7:0]  ip_first;
  logic [15:0] ip_fragment;
  logic [7:0]  ip_protocol;
  logic [7:0]  next_header;
  logic [7:0]  l2_ptp_byte1;
  logic [15:0] l2_msg_len;
  logic        l2_ptp;
  logic        ipv4;
  logic        ipv6;
  logic        ipv4_ok;
  logic [6:0]  udp_v4;
  logic [6:0]  udp_v6;
  logic [6:0]  udp_sel;

  assign second = write & ~cap_sop & (index == 5'd1);
  assign vlan1 = vlan0 & is_vlan(cap_words[0]);

  always_comb begin
    if (!vlan0) begin
      ethertype = type0;
      l2_len = 5'd14;
      ip_first = byte14;
      ip_fragment = cap_words[2];
      ip_protocol = cap_bytes[7];
      next_header = cap_bytes[4];
      l2_ptp_byte1 = byte15;
      l2_msg_len = cap_words[0];
    end else if (!vlan1) begin
      ethertype = cap_words[0];
      l2_len = 5'd18;
      ip_first = cap_bytes[2];
      ip_fragment = cap_words[4];
      ip_protocol = cap_bytes[11];
      next_header = cap_bytes[8];
      l2_ptp_byte1 = cap_bytes[3];
      l2_msg_len = cap_words[2];
    end else begin
      ethertype = cap_words[2];
      l2_len = 5'd22;
      ip_first = cap_bytes[6];
      ip_fragment = cap_words[6];
      ip_protocol = cap_bytes[15];
      next_header = cap_bytes[12];
      l2_ptp_byte1 = cap_bytes[7];
      l2_msg_len = cap_words[4];
    end
  end

  assign l2_ptp = ethertype == 16'h88F7;
  assign ipv4 = ethertype == 16'h0800;
  assign ipv6 = ethertype == 16'h86DD;
  assign ipv4_ok = (ip_first[7:4] == 4'd4) && (ip_first[3:0] >= 4'd5) && (ip_protocol == 8'd17) && (ip_fragment[13:0] == 14'd0);
  assign udp_v4 = {2'd0, l2_len} + {1'b0, ip_first[3:0], 2'b00};
  assign udp_v6 = {2'd0, l2_len} + 7'd40;
  assign udp_sel = ipv4 ? udp_v4 : udp_v6;

  logic       header_ok;
  logic       is_l2;
  logic       is_v4;
  logic [6:0] ptp_off;
  logic [6:0] need_len;
  logic [6:0] ptp_calc;
  logic [6:0] need_calc;
  logic [4:0] ptp_upper;
  logic [4:0] need_upper;
  logic [6:0] port_pos;
  logic [6:0] csum_pos;
  logic [6:0] len_pos;

  // Every header length is 2 modulo 4, so the two offsets keep only their
  // upper bits. Stored whole, the constant low bits were trimmed by synthesis
  // and left without a partner in the register comparison with the RTL.
  assign ptp_calc = l2_ptp ? {2'd0, l2_len} : udp_sel + 7'd8;
  assign need_calc = l2_ptp ? {2'd0, l2_len} : udp_sel + 7'd4;
  assign ptp_off = {ptp_upper, 2'b10};
  assign need_len = {need_upper, 2'b10};

  always_ff @(posedge clk) begin
    if (second) begin
      header_ok <= l2_ptp | (ipv4 & ipv4_ok) | (ipv6 & (next_header == 8'd17));
      is_l2 <= l2_ptp;
      is_v4 <= ipv4;
      ptp_upper <= ptp_calc[6:2];
      need_upper <= need_calc[6:2];
      port_pos <= udp_sel + 7'd2;
      csum_pos <= udp_sel + 7'd6;
      len_pos <= udp_sel + 7'd10;
    end
  end

  // udp and ptp header fields of beats 2 to 5
  // The port and the old checksum are compared in every word of the beat,
  // so only the result at the field's word is kept.
  logic        later;
  logic [15:0] ptp_word;
  logic [0:7]  port_match;
  logic [0:7]  word_zero;
  logic        port_ok;
  logic        csum_zero;
  logic        version_ok;
  logic [9:0]  msg_len;
  logic        msg_len_high;
  logic        msg_len_seen;

  assign ptp_word = cap_words[ptp_off[3:1]];
  assign later = write & ~cap_sop & ~is_l2 & (index[4:3] == 2'd0) & (index[2:1] != 2'd0);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      port_match[k] = (cap_words[k] == 16'd319) || (cap_words[k] == 16'd320);
      word_zero[k] = cap_words[k] == 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (later && index[2:0] == port_pos[6:4]) begin
      port_ok <= port_match[port_pos[3:1]];
    end
    if (later && index[2:0] == csum_pos[6:4]) begin
      csum_zero <= word_zero[csum_pos[3:1]];
    end
    if (second) begin
      version_ok <= l2_ptp_byte1[3:0] == 4'd2;
      msg_len <= l2_msg_len[9:0];
      msg_len_high <= l2_msg_len[15:10] != 6'd0;
    end else begin
      if (later && index[2:0] == ptp_off[6:4]) begin
        version_ok <= ptp_word[3:0] == 4'd2;
      end
      if (later && index[2:0] == len_pos[6:4]) begin
        msg_len <= cap_words[len_pos[3:1]][9:0];
        msg_len_high <= cap_words[len_pos[3:1]][15:10] != 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_len_seen <= 1'b0;
    end else if (start) begin
      msg_len_seen <= 1'b0;
    end else if (second) begin
      msg_len_seen <= l2_ptp;
    end else if (later && index[2:0] == len_pos[6:4]) begin
      msg_len_seen <= 1'b1;
    end
  end

  // tlv position, registered one cycle after messageLength
  // The tlv starts two beats or more after messageLength, so these are ready
  // before the first beat that needs them.
  logic [9:0]  tlv_calc;
  logic [9:0]  tlv_end_calc;
  logic [9:0]  sum_first_calc;
  logic [9:0]  sum_last_calc;
  logic [9:0]  tlv_off;
  logic [5:0]  tlv_beat;
  logic [3:0]  tlv_shift;
  logic [5:0]  sum_first_beat;
  logic [5:0]  sum_last_beat;
  logic [0:15] sum_first_ge;
  logic [0:15] sum_last_le;
  logic        tlv_known;

  assign tlv_calc = {3'd0, ptp_off} + msg_len - 10'd30;
  assign tlv_end_calc = {3'd0, ptp_off} + msg_len - 10'd17;
  assign sum_first_calc = {3'd0, ptp_off} + msg_len - 10'd24;
  assign sum_last_calc = {3'd0, ptp_off} + msg_len - 10'd1;

  always_ff @(posedge clk) begin
    tlv_off <= tlv_calc;
    tlv_beat <= tlv_end_calc[9:4];
    tlv_shift <= tlv_calc[3:0] - 4'd3;
    sum_first_beat <= sum_first_calc[9:4];
    sum_last_beat <= sum_last_calc[9:4];
    for (int j = 0; j < 16; j++) begin
      sum_first_ge[j] <= 4'(j) >= sum_first_calc[3:0];
      sum_last_le[j] <= 4'(j) <= sum_last_calc[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlv_known <= 1'b0;
    end else begin
      tlv_known <= msg_len_seen & ~start;
    end
  end

  // tlv fields from the window of this beat and the one before
  logic             tlv_here;
  logic [231:0]     tlv_window;
  logic [231:0]     tlv_shifted;
  logic [0:13][7:0] tlv_bytes;

  assign tlv_here = write & ~cap_sop & tlv_known & ({1'b0, index} == tlv_beat);
  assign tlv_window = {prev_data[103:0], cap_data};
  assign tlv_shifted = tlv_window << {tlv_shift, 3'b000};
  assign tlv_bytes = tlv_shifted[231 -: 112];

  logic        tlv_auth;
  logic        tlv_len_ok;
  logic        tlv_flags_ok;
  logic        alt_auth;
  logic        alt_len_ok;
  logic [7:0]  tlv_spp;
  logic [31:0] tlv_key_id;
  logic [31:0] tlv_seq;

  always_ff @(posedge clk) begin
    if (tlv_here) begin
      tlv_auth <= {tlv_bytes[0], tlv_bytes[1]} == 16'h8009;
      tlv_len_ok <= {tlv_bytes[2], tlv_bytes[3]} == 16'd26;
      tlv_flags_ok <= tlv_bytes[5][1] & ~tlv_bytes[5][0] & ~tlv_bytes[5][2];
      alt_auth <= {tlv_bytes[4], tlv_bytes[5]} == 16'h8009;
      alt_len_ok <= {tlv_bytes[6], tlv_bytes[7]} == 16'd22;
      tlv_spp <= tlv_bytes[4];
      tlv_key_id <= {tlv_bytes[6], tlv_bytes[7], tlv_bytes[8], tlv_bytes[9]};
      tlv_seq <= {tlv_bytes[10], tlv_bytes[11], tlv_bytes[12], tlv_bytes[13]};
    end
  end

  // byte mask of the old checksum, keyID, sequenceNo and ICV in this beat
  logic [0:15] sum_mask_next;
  logic [5:0]  beat_index;
  logic        csum_here;

  assign beat_index = {1'b0, index};
  assign csum_here = !RECEIVE && later && (index[2:0] == csum_pos[6:4]);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      sum_mask_next[j] = !RECEIVE & write & ~cap_sop & tlv_known
                         & ((beat_index > sum_first_beat) | ((beat_index == sum_first_beat) & sum_first_ge[j]))
                         & ((beat_index < sum_last_beat) | ((beat_index == sum_last_beat) & sum_last_le[j]));
      sum_mask_next[j] = sum_mask_next[j] | (csum_here & (3'(j / 2) == csum_pos[3:1]));
    end
  end

  // second stage
  logic [0:15] sum_mask;
  logic        late_first;
  logic        late_end;
  logic [4:0]  end_index;
  logic [3:0]  end_empty;
  logic [9:0]  frame_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_first <= 1'b0;
      late_end <= 1'b0;
      sum_mask <= '0;
    end else begin
      late_first <= start;
      late_end <= frame_end;
      sum_mask <= sum_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      end_index <= index;
      end_empty <= cap_empty;
      frame_len <= {beat_index + 6'd1, 4'b0000} - {6'd0, cap_empty};
    end
  end

  // one's complement sum of the old bytes at their udp word parity
  // UDP always starts at an even frame offset, so the frame's own byte
  // parity is the UDP word parity. The eight words of a beat are reduced to
  // two in the second stage and added to the sum in the third. The old
  // checksum word is summed with them, so the emitter gets one term.
  logic [0:7][15:0] prev_words;
  logic [19:0]      masked [8];
  logic [39:0]      row_1;
  logic [39:0]      row_2;
  logic [39:0]      row_3;
  logic [39:0]      row_4;
  logic [39:0]      row_5;
  logic [39:0]      row_6;
  logic [19:0]      pair_sum;
  logic [19:0]      pair_carry;
  logic             sum_first;
  logic             sum_end;
  logic [19:0]      old_sum_next;
  logic [16:0]      sum_fold_1;
  logic [15:0]      sum_folded;
  logic [19:0]      old_sum;

  assign prev_words = prev_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      masked[k] = {4'd0, prev_words[k] & {{8{sum_mask[2 * k]}}, {8{sum_mask[2 * k + 1]}}}};
    end
  end

  assign row_1 = carry_save(masked[0], masked[1], masked[2]);
  assign row_2 = carry_save(masked[3], masked[4], masked[5]);
  assign row_3 = carry_save(masked[6], masked[7], row_1[19:0]);
  assign row_4 = carry_save(row_1[39:20], row_2[19:0], row_2[39:20]);
  assign row_5 = carry_save(row_3[19:0], row_3[39:20], row_4[19:0]);
  assign row_6 = carry_save(row_5[19:0], row_5[39:20], row_4[39:20]);

  always_ff @(posedge clk) begin
    pair_sum <= row_6[19:0];
    pair_carry <= row_6[39:20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_first <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_first <= late_first;
      sum_end <= late_end;
    end
  end

  assign old_sum_next = (sum_first ? 20'd0 : old_sum) + pair_sum + pair_carry;
  assign sum_fold_1 = {1'b0, old_sum_next[15:0]} + {13'd0, old_sum_next[19:16]};
  assign sum_folded = sum_fold_1[15:0] + {15'd0, sum_fold_1[16]};

  always_ff @(posedge clk) begin
    old_sum <= old_sum_next;
  end

  // parse outcome
  logic [3:0]  status;
  logic [10:0] msg_end;
  logic        identified;
  logic        malformed;

  assign msg_end = {4'd0, ptp_off} + {1'b0, msg_len};
  assign identified = header_ok & ({3'd0, need_len} <= frame_len) & (is_l2 | port_ok);
  assign malformed = (frame_len < {3'd0, ptp_off} + 10'd4) | ~version_ok | msg_len_high | (msg_end > {1'b0, frame_len});

  always_comb begin
    if (end_index == 5'd0) begin
      status = ((frame_len >= 10'd14) && (type0 == 16'h88F7)) ? MALFORMED : NOT_PTP;
    end else if (!identified) begin
      status = NOT_PTP;
    end else if (malformed) begin
      status = MALFORMED;
    end else if (msg_len < 10'd64) begin
      status = NO_AUTH;
    end else if (tlv_auth) begin
      status = (tlv_len_ok && tlv_flags_ok) ? 4'd0 : BAD_TLV;
    end else if (alt_auth && alt_len_ok) begin
      status = NO_SEQ;
    end else begin
      status = NO_AUTH;
    end
  end

  // descriptor queue
  // A descriptor is offered only once its frame's last beat has been granted
  // by the buffer, so no read that it triggers can overtake that write.
  logic [3:0]  desc_q_status [DESC_DEPTH];
  logic [6:0]  desc_q_addr [DESC_DEPTH];
  logic [4:0]  desc_q_ptp_word [DESC_DEPTH];
  logic [9:0]  desc_q_msg_len [DESC_DEPTH];
  logic [7:0]  desc_q_spp [DESC_DEPTH];
  logic [31:0] desc_q_key_id [DESC_DEPTH];
  logic [31:0] desc_q_seq [DESC_DEPTH];
  logic        desc_q_phase [DESC_DEPTH];
  logic [1:0]  desc_head;
  logic [1:0]  desc_tail;
  logic [2:0]  desc_used;
  logic [2:0]  written;
  logic        desc_pop;

  assign desc_valid = (desc_used != 3'd0) & (written != 3'd0);
  assign desc_pop = desc_valid & desc_ready;
  assign desc_status = desc_q_status[desc_head];
  assign desc_addr = {RECEIVE, desc_q_addr[desc_head]};
  assign desc_ptp_off = {desc_q_ptp_word[desc_head], 2'b10};
  assign desc_msg_len = desc_q_msg_len[desc_head];
  assign desc_spp = desc_q_spp[desc_head];
  assign desc_key_id = desc_q_key_id[desc_head];
  assign desc_seq = desc_q_seq[desc_head];
  assign desc_phase = desc_q_phase[desc_head];

  always_ff @(posedge clk) begin
    if (late_end) begin
      desc_q_status[desc_tail] <= status;
      desc_q_addr[desc_tail] <= frame_start[6:0];
      desc_q_ptp_word[desc_tail] <= ptp_upper;
      desc_q_msg_len[desc_tail] <= msg_len;
      desc_q_spp[desc_tail] <= tlv_spp;
      desc_q_key_id[desc_tail] <= RECEIVE ? tlv_key_id : 32'd0;
      desc_q_seq[desc_tail] <= RECEIVE ? tlv_seq : 32'd0;
      desc_q_phase[desc_tail] <= frame_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head <= 2'd0;
      desc_tail <= 2'd0;
      desc_used <= 3'd0;
      written <= 3'd0;
    end else begin
      if (late_end) begin
        desc_tail <= (desc_tail == 2'(DESC_DEPTH - 1)) ? 2'd0 : desc_tail + 2'd1;
      end
      if (desc_pop) begin
        desc_head <= (desc_head == 2'(DESC_DEPTH - 1)) ? 2'd0 : desc_head + 2'd1;
      end
      desc_used <= desc_used + {2'd0, late_end} - {2'd0, desc_pop};
      written <= written + {2'd0, wr_valid & wr_ready & wr_last} - {2'd0, desc_pop};
    end
  end

  // frame queue towards the emitter
  // An entry is written when the descriptor is queued and becomes visible a
  // cycle later, when its sum is complete. The receive emitter changes
  // nothing, so its checksum fields stay zero and synthesis drops them.
  // Accepted frames follow each other in the region, so the emitter keeps
  // its own read pointer and no address is queued.
  logic [4:0]  info_q_last [INFO_DEPTH];
  logic [3:0]  info_q_empty [INFO_DEPTH];
  logic        info_q_csum_update [INFO_DEPTH];
  logic [6:0]  info_q_csum_off [INFO_DEPTH];
  logic [15:0] info_q_old_sum [INFO_DEPTH];
  logic [9:0]  info_q_tlv_off [INFO_DEPTH];
  logic [2:0]  info_head;
  logic [2:0]  info_tail;
  logic [2:0]  info_sum_slot;
  logic [3:0]  info_used;
  logic        info_pop;

  assign info_valid = info_used != 4'd0;
  assign info_pop = info_valid & info_ready;
  assign info_addr = {RECEIVE, 7'd0};
  assign info_last = info_q_last[info_head];
  assign info_empty = info_q_empty[info_head];
  assign info_csum_update = info_q_csum_update[info_head];
  assign info_csum_off = info_q_csum_off[info_head];
  assign info_csum_old = 16'd0;
  assign info_old_sum = {4'd0, info_q_old_sum[info_head]};
  assign info_tlv_off = info_q_tlv_off[info_head];

  always_ff @(posedge clk) begin
    if (late_end) begin
      info_q_last[info_tail] <= end_index;
      info_q_empty[info_tail] <= end_empty;
      info_q_csum_update[info_tail] <= !RECEIVE && !is_l2 && (!is_v4 || !csum_zero);
      info_q_csum_off[info_tail] <= RECEIVE ? 7'd0 : {csum_pos[6:1], 1'b0};
      info_q_tlv_off[info_tail] <= RECEIVE ? 10'd0 : tlv_off;
    end
    if (sum_end) begin
      info_q_old_sum[info_sum_slot] <= RECEIVE ? 16'd0 : sum_folded;
    end
    if (late_end) begin
      info_sum_slot <= info_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_head <= 3'd0;
      info_tail <= 3'd0;
      info_used <= 4'd0;
    end else begin
      if (late_end) begin
        info_tail <= info_tail + 3'd1;
      end
      if (info_pop) begin
        info_head <= info_head + 3'd1;
      end
      info_used <= info_used + {3'd0, sum_end} - {3'd0, info_pop};
    end
  end

  // ready for the next cycle
  // Ready is a register, so up to two more beats can arrive before a low
  // ready is seen. Every count below reserves room for them. The write
  // entries and the descriptor queue also count this cycle's grant and pop,
  // which keeps the full beat rate with two write entries and three
  // descriptors. While stopped, ready is high only every other cycle, so the
  // end of the open frame is seen before another first beat can be taken.
  logic [8:0] buffer_used;
  logic       write_room;
  logic       buffer_room;
  logic       desc_room;
  logic       info_room;

  assign buffer_used = {1'b0, alloc - free_ptr};
  assign write_room = ({1'b0, spill_next} + {1'b0, prev_next} + {1'b0, ready_q}) <= 2'd1;
  assign buffer_room = (buffer_used + {8'd0, write} + {8'd0, ready_q}) <= 9'd127;
  assign desc_room = ({1'b0, desc_used} - {3'd0, desc_pop} + {3'd0, late_end} + {3'd0, frame_end} + {3'd0, ready_q}) <= 4'(DESC_DEPTH - 1);
  assign info_room = ({1'b0, info_used} + {4'd0, sum_end} + {4'd0, late_end} + {4'd0, frame_end} + {4'd0, ready_q}) <= 5'(INFO_DEPTH - 1);
  assign ready_next = write_room & buffer_room & desc_room & info_room & (running | ((in_frame_next | discard_next) & ~ready_q));

  // frames per key phase, from the first beat until the descriptor is taken
  logic [3:0] held_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count[0] <= 4'd0;
      held_count[1] <= 4'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        held_count[p] <= held_count[p]
                         + 4'(start & (cap_phase == 1'(p)))
                         - 4'((drop_open | overflow) & (frame_phase == 1'(p)))
                         - 4'(desc_pop & (desc_phase == 1'(p)));
      end
    end
  end

  assign held_old_phase = (held_count[~phase] != 4'd0);

  assign idle = ~ready_q & ~cap_taken & ~in_frame & ~discard & ~late_end & ~sum_end & ~spill_waiting & ~prev_waiting & (desc_used == 3'd0) & (info_used == 4'd0);

endmodule

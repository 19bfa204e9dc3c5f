module pae_assembler #(
  parameter int HASH_CORES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             start_valid,
  input  logic [1:0]                       start_core,
  input  logic                             start_transmit,
  input  logic [7:0]                       start_addr,
  input  logic [6:0]                       start_ptp_off,
  input  logic [9:0]                       start_hashed_len,
  input  logic                             resolve_valid,
  input  logic [1:0]                       resolve_core,
  input  logic                             resolve_ok,
  input  logic [15:0]                      resolve_key_id,
  input  logic [31:0]                      resolve_seq,
  input  logic [HASH_CORES-1:0]            mid_loaded,
  input  logic [HASH_CORES-1:0]            icv_hold,
  output logic [HASH_CORES-1:0]            core_free,
  output logic [HASH_CORES-1:0]            outer_accept,
  output logic [HASH_CORES-1:0]            final_valid,
  output logic [HASH_CORES-1:0]            icv_write,
  output logic [127:0]                     icv_word,

  output logic                             asm_rd_valid,
  input  logic                             asm_rd_ready,
  output logic [7:0]                       asm_rd_addr,
  input  logic                             asm_rd_rvalid,
  input  logic [127:0]                     asm_rd_data,

  input  logic [HASH_CORES-1:0][255:0]     mid_inner,
  input  logic [HASH_CORES-1:0][255:0]     mid_outer,
  output logic [HASH_CORES-1:0]            block_valid,
  input  logic [HASH_CORES-1:0]            block_ready,
  output logic [HASH_CORES-1:0]            block_first,
  output logic [HASH_CORES-1:0]            block_outer,
  output logic [HASH_CORES-1:0][255:0]     init_state,
  output logic [HASH_CORES-1:0][511:0]     block_data
);

  // message context of each core
  logic [HASH_CORES-1:0]                   active;
  logic [HASH_CORES-1:0]                   dead;
  logic [HASH_CORES-1:0]                   transmit;
  logic [HASH_CORES-1:0][7:0]              base_addr;
  logic [HASH_CORES-1:0][6:0]              ptp_off;
  logic [HASH_CORES-1:0][9:0]              hashed_len;
  logic [HASH_CORES-1:0][3:0]              blocks;
  logic [HASH_CORES-1:0][3:0]              built;
  logic [HASH_CORES-1:0][3:0]              taken;
  logic [HASH_CORES-1:0]                   staged;
  logic [HASH_CORES-1:0]                   resolved;
  logic [HASH_CORES-1:0]                   mid_ok;
  logic [HASH_CORES-1:0]                   icv_done;
  logic [HASH_CORES-1:0][15:0]             key_id;
  logic [HASH_CORES-1:0][31:0]             seq;
  logic [HASH_CORES-1:0]                   outer_armed;

  // job engine
  logic                                    job_active;
  logic [1:0]                              job_core;
  logic                                    job_icv;
  logic                                    job_first_block;
  logic                                    job_last_block;
  logic                                    job_transmit;
  logic [7:0]                              job_addr;
  logic [3:0]                              job_shift;
  logic [2:0]                              job_beats;
  logic [2:0]                              job_requested;
  logic [2:0]                              job_returned;
  logic [11:0]                             job_remaining;
  logic                                    job_past;
  logic [15:0]                             job_length;
  logic [127:0]                            previous_beat;

  logic [HASH_CORES-1:0]                   need_block;
  logic [HASH_CORES-1:0]                   need_icv;
  logic                                    pick;
  logic [1:0]                              pick_core;
  logic                                    pick_icv;

  logic [HASH_CORES-1:0]                   accept;
  logic [HASH_CORES-1:0]                   outer_now;

  logic                                    word_valid;
  logic [1:0]                              word_index;
  logic                                    job_end;
  logic [127:0]                            aligned;
  logic [127:0]                            word;

  // job selection
  always_comb begin
    for (int core = 0; core < HASH_CORES; core++) begin
      need_block[core] = active[core] & ~dead[core] & ~staged[core] & (built[core] != blocks[core])
                         & ~(job_active & (job_core == 2'(core)));
      need_icv[core] = active[core] & ~dead[core] & ~icv_done[core] & (built[core] == blocks[core])
                       & ~icv_hold[core] & ~(job_active & (job_core == 2'(core)));
    end

    pick = 1'b0;
    pick_core = 2'd0;
    pick_icv = 1'b0;
    for (int core = HASH_CORES - 1; core >= 0; core--) begin
      if (need_icv[core]) begin
        pick = 1'b1;
        pick_core = 2'(core);
        pick_icv = 1'b1;
      end
    end
    for (int core = HASH_CORES - 1; core >= 0; core--) begin
      if (need_block[core]) begin
        pick = 1'b1;
        pick_core = 2'(core);
        pick_icv = 1'b0;
      end
    end
    if (start_valid) begin
      pick = 1'b1;
      pick_core = start_core;
      pick_icv = 1'b0;
    end
    pick = pick & (~job_active | job_end);
  end

  // job set-up
  // the first block of a message starts from the dispatch request itself, a cycle before its
  // context is written, to shorten the latency.
  logic [9:0]  pick_offset;
  logic [9:0]  pick_start;
  logic [3:0]  pick_block;
  logic [3:0]  pick_blocks;
  logic [9:0]  pick_length;
  logic [6:0]  pick_ptp_off;
  logic [7:0]  pick_addr;
  logic        pick_transmit;
  logic [11:0] pick_remaining;
  logic [3:0]  start_blocks;

  assign start_blocks = 4'(({1'b0, start_hashed_len} + 11'd72) >> 6);
  assign pick_block = start_valid ? 4'd0 : built[pick_core];
  assign pick_blocks = start_valid ? start_blocks : blocks[pick_core];
  assign pick_length = start_valid ? start_hashed_len : hashed_len[pick_core];
  assign pick_ptp_off = start_valid ? start_ptp_off : ptp_off[pick_core];
  assign pick_addr = start_valid ? start_addr : base_addr[pick_core];
  assign pick_transmit = start_valid ? start_transmit : transmit[pick_core];
  assign pick_offset = pick_icv ? pick_length : {pick_block, 6'd0};
  assign pick_start = {3'd0, pick_ptp_off} + pick_offset;
  assign pick_remaining = {2'd0, pick_length} - {2'd0, pick_block, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
    end else if (pick) begin
      job_active <= 1'b1;
    end else if (job_end) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      job_core <= pick_core;
      job_icv <= pick_icv;
      job_first_block <= (pick_block == 4'd0);
      job_last_block <= (pick_block == pick_blocks - 4'd1);
      job_transmit <= pick_transmit;
      job_addr <= {pick_addr[7], pick_addr[6:0] + {1'b0, pick_start[9:4]}};
      job_shift <= pick_start[3:0];
      job_beats <= (pick_icv ? 3'd1 : 3'd4) + {2'd0, (pick_start[3:0] != 4'd0)};
      job_remaining <= pick_remaining;
      job_length <= {3'd0, pick_length + 10'd64, 3'd0};
      job_requested <= 3'd0;
      job_returned <= 3'd0;
    end else begin
      if (asm_rd_valid && asm_rd_ready) begin
        job_requested <= job_requested + 3'd1;
      end
      if (asm_rd_rvalid) begin
        job_returned <= job_returned + 3'd1;
      end
      if (word_valid) begin
        job_remaining <= job_remaining - 12'd16;
      end
    end
  end

  logic beat_clk;

  pae_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (asm_rd_rvalid | ~rst_n),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    previous_beat <= asm_rd_data;
  end

  // buffer reads
  assign asm_rd_valid = job_active & (job_requested != job_beats);
  assign asm_rd_addr = {job_addr[7], job_addr[6:0] + {4'd0, job_requested}};

  // alignment
  logic [255:0] pair;

  assign pair = {previous_beat, asm_rd_data} << {job_shift, 3'd0};
  assign aligned = (job_shift == 4'd0) ? asm_rd_data : pair[255:128];
  assign word_valid = job_active & asm_rd_rvalid & ((job_shift == 4'd0) | (job_returned != 3'd0));
  assign word_index = (job_shift == 4'd0) ? job_returned[1:0] : job_returned[1:0] - 2'd1;
  assign job_end = job_active & asm_rd_rvalid & (job_returned == job_beats - 3'd1);

  // hashed bytes, substitution and padding
  logic [63:0]  substitute;
  logic [63:0]  rotated;
  logic [2:0]   rotation;

  // a negative count means the word lies wholly in the padding
  assign job_past = job_remaining[11];

  assign substitute = {16'd0, key_id[job_core], seq[job_core]};
  assign rotation = 3'd0 - job_remaining[2:0];
  assign rotated = (substitute << {rotation, 3'd0}) | (substitute >> {3'd0 - rotation, 3'd0});

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (job_icv) begin
        word[127 - 8 * byte_index -: 8] = aligned[127 - 8 * byte_index -: 8];
      end else if (job_last_block && word_index == 2'd3 && byte_index >= 14) begin
        word[127 - 8 * byte_index -: 8] = (byte_index == 14) ? job_length[15:8] : job_length[7:0];
      end else if (job_first_block && word_index == 2'd0 && byte_index >= 8) begin
        word[127 - 8 * byte_index -: 8] = 8'h00;
      end else if (job_transmit && !job_past && job_remaining > 12'(byte_index)
                   && job_remaining <= 12'(byte_index + 8)) begin
        word[127 - 8 * byte_index -: 8] = rotated[63 - 8 * (byte_index % 8) -: 8];
      end else if (!job_past && job_remaining > 12'(byte_index)) begin
        word[127 - 8 * byte_index -: 8] = aligned[127 - 8 * byte_index -: 8];
      end else if (job_remaining == 12'(byte_index)) begin
        word[127 - 8 * byte_index -: 8] = 8'h80;
      end else begin
        word[127 - 8 * byte_index -: 8] = 8'h00;
      end
    end
  end

  // staging registers
  for (genvar core = 0; core < HASH_CORES; core++) begin : g_stage
    for (genvar slot = 0; slot < 4; slot++) begin : g_word
      logic load;
      logic stage_clk;

      assign load = word_valid & ~job_icv & (job_core == 2'(core)) & (word_index == 2'(slot));

      pae_clock_gate u_gate (
        .clk     (clk),
        .en      (load | ~rst_n),
        .test_en (scan_en),
        .gclk    (stage_clk)
      );

      logic [127:0] stage_word;

      // the gate opens only to load or in reset, so no hold path is needed.
      always_ff @(posedge stage_clk) begin
        stage_word <= word;
      end

      assign block_data[core][511 - 128 * slot -: 128] = stage_word;
    end

    // the received ICV goes straight to the core's receive result slot, which its message claimed
    // at dispatch, once any parked result of the core has been compared
    assign icv_write[core] = word_valid & job_icv & (job_core == 2'(core));
  end

  assign icv_word = word;

  // core hand-off
  always_comb begin
    for (int core = 0; core < HASH_CORES; core++) begin
      outer_now[core] = (taken[core] == blocks[core]);
      block_valid[core] = active[core] & ~dead[core] & mid_ok[core]
                          & (outer_now[core] ? icv_done[core] : staged[core]);
      block_first[core] = outer_now[core] | (taken[core] == 4'd0);
      block_outer[core] = outer_now[core];
      init_state[core] = outer_now[core] ? mid_outer[core] : mid_inner[core];
      accept[core] = block_valid[core] & block_ready[core];
      core_free[core] = ~active[core] | (dead[core] & ~(job_active & (job_core == 2'(core))));
    end
  end

  // context updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      dead <= '0;
      staged <= '0;
      resolved <= '0;
      mid_ok <= '0;
      icv_done <= '0;
      built <= '0;
      taken <= '0;
      outer_armed <= '0;
      outer_accept <= '0;
      final_valid <= '0;
    end else begin
      for (int core = 0; core < HASH_CORES; core++) begin
        outer_accept[core] <= accept[core] & outer_now[core];
        final_valid[core] <= outer_armed[core] & block_ready[core];
        if (outer_armed[core] && block_ready[core]) begin
          outer_armed[core] <= 1'b0;
        end

        if (start_valid && start_core == 2'(core)) begin
          active[core] <= 1'b1;
          dead[core] <= 1'b0;
          staged[core] <= 1'b0;
          resolved[core] <= 1'b0;
          mid_ok[core] <= 1'b0;
          icv_done[core] <= start_transmit;
          built[core] <= 4'd0;
          taken[core] <= 4'd0;
        end else begin
          if (core_free[core] && dead[core]) begin
            active[core] <= 1'b0;
            dead[core] <= 1'b0;
          end
          if (resolve_valid && resolve_core == 2'(core)) begin
            resolved[core] <= 1'b1;
            dead[core] <= ~resolve_ok;
          end
          if (mid_loaded[core]) begin
            mid_ok[core] <= 1'b1;
          end
          if (job_end && job_core == 2'(core)) begin
            if (job_icv) begin
              icv_done[core] <= 1'b1;
            end else begin
              staged[core] <= 1'b1;
              built[core] <= built[core] + 4'd1;
            end
          end
          if (accept[core]) begin
            if (outer_now[core]) begin
              active[core] <= 1'b0;
              outer_armed[core] <= 1'b1;
            end else begin
              staged[core] <= 1'b0;
              taken[core] <= taken[core] + 4'd1;
            end
          end
        end
      end
    end
  end

  for (genvar core = 0; core < HASH_CORES; core++) begin : g_context
    logic start_load;
    logic resolve_load;
    logic start_clk;
    logic resolve_clk;

    assign start_load = start_valid & (start_core == 2'(core));
    assign resolve_load = resolve_valid & (resolve_core == 2'(core));

    pae_clock_gate u_start_gate (
      .clk     (clk),
      .en      (start_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (start_clk)
    );

    pae_clock_gate u_resolve_gate (
      .clk     (clk),
      .en      (resolve_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (resolve_clk)
    );

    logic        message_transmit;
    logic [7:0]  message_addr;
    logic [6:0]  message_ptp_off;
    logic [9:0]  message_hashed_len;
    logic [3:0]  message_blocks;
    logic [15:0] message_key_id;
    logic [31:0] message_seq;

    always_ff @(posedge start_clk) begin
      message_transmit <= start_transmit;
      message_addr <= start_addr;
      message_ptp_off <= start_ptp_off;
      message_hashed_len <= start_hashed_len;
      message_blocks <= start_blocks;
    end

    always_ff @(posedge resolve_clk) begin
      message_key_id <= resolve_key_id;
      message_seq <= resolve_seq;
    end

    assign transmit[core] = message_transmit;
    assign base_addr[core] = message_addr;
    assign ptp_off[core] = message_ptp_off;
    assign hashed_len[core] = message_hashed_len;
    assign blocks[core] = message_blocks;
    assign key_id[core] = message_key_id;
    assign seq[core] = message_seq;
  end

endmodule

module pae_dispatch #(
  parameter int HASH_CORES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             phase,

  input  logic                             txd_valid,
  output logic                             txd_ready,
  input  logic [3:0]                       txd_status,
  input  logic [7:0]                       txd_addr,
  input  logic [6:0]                       txd_ptp_off,
  input  logic [9:0]                       txd_msg_len,
  input  logic [7:0]                       txd_spp,
  input  logic                             txd_phase,

  input  logic                             rxd_valid,
  output logic                             rxd_ready,
  input  logic [3:0]                       rxd_status,
  input  logic [7:0]                       rxd_addr,
  input  logic [6:0]                       rxd_ptp_off,
  input  logic [9:0]                       rxd_msg_len,
  input  logic [7:0]                       rxd_spp,
  input  logic [31:0]                      rxd_key_id,
  input  logic [31:0]                      rxd_seq,

  output logic                             txr_valid,
  input  logic                             txr_ready,
  output logic [3:0]                       txr_status,
  output logic [15:0]                      txr_key_id,
  output logic [31:0]                      txr_seq,
  output logic [127:0]                     txr_icv,

  output logic                             rxr_valid,
  input  logic                             rxr_ready,
  output logic [3:0]                       rxr_status,
  output logic [15:0]                      rxr_key_id,
  output logic [31:0]                      rxr_seq,
  output logic [127:0]                     rxr_icv,

  output logic                             lk_valid,
  input  logic                             lk_ready,
  output logic [7:0]                       lk_spp,
  output logic                             lk_transmit,
  output logic                             lk_phase,
  input  logic                             lk_rvalid,
  input  logic [63:0]                      lk_assoc,
  input  logic [31:0]                      lk_seq,

  output logic                             vd_valid,
  input  logic                             vd_ready,
  output logic [6:0]                       vd_spp,
  output logic [31:0]                      vd_seq,
  output logic                             vd_match,
  input  logic                             vd_done,
  input  logic                             vd_accept,

  input  logic                             rx_hold,
  output logic                             rx_drained,

  output logic                             mid_rd_valid,
  input  logic                             mid_rd_ready,
  output logic [5:0]                       mid_rd_slot,
  input  logic [255:0]                     mid_inner_rdata,
  input  logic [255:0]                     mid_outer_rdata,

  output logic                             start_valid,
  output logic [1:0]                       start_core,
  output logic                             start_transmit,
  output logic [7:0]                       start_addr,
  output logic [6:0]                       start_ptp_off,
  output logic [9:0]                       start_hashed_len,
  output logic                             resolve_valid,
  output logic [1:0]                       resolve_core,
  output logic                             resolve_ok,
  output logic [15:0]                      resolve_key_id,
  output logic [31:0]                      resolve_seq,
  output logic [HASH_CORES-1:0]            mid_loaded,
  output logic [HASH_CORES-1:0]            icv_hold,
  input  logic [HASH_CORES-1:0]            core_free,
  input  logic [HASH_CORES-1:0]            outer_accept,
  input  logic [HASH_CORES-1:0]            final_valid,
  input  logic [HASH_CORES-1:0]            icv_write,
  input  logic [127:0]                     icv_word,
  output logic [HASH_CORES-1:0][255:0]     mid_inner,
  output logic [HASH_CORES-1:0][255:0]     mid_outer,
  input  logic [HASH_CORES-1:0][255:0]     digest,

  output logic                             sts_tx_old,
  output logic                             idle
);

  localparam logic [3:0] PASS = 4'd0;
  localparam logic [3:0] UNKNOWN_SA = 4'd6;
  localparam logic [3:0] UNKNOWN_KEY = 4'd7;
  localparam logic [3:0] ICV_FAIL = 4'd8;
  localparam logic [3:0] REPLAY = 4'd9;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] SELECT = 3'd2;
  localparam logic [2:0] RESOLVE = 3'd3;
  localparam logic [2:0] MID_WAIT = 3'd4;
  localparam logic [2:0] LOAD = 3'd5;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] CLAIMED = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // descriptor queues
  logic        tx_head_valid;
  logic        tx_head_ready;
  logic [3:0]  tx_head_status;
  logic [7:0]  tx_head_addr;
  logic [6:0]  tx_head_ptp_off;
  logic [9:0]  tx_head_msg_len;
  logic [7:0]  tx_head_spp;
  logic        tx_head_phase;

  logic        rx_head_valid;
  logic        rx_head_ready;
  logic [3:0]  rx_head_status;
  logic [7:0]  rx_head_addr;
  logic [6:0]  rx_head_ptp_off;
  logic [9:0]  rx_head_msg_len;
  logic [7:0]  rx_head_spp;
  logic [31:0] rx_head_key_id;
  logic [31:0] rx_head_seq;

  pae_queue #(
    .WIDTH     (38),
    .DEPTH_LOG (1)
  ) u_tx_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (txd_valid),
    .in_ready  (txd_ready),
    .in_data   ({txd_status, txd_addr, txd_ptp_off, txd_msg_len, txd_spp, txd_phase}),
    .out_valid (tx_head_valid),
    .out_ready (tx_head_ready),
    .out_data  ({tx_head_status, tx_head_addr, tx_head_ptp_off, tx_head_msg_len, tx_head_spp,
                 tx_head_phase})
  );

  pae_queue #(
    .WIDTH     (101),
    .DEPTH_LOG (1)
  ) u_rx_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rxd_valid),
    .in_ready  (rxd_ready),
    .in_data   ({rxd_status, rxd_addr, rxd_ptp_off, rxd_msg_len, rxd_spp, rxd_key_id, rxd_seq}),
    .out_valid (rx_head_valid),
    .out_ready (rx_head_ready),
    .out_data  ({rx_head_status, rx_head_addr, rx_head_ptp_off, rx_head_msg_len, rx_head_spp,
                 rx_head_key_id, rx_head_seq})
  );

  // order queues
  logic        tx_order_push;
  logic        tx_order_space;
  logic [6:0]  tx_order_entry;
  logic        tx_order_valid;
  logic        tx_order_pop;
  logic        tx_order_hashed;
  logic [1:0]  tx_order_core;
  logic [3:0]  tx_order_status;

  logic        rx_order_push;
  logic        rx_order_space;
  logic [6:0]  rx_order_entry;
  logic        rx_order_valid;
  logic        rx_order_pop;
  logic        rx_order_hashed;
  logic [1:0]  rx_order_core;
  logic [3:0]  rx_order_status;

  pae_queue #(
    .WIDTH     (7),
    .DEPTH_LOG (3)
  ) u_tx_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tx_order_push),
    .in_ready  (tx_order_space),
    .in_data   (tx_order_entry),
    .out_valid (tx_order_valid),
    .out_ready (tx_order_pop),
    .out_data  ({tx_order_hashed, tx_order_core, tx_order_status})
  );

  pae_queue #(
    .WIDTH     (7),
    .DEPTH_LOG (3)
  ) u_rx_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rx_order_push),
    .in_ready  (rx_order_space),
    .in_data   (rx_order_entry),
    .out_valid (rx_order_valid),
    .out_ready (rx_order_pop),
    .out_data  ({rx_order_hashed, rx_order_core, rx_order_status})
  );

  // dispatch state
  logic [2:0]  state;
  logic        prefer_rx;
  logic        current_transmit;
  logic [1:0]  current_core;
  logic        current_phase;
  logic [7:0]  current_spp;
  logic [31:0] current_key_id;

  logic        select_ok;
  logic [3:0]  select_status;
  logic [5:0]  select_slot;
  logic [15:0] select_key_id;
  logic [31:0] select_seq;

  // result slot states, one slot of each stream in every core, and one parking register of
  // each stream
  logic [HASH_CORES-1:0][1:0] tx_state;
  logic [HASH_CORES-1:0][1:0] rx_state;
  logic [1:0]                 tx_park_state;
  logic [1:0]                 rx_park_state;

  // candidates
  logic        tx_core_ok;
  logic [1:0]  tx_core;
  logic        rx_core_ok;
  logic [1:0]  rx_core;
  logic        tx_candidate;
  logic        rx_candidate;
  logic        take_rx;
  logic        grant;
  logic        tx_in_flight;
  logic        rx_in_flight;
  logic        tx_error_pass;
  logic        rx_error_pass;

  // A message goes to the lowest free core whose slot of its stream is unclaimed, else to the
  // lowest free core if its stream's parking register is empty. Results waiting for one output
  // therefore never hold the cores that the other stream needs.
  always_comb begin
    tx_core_ok = 1'b0;
    tx_core = 2'd0;
    rx_core_ok = 1'b0;
    rx_core = 2'd0;
    for (int core = HASH_CORES - 1; core >= 0; core--) begin
      if (core_free[core] && tx_park_state == EMPTY) begin
        tx_core_ok = 1'b1;
        tx_core = 2'(core);
      end
      if (core_free[core] && rx_park_state == EMPTY) begin
        rx_core_ok = 1'b1;
        rx_core = 2'(core);
      end
    end
    for (int core = HASH_CORES - 1; core >= 0; core--) begin
      if (core_free[core] && tx_state[core] == EMPTY) begin
        tx_core_ok = 1'b1;
        tx_core = 2'(core);
      end
      if (core_free[core] && rx_state[core] == EMPTY) begin
        rx_core_ok = 1'b1;
        rx_core = 2'(core);
      end
    end
  end

  assign tx_candidate = tx_head_valid & (tx_head_status == PASS) & tx_order_space & tx_core_ok;
  assign rx_candidate = rx_head_valid & (rx_head_status == PASS) & rx_order_space & ~rx_hold & rx_core_ok;
  assign take_rx = rx_candidate & (~tx_candidate | prefer_rx);

  assign lk_valid = (state == IDLE) & (tx_candidate | rx_candidate);
  assign lk_transmit = ~take_rx;
  assign lk_spp = take_rx ? rx_head_spp : tx_head_spp;
  assign lk_phase = tx_head_phase;
  assign grant = lk_valid & lk_ready;

  assign tx_in_flight = (state != IDLE) & current_transmit;
  assign rx_in_flight = (state != IDLE) & ~current_transmit;

  // frames with a parse outcome pass straight to the order queue, behind any lookup of their
  // own stream.
  assign tx_error_pass = tx_head_valid & (tx_head_status != PASS) & tx_order_space & ~tx_in_flight;
  assign rx_error_pass = rx_head_valid & (rx_head_status != PASS) & rx_order_space & ~rx_in_flight
                         & ~rx_hold;

  // a looked-up descriptor stays at the head of its queue until it is resolved, so its fields
  // need no copy. Its stream passes nothing else meanwhile.
  assign tx_head_ready = tx_error_pass | ((state == RESOLVE) & current_transmit);
  assign rx_head_ready = rx_error_pass | ((state == RESOLVE) & ~current_transmit);

  // assembler start
  assign start_valid = grant;
  assign start_core = take_rx ? rx_core : tx_core;
  assign start_transmit = ~take_rx;
  assign start_addr = take_rx ? rx_head_addr : tx_head_addr;
  assign start_ptp_off = take_rx ? rx_head_ptp_off : tx_head_ptp_off;
  assign start_hashed_len = (take_rx ? rx_head_msg_len : tx_head_msg_len) - 10'd16;

  // key selection
  logic        assoc_ok;
  logic        key_high;
  logic        match0;
  logic        match1;
  logic        key_ok;
  logic        use_second;

  assign assoc_ok = ~current_spp[7] & lk_assoc[63] & (lk_assoc[62] == current_transmit);
  assign key_high = (current_key_id[31:16] != 16'd0);
  assign match0 = lk_assoc[23] & (lk_assoc[15:0] == current_key_id[15:0]) & ~key_high;
  assign match1 = lk_assoc[47] & (lk_assoc[39:24] == current_key_id[15:0]) & ~key_high;
  assign use_second = current_transmit ? current_phase : ~match0;
  assign key_ok = current_transmit ? (current_phase ? lk_assoc[47] : lk_assoc[23]) : (match0 | match1);

  assign current_spp = current_transmit ? tx_head_spp : rx_head_spp;
  assign current_key_id = rx_head_key_id;

  always_ff @(posedge clk) begin
    if (grant) begin
      current_core <= start_core;
      current_phase <= tx_head_phase;
    end
    if (state == SELECT) begin
      select_ok <= assoc_ok & key_ok;
      select_status <= ~assoc_ok ? UNKNOWN_SA : (~key_ok ? UNKNOWN_KEY : PASS);
      select_slot <= use_second ? lk_assoc[45:40] : lk_assoc[21:16];
      select_key_id <= current_transmit ? (use_second ? lk_assoc[39:24] : lk_assoc[15:0])
                                        : current_key_id[15:0];
      select_seq <= current_transmit ? lk_seq : rx_head_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prefer_rx <= 1'b0;
      current_transmit <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (grant) begin
            state <= READ;
            prefer_rx <= ~take_rx;
            current_transmit <= ~take_rx;
          end
        end
        READ: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= RESOLVE;
        end
        RESOLVE, MID_WAIT: begin
          if (!select_ok) begin
            state <= IDLE;
          end else if (mid_rd_ready) begin
            state <= LOAD;
          end else begin
            state <= MID_WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // resolution
  assign resolve_valid = (state == RESOLVE);
  assign resolve_core = current_core;
  assign resolve_ok = select_ok;
  assign resolve_key_id = select_key_id;
  assign resolve_seq = select_seq;

  assign tx_order_push = tx_error_pass | ((state == RESOLVE) & current_transmit);
  assign rx_order_push = rx_error_pass | ((state == RESOLVE) & ~current_transmit);
  assign tx_order_entry = tx_error_pass ? {1'b0, 2'd0, tx_head_status} : {select_ok, current_core, select_status};
  assign rx_order_entry = rx_error_pass ? {1'b0, 2'd0, rx_head_status} : {select_ok, current_core, select_status};

  // midstates into the core's own registers
  assign mid_rd_valid = ((state == RESOLVE) | (state == MID_WAIT)) & select_ok;
  assign mid_rd_slot = select_slot;

  for (genvar core = 0; core < HASH_CORES; core++) begin : g_mid
    logic load;
    logic mid_clk;

    assign load = (state == LOAD) & (current_core == 2'(core));
    assign mid_loaded[core] = load;

    pae_clock_gate u_gate (
      .clk     (clk),
      .en      (load | ~rst_n),
      .test_en (scan_en),
      .gclk    (mid_clk)
    );

    logic [255:0] inner;
    logic [255:0] outer;

    always_ff @(posedge mid_clk) begin
      inner <= mid_inner_rdata;
      outer <= mid_outer_rdata;
    end

    assign mid_inner[core] = inner;
    assign mid_outer[core] = outer;
  end

  // result slots
  // A slot is claimed at the grant. A result still in it then moves to the stream's parking
  // register, where one still being hashed completes. Either is released when the formatter or
  // the verdict takes the result, and a slot also at resolution if its message dies.
  logic [HASH_CORES-1:0]        tx_claim;
  logic [HASH_CORES-1:0]        rx_claim;
  logic [HASH_CORES-1:0]        tx_release;
  logic [HASH_CORES-1:0]        rx_release;
  logic [HASH_CORES-1:0][15:0]  tx_key_id;
  logic [HASH_CORES-1:0][31:0]  tx_seq;
  logic [HASH_CORES-1:0][127:0] tx_icv;
  logic [HASH_CORES-1:0][127:0] tx_result_icv;
  logic [HASH_CORES-1:0][6:0]   rx_spp;
  logic [HASH_CORES-1:0][31:0]  rx_seq;
  logic [HASH_CORES-1:0][127:0] rx_icv;
  logic [HASH_CORES-1:0]        rx_match;
  logic [HASH_CORES-1:0]        rx_compare;
  logic [HASH_CORES-1:0][127:0] computed_icv;

  logic         tx_park_load;
  logic         tx_park_final;
  logic         tx_park_release;
  logic [1:0]   tx_park_core;
  logic [15:0]  tx_park_key_id;
  logic [31:0]  tx_park_seq;
  logic [127:0] tx_park_icv;
  logic         rx_park_load;
  logic         rx_park_final;
  logic         rx_park_release;
  logic [1:0]   rx_park_core;
  logic [6:0]   rx_park_spp;
  logic [31:0]  rx_park_seq;
  logic         rx_park_match;

  // A core runs one outer block at a time, so at most one of its slots is claimed when the outer
  // block is taken, and at most one of its slots and the parking registers that name it is armed
  // when the digest appears. A claim wins over a release, whose result leaves in that cycle.
  function automatic logic [1:0] slot_next(input logic [1:0] current, input logic claim, input logic free,
                                           input logic outer, input logic final_digest);
    if (claim) begin
      slot_next = CLAIMED;
    end else if (free) begin
      slot_next = EMPTY;
    end else if (outer && current == CLAIMED) begin
      slot_next = ARMED;
    end else if (final_digest && current == ARMED) begin
      slot_next = DONE;
    end else begin
      slot_next = current;
    end
  endfunction

  always_comb begin
    for (int core = 0; core < HASH_CORES; core++) begin
      tx_claim[core] = grant & ~take_rx & (tx_core == 2'(core));
      rx_claim[core] = grant & take_rx & (rx_core == 2'(core));
    end
  end

  assign tx_park_load = grant & ~take_rx & (tx_state[tx_core] != EMPTY) & ~tx_release[tx_core];
  assign rx_park_load = grant & take_rx & (rx_state[rx_core] != EMPTY) & ~rx_release[rx_core];
  assign tx_park_final = (tx_park_state == ARMED) & final_valid[tx_park_core];
  assign rx_park_final = (rx_park_state == ARMED) & final_valid[rx_park_core];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state <= '0;
      rx_state <= '0;
      tx_park_state <= EMPTY;
      rx_park_state <= EMPTY;
    end else begin
      for (int core = 0; core < HASH_CORES; core++) begin
        tx_state[core] <= slot_next(tx_state[core], tx_claim[core], tx_release[core], outer_accept[core],
                                    final_valid[core]);
        rx_state[core] <= slot_next(rx_state[core], rx_claim[core], rx_release[core], outer_accept[core],
                                    final_valid[core]);
      end
      if (tx_park_load) begin
        tx_park_state <= slot_next(tx_state[tx_core], 1'b0, 1'b0, outer_accept[tx_core], final_valid[tx_core]);
      end else begin
        tx_park_state <= slot_next(tx_park_state, 1'b0, tx_park_release, 1'b0, final_valid[tx_park_core]);
      end
      if (rx_park_load) begin
        rx_park_state <= slot_next(rx_state[rx_core], 1'b0, 1'b0, outer_accept[rx_core], final_valid[rx_core]);
      end else begin
        rx_park_state <= slot_next(rx_park_state, 1'b0, rx_park_release, 1'b0, final_valid[rx_park_core]);
      end
    end
  end

  // A parked receive result still being hashed is compared with the received ICV in its core's
  // slot, so that core's next ICV capture waits for the digest.
  always_comb begin
    for (int core = 0; core < HASH_CORES; core++) begin
      icv_hold[core] = (rx_park_state == ARMED) & (rx_park_core == 2'(core));
    end
  end

  for (genvar core = 0; core < HASH_CORES; core++) begin : g_slot
    logic tx_load;
    logic rx_load;
    logic tx_icv_load;
    logic tx_clk;
    logic rx_clk;
    logic tx_icv_clk;
    logic rx_icv_clk;

    assign computed_icv[core] = digest[core][255:128];
    assign tx_load = (state == RESOLVE) & current_transmit & (current_core == 2'(core));
    assign rx_load = (state == RESOLVE) & ~current_transmit & (current_core == 2'(core));
    assign tx_icv_load = final_valid[core] & (tx_state[core] == ARMED);

    pae_clock_gate u_tx_gate (
      .clk     (clk),
      .en      (tx_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (tx_clk)
    );

    pae_clock_gate u_rx_gate (
      .clk     (clk),
      .en      (rx_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (rx_clk)
    );

    pae_clock_gate u_tx_icv_gate (
      .clk     (clk),
      .en      (tx_icv_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (tx_icv_clk)
    );

    pae_clock_gate u_rx_icv_gate (
      .clk     (clk),
      .en      (icv_write[core] | ~rst_n),
      .test_en (scan_en),
      .gclk    (rx_icv_clk)
    );

    logic [15:0]  key_id;
    logic [31:0]  sent_seq;
    logic [127:0] sent_icv;
    logic [6:0]   spp;
    logic [31:0]  received_seq;
    logic [127:0] received_icv;

    always_ff @(posedge tx_clk) begin
      key_id <= select_key_id;
      sent_seq <= select_seq;
    end

    always_ff @(posedge rx_clk) begin
      spp <= current_spp[6:0];
      received_seq <= select_seq;
    end

    always_ff @(posedge tx_icv_clk) begin
      sent_icv <= computed_icv[core];
    end

    always_ff @(posedge rx_icv_clk) begin
      received_icv <= icv_word;
    end

    assign tx_key_id[core] = key_id;
    assign tx_seq[core] = sent_seq;
    assign tx_icv[core] = sent_icv;
    assign tx_result_icv[core] = (tx_state[core] == DONE) ? sent_icv : computed_icv[core];
    assign rx_spp[core] = spp;
    assign rx_seq[core] = received_seq;
    assign rx_icv[core] = received_icv;
    assign rx_compare[core] = (computed_icv[core] == received_icv);
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < HASH_CORES; core++) begin
      if (final_valid[core] && rx_state[core] == ARMED) begin
        rx_match[core] <= rx_compare[core];
      end
    end
  end

  // parking registers
  logic tx_park_clk;
  logic tx_park_icv_clk;
  logic rx_park_clk;

  pae_clock_gate u_tx_park_gate (
    .clk     (clk),
    .en      (tx_park_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (tx_park_clk)
  );

  pae_clock_gate u_tx_park_icv_gate (
    .clk     (clk),
    .en      (tx_park_load | tx_park_final | ~rst_n),
    .test_en (scan_en),
    .gclk    (tx_park_icv_clk)
  );

  pae_clock_gate u_rx_park_gate (
    .clk     (clk),
    .en      (rx_park_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (rx_park_clk)
  );

  always_ff @(posedge tx_park_clk) begin
    tx_park_key_id <= tx_key_id[tx_core];
    tx_park_seq <= tx_seq[tx_core];
  end

  always_ff @(posedge tx_park_icv_clk) begin
    tx_park_icv <= tx_park_load ? tx_result_icv[tx_core] : computed_icv[tx_park_core];
  end

  always_ff @(posedge rx_park_clk) begin
    rx_park_spp <= rx_spp[rx_core];
    rx_park_seq <= rx_seq[rx_core];
  end

  always_ff @(posedge clk) begin
    if (tx_park_load) begin
      tx_park_core <= tx_core;
    end
    if (rx_park_load) begin
      rx_park_core <= rx_core;
      rx_park_match <= (rx_state[rx_core] == DONE) ? rx_match[rx_core] : rx_compare[rx_core];
    end else if (rx_park_final) begin
      rx_park_match <= rx_compare[rx_park_core];
    end
  end

  // a slot counts as finished in the cycle its final digest appears, so a result can leave then.
  logic [HASH_CORES-1:0] tx_finished;
  logic [HASH_CORES-1:0] rx_finished;
  logic                  tx_park_finished;
  logic                  rx_park_finished;

  always_comb begin
    for (int core = 0; core < HASH_CORES; core++) begin
      tx_finished[core] = (tx_state[core] == DONE) | ((tx_state[core] == ARMED) & final_valid[core]);
      rx_finished[core] = (rx_state[core] == DONE) | ((rx_state[core] == ARMED) & final_valid[core]);
    end
  end

  assign tx_park_finished = (tx_park_state == DONE) | tx_park_final;
  assign rx_park_finished = (rx_park_state == DONE) | rx_park_final;

  // A parking register that names the head's core holds the head's result, since a parked result
  // is older than the one in its core's slot.
  logic tx_from_park;
  logic rx_from_park;
  logic tx_order_finished;
  logic rx_order_finished;

  assign tx_from_park = (tx_park_state != EMPTY) & (tx_park_core == tx_order_core);
  assign rx_from_park = (rx_park_state != EMPTY) & (rx_park_core == rx_order_core);
  assign tx_order_finished = tx_from_park ? tx_park_finished : tx_finished[tx_order_core];
  assign rx_order_finished = rx_from_park ? rx_park_finished : rx_finished[rx_order_core];

  // transmit results
  assign txr_valid = tx_order_valid & (~tx_order_hashed | tx_order_finished);
  assign txr_status = tx_order_hashed ? PASS : tx_order_status;
  assign txr_key_id = tx_from_park ? tx_park_key_id : tx_key_id[tx_order_core];
  assign txr_seq = tx_from_park ? tx_park_seq : tx_seq[tx_order_core];
  assign txr_icv = ~tx_from_park ? tx_result_icv[tx_order_core]
                   : ((tx_park_state == DONE) ? tx_park_icv : computed_icv[tx_order_core]);
  assign tx_order_pop = txr_valid & txr_ready;

  // receive results and verdicts
  logic        held_valid;
  logic [3:0]  held_status;
  logic        verdict_now;
  logic [3:0]  verdict_status;
  logic        rx_output_free;
  logic        rx_direct;
  logic        verdict_wait;
  logic [3:0]  rx_direct_status;

  assign rx_output_free = ~held_valid | rxr_ready;
  assign rx_direct = rx_order_valid & ~rx_order_hashed & ~verdict_wait & rx_output_free;
  assign rx_direct_status = rx_order_status;

  // every hashed receive message takes the verdict path, whose read starts while the digest is
  // still being compared. The match is known by the write-back, which it gates. A verdict
  // starts only with the output register empty, so its result always has a place.
  assign vd_valid = rx_order_valid & rx_order_hashed & rx_order_finished & ~verdict_wait & ~held_valid;
  assign vd_spp = rx_from_park ? rx_park_spp : rx_spp[rx_order_core];
  assign vd_seq = rx_from_park ? rx_park_seq : rx_seq[rx_order_core];
  assign vd_match = rx_from_park ? rx_park_match : rx_match[rx_order_core];

  assign rx_order_pop = rx_direct | (verdict_wait & vd_done);

  // a verdict leaves in the cycle it is judged and is held only if the formatter is not ready.

  assign verdict_now = verdict_wait & vd_done;
  assign verdict_status = ~vd_match ? ICV_FAIL : (vd_accept ? PASS : REPLAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_wait <= 1'b0;
      held_valid <= 1'b0;
      held_status <= PASS;
    end else begin
      if (vd_valid && vd_ready) begin
        verdict_wait <= 1'b1;
      end else if (vd_done) begin
        verdict_wait <= 1'b0;
      end

      if (rx_direct) begin
        held_valid <= 1'b1;
        held_status <= rx_direct_status;
      end else if (verdict_now && !rxr_ready) begin
        held_valid <= 1'b1;
        held_status <= verdict_status;
      end else if (rxr_ready) begin
        held_valid <= 1'b0;
      end
    end
  end

  assign rxr_valid = held_valid | verdict_now;
  assign rxr_status = held_valid ? held_status : verdict_status;

  // the receive formatter never changes a frame, so its result carries the outcome alone
  assign rxr_key_id = '0;
  assign rxr_seq = '0;

  assign rxr_icv = '0;

  always_comb begin
    tx_release = '0;
    rx_release = '0;
    if (tx_order_pop && tx_order_hashed && !tx_from_park) begin
      tx_release[tx_order_core] = 1'b1;
    end
    if (rx_order_pop && rx_order_hashed && !rx_from_park) begin
      rx_release[rx_order_core] = 1'b1;
    end
    if (state == RESOLVE && !select_ok) begin
      tx_release[current_core] = tx_release[current_core] | current_transmit;
      rx_release[current_core] = rx_release[current_core] | ~current_transmit;
    end
  end

  assign tx_park_release = tx_order_pop & tx_order_hashed & tx_from_park;
  assign rx_park_release = rx_order_pop & rx_order_hashed & rx_from_park;

  assign rx_drained = ~rx_in_flight & ~rx_order_valid & ~verdict_wait;

  // old key phase
  // transmit descriptors are counted by phase from the queue input until their midstates are
  // read, so the count covers every message that still has to look up its key.
  logic [1:0] tx_phase0;
  logic [1:0] tx_phase1;
  logic       tx_push_candidate;
  logic       tx_pop_candidate;
  logic       waiting_old;
  logic       flight_old;

  assign tx_push_candidate = txd_valid & txd_ready & (txd_status == PASS);
  assign tx_pop_candidate = (state == RESOLVE) & current_transmit;

  logic       push0;
  logic       push1;
  logic       pop0;
  logic       pop1;

  assign push0 = tx_push_candidate & ~txd_phase;
  assign push1 = tx_push_candidate & txd_phase;
  assign pop0 = tx_pop_candidate & ~tx_head_phase;
  assign pop1 = tx_pop_candidate & tx_head_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_phase0 <= 2'd0;
      tx_phase1 <= 2'd0;
    end else begin
      tx_phase0 <= tx_phase0 + {1'b0, push0} - {1'b0, pop0};
      tx_phase1 <= tx_phase1 + {1'b0, push1} - {1'b0, pop1};
    end
  end

  assign waiting_old = (phase ? (tx_phase0 != 2'd0) : (tx_phase1 != 2'd0))
                       | (txd_valid & (txd_status == PASS) & (txd_phase != phase));
  assign flight_old = tx_in_flight & (state == MID_WAIT) & (current_phase != phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tx_old <= 1'b0;
    end else begin
      sts_tx_old <= waiting_old | flight_old;
    end
  end

  assign idle = ~tx_head_valid & ~rx_head_valid & (state == IDLE) & ~tx_order_valid & ~rx_order_valid
                & ~held_valid & ~verdict_wait & (&core_free) & (tx_state == '0) & (rx_state == '0)
                & (tx_park_state == EMPTY) & (rx_park_state == EMPTY);

endmodule

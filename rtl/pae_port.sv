module pae_port #(
  parameter int HASH_CORES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         txi_valid,
  output logic         txi_ready,
  input  logic [127:0] txi_data,
  input  logic         txi_sop,
  input  logic         txi_eop,
  input  logic [3:0]   txi_empty,

  output logic         txo_valid,
  input  logic         txo_ready,
  output logic [127:0] txo_data,
  output logic         txo_sop,
  output logic         txo_eop,
  output logic [3:0]   txo_empty,
  output logic [3:0]   txo_status,

  input  logic         rxi_valid,
  output logic         rxi_ready,
  input  logic [127:0] rxi_data,
  input  logic         rxi_sop,
  input  logic         rxi_eop,
  input  logic [3:0]   rxi_empty,

  output logic         rxo_valid,
  input  logic         rxo_ready,
  output logic [127:0] rxo_data,
  output logic         rxo_sop,
  output logic         rxo_eop,
  output logic [3:0]   rxo_empty,
  output logic [3:0]   rxo_verdict,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_cmd,
  input  logic [2:0]   cfg_index,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_switch,
  output logic         sts_busy,
  output logic         sts_rvalid,
  output logic [63:0]  sts_rdata,
  output logic         sts_tx_old
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // the chains are stitched in the layout, so the RTL holds the scan outputs low and leaves
  // scan_in unread.
  assign scan_out = 8'd0;

  // old-phase transmit messages, open in the parser or waiting for dispatch
  logic tx_held_old;
  logic dispatch_tx_old;

  assign sts_tx_old = tx_held_old | dispatch_tx_old;

  // key phase and run state
  logic phase;
  logic running;

  // buffer writes and reads
  logic         tx_wr_valid;
  logic         tx_wr_ready;
  logic [7:0]   tx_wr_addr;
  logic [127:0] tx_wr_data;
  logic         rx_wr_valid;
  logic         rx_wr_ready;
  logic [7:0]   rx_wr_addr;
  logic [127:0] rx_wr_data;
  logic         asm_rd_valid;
  logic         asm_rd_ready;
  logic [7:0]   asm_rd_addr;
  logic         asm_rd_rvalid;
  logic [127:0] asm_rd_data;
  logic         txo_rd_valid;
  logic         txo_rd_ready;
  logic [7:0]   txo_rd_addr;
  logic         txo_rd_rvalid;
  logic [127:0] txo_rd_data;
  logic         rxo_rd_valid;
  logic         rxo_rd_ready;
  logic [7:0]   rxo_rd_addr;
  logic         rxo_rd_rvalid;
  logic [127:0] rxo_rd_data;

  // descriptors
  logic         txd_valid;
  logic         txd_ready;
  logic [3:0]   txd_status;
  logic [7:0]   txd_addr;
  logic [6:0]   txd_ptp_off;
  logic [9:0]   txd_msg_len;
  logic [7:0]   txd_spp;
  logic [31:0]  txd_key_id;
  logic [31:0]  txd_seq;
  logic         txd_phase;
  logic         rxd_valid;
  logic         rxd_ready;
  logic [3:0]   rxd_status;
  logic [7:0]   rxd_addr;
  logic [6:0]   rxd_ptp_off;
  logic [9:0]   rxd_msg_len;
  logic [7:0]   rxd_spp;
  logic [31:0]  rxd_key_id;
  logic [31:0]  rxd_seq;
  logic         rxd_phase;

  // frame information for the formatters
  logic         tx_info_valid;
  logic         tx_info_ready;
  logic [7:0]   tx_info_addr;
  logic [4:0]   tx_info_last;
  logic [3:0]   tx_info_empty;
  logic         tx_info_csum_update;
  logic [6:0]   tx_info_csum_off;
  logic [15:0]  tx_info_csum_old;
  logic [19:0]  tx_info_old_sum;
  logic [9:0]   tx_info_tlv_off;
  logic         rx_info_valid;
  logic         rx_info_ready;
  logic [7:0]   rx_info_addr;
  logic [4:0]   rx_info_last;
  logic [3:0]   rx_info_empty;
  logic         rx_info_csum_update;
  logic [6:0]   rx_info_csum_off;
  logic [15:0]  rx_info_csum_old;
  logic [19:0]  rx_info_old_sum;
  logic [9:0]   rx_info_tlv_off;

  // results
  logic         txr_valid;
  logic         txr_ready;
  logic [3:0]   txr_status;
  logic [15:0]  txr_key_id;
  logic [31:0]  txr_seq;
  logic [127:0] txr_icv;
  logic         rxr_valid;
  logic         rxr_ready;
  logic [3:0]   rxr_status;
  logic [15:0]  rxr_key_id;
  logic [31:0]  rxr_seq;
  logic [127:0] rxr_icv;

  // frame events
  logic [7:0]   tx_free_ptr;
  logic [7:0]   rx_free_ptr;
  logic         tx_dropped;
  logic         rx_dropped;
  logic         tx_parser_idle;
  logic         rx_parser_idle;
  logic         tx_emit_idle;
  logic         rx_emit_idle;
  logic         tx_sent;
  logic [3:0]   tx_sent_status;
  logic         rx_sent;
  logic [3:0]   rx_sent_status;

  // association check
  logic         lk_valid;
  logic         lk_ready;
  logic [7:0]   lk_spp;
  logic         lk_transmit;
  logic         lk_phase;
  logic         lk_rvalid;
  logic [63:0]  lk_assoc;
  logic [31:0]  lk_seq;
  logic         vd_valid;
  logic         vd_ready;
  logic [6:0]   vd_spp;
  logic [31:0]  vd_seq;
  logic         vd_match;
  logic         vd_done;
  logic         vd_accept;
  logic         cf_valid;
  logic         cf_ready;
  logic [1:0]   cf_op;
  logic [6:0]   cf_addr;
  logic [63:0]  cf_assoc;
  logic [63:0]  cf_seq;
  logic         cf_done;
  logic [63:0]  cf_rdata;
  logic         rx_hold;
  logic         rx_drained;

  // midstates
  logic         mid_rd_valid;
  logic         mid_rd_ready;
  logic [5:0]   mid_rd_slot;
  logic [255:0] mid_inner_rdata;
  logic [255:0] mid_outer_rdata;

  // assembler and cores
  logic                         start_valid;
  logic [1:0]                   start_core;
  logic                         start_transmit;
  logic [7:0]                   start_addr;
  logic [6:0]                   start_ptp_off;
  logic [9:0]                   start_hashed_len;
  logic                         resolve_valid;
  logic [1:0]                   resolve_core;
  logic                         resolve_ok;
  logic [15:0]                  resolve_key_id;
  logic [31:0]                  resolve_seq;
  logic [HASH_CORES-1:0]        mid_loaded;
  logic [HASH_CORES-1:0]        icv_hold;
  logic [HASH_CORES-1:0]        core_free;
  logic [HASH_CORES-1:0]        outer_accept;
  logic [HASH_CORES-1:0]        final_valid;
  logic [HASH_CORES-1:0]        icv_write;
  logic [127:0]                 icv_word;
  logic [HASH_CORES-1:0][255:0] mid_inner;
  logic [HASH_CORES-1:0][255:0] mid_outer;
  logic [HASH_CORES-1:0]        block_valid;
  logic [HASH_CORES-1:0]        block_ready;
  logic [HASH_CORES-1:0]        block_first;
  logic [HASH_CORES-1:0]        block_outer;
  logic [HASH_CORES-1:0][255:0] init_state;
  logic [HASH_CORES-1:0][511:0] block_data;
  logic [HASH_CORES-1:0]        digest_valid;
  logic [HASH_CORES-1:0][255:0] digest;
  logic                         hash_idle;

  // memory test
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_expect;
  logic [4:0]   bist_mismatch;

  // input parsers
  pae_parser #(
    .RECEIVE (1'b0)
  ) u_txi_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (txi_valid),
    .in_ready         (txi_ready),
    .in_data          (txi_data),
    .in_sop           (txi_sop),
    .in_eop           (txi_eop),
    .in_empty         (txi_empty),
    .running          (running),
    .phase            (phase),
    .wr_valid         (tx_wr_valid),
    .wr_ready         (tx_wr_ready),
    .wr_addr          (tx_wr_addr),
    .wr_data          (tx_wr_data),
    .desc_valid       (txd_valid),
    .desc_ready       (txd_ready),
    .desc_status      (txd_status),
    .desc_addr        (txd_addr),
    .desc_ptp_off     (txd_ptp_off),
    .desc_msg_len     (txd_msg_len),
    .desc_spp         (txd_spp),
    .desc_key_id      (txd_key_id),
    .desc_seq         (txd_seq),
    .desc_phase       (txd_phase),
    .info_valid       (tx_info_valid),
    .info_ready       (tx_info_ready),
    .info_addr        (tx_info_addr),
    .info_last        (tx_info_last),
    .info_empty       (tx_info_empty),
    .info_csum_update (tx_info_csum_update),
    .info_csum_off    (tx_info_csum_off),
    .info_csum_old    (tx_info_csum_old),
    .info_old_sum     (tx_info_old_sum),
    .info_tlv_off     (tx_info_tlv_off),
    .free_ptr         (tx_free_ptr),
    .frame_dropped    (tx_dropped),
    .held_old_phase   (tx_held_old),
    .idle             (tx_parser_idle)
  );

  pae_parser #(
    .RECEIVE (1'b1)
  ) u_rxi_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (rxi_valid),
    .in_ready         (rxi_ready),
    .in_data          (rxi_data),
    .in_sop           (rxi_sop),
    .in_eop           (rxi_eop),
    .in_empty         (rxi_empty),
    .running          (running),
    .phase            (phase),
    .wr_valid         (rx_wr_valid),
    .wr_ready         (rx_wr_ready),
    .wr_addr          (rx_wr_addr),
    .wr_data          (rx_wr_data),
    .desc_valid       (rxd_valid),
    .desc_ready       (rxd_ready),
    .desc_status      (rxd_status),
    .desc_addr        (rxd_addr),
    .desc_ptp_off     (rxd_ptp_off),
    .desc_msg_len     (rxd_msg_len),
    .desc_spp         (rxd_spp),
    .desc_key_id      (rxd_key_id),
    .desc_seq         (rxd_seq),
    .desc_phase       (rxd_phase),
    .info_valid       (rx_info_valid),
    .info_ready       (rx_info_ready),
    .info_addr        (rx_info_addr),
    .info_last        (rx_info_last),
    .info_empty       (rx_info_empty),
    .info_csum_update (rx_info_csum_update),
    .info_csum_off    (rx_info_csum_off),
    .info_csum_old    (rx_info_csum_old),
    .info_old_sum     (rx_info_old_sum),
    .info_tlv_off     (rx_info_tlv_off),
    .free_ptr         (rx_free_ptr),
    .frame_dropped    (rx_dropped),
    .held_old_phase   (),
    .idle             (rx_parser_idle)
  );

  // message buffer
  pae_msg_buffer u_msg_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_wr_valid   (tx_wr_valid),
    .tx_wr_ready   (tx_wr_ready),
    .tx_wr_addr    (tx_wr_addr),
    .tx_wr_data    (tx_wr_data),
    .rx_wr_valid   (rx_wr_valid),
    .rx_wr_ready   (rx_wr_ready),
    .rx_wr_addr    (rx_wr_addr),
    .rx_wr_data    (rx_wr_data),
    .asm_rd_valid  (asm_rd_valid),
    .asm_rd_ready  (asm_rd_ready),
    .asm_rd_addr   (asm_rd_addr),
    .asm_rd_rvalid (asm_rd_rvalid),
    .asm_rd_data   (asm_rd_data),
    .txo_rd_valid  (txo_rd_valid),
    .txo_rd_ready  (txo_rd_ready),
    .txo_rd_addr   (txo_rd_addr),
    .txo_rd_rvalid (txo_rd_rvalid),
    .txo_rd_data   (txo_rd_data),
    .rxo_rd_valid  (rxo_rd_valid),
    .rxo_rd_ready  (rxo_rd_ready),
    .rxo_rd_addr   (rxo_rd_addr),
    .rxo_rd_rvalid (rxo_rd_rvalid),
    .rxo_rd_data   (rxo_rd_data),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  // dispatch
  pae_dispatch #(
    .HASH_CORES (HASH_CORES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .txd_valid        (txd_valid),
    .txd_ready        (txd_ready),
    .txd_status       (txd_status),
    .txd_addr         (txd_addr),
    .txd_ptp_off      (txd_ptp_off),
    .txd_msg_len      (txd_msg_len),
    .txd_spp          (txd_spp),
    .txd_phase        (txd_phase),
    .rxd_valid        (rxd_valid),
    .rxd_ready        (rxd_ready),
    .rxd_status       (rxd_status),
    .rxd_addr         (rxd_addr),
    .rxd_ptp_off      (rxd_ptp_off),
    .rxd_msg_len      (rxd_msg_len),
    .rxd_spp          (rxd_spp),
    .rxd_key_id       (rxd_key_id),
    .rxd_seq          (rxd_seq),
    .txr_valid        (txr_valid),
    .txr_ready        (txr_ready),
    .txr_status       (txr_status),
    .txr_key_id       (txr_key_id),
    .txr_seq          (txr_seq),
    .txr_icv          (txr_icv),
    .rxr_valid        (rxr_valid),
    .rxr_ready        (rxr_ready),
    .rxr_status       (rxr_status),
    .rxr_key_id       (rxr_key_id),
    .rxr_seq          (rxr_seq),
    .rxr_icv          (rxr_icv),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_spp           (lk_spp),
    .lk_transmit      (lk_transmit),
    .lk_phase         (lk_phase),
    .lk_rvalid        (lk_rvalid),
    .lk_assoc         (lk_assoc),
    .lk_seq           (lk_seq),
    .vd_valid         (vd_valid),
    .vd_ready         (vd_ready),
    .vd_spp           (vd_spp),
    .vd_seq           (vd_seq),
    .vd_match         (vd_match),
    .vd_done          (vd_done),
    .vd_accept        (vd_accept),
    .rx_hold          (rx_hold),
    .rx_drained       (rx_drained),
    .mid_rd_valid     (mid_rd_valid),
    .mid_rd_ready     (mid_rd_ready),
    .mid_rd_slot      (mid_rd_slot),
    .mid_inner_rdata  (mid_inner_rdata),
    .mid_outer_rdata  (mid_outer_rdata),
    .start_valid      (start_valid),
    .start_core       (start_core),
    .start_transmit   (start_transmit),
    .start_addr       (start_addr),
    .start_ptp_off    (start_ptp_off),
    .start_hashed_len (start_hashed_len),
    .resolve_valid    (resolve_valid),
    .resolve_core     (resolve_core),
    .resolve_ok       (resolve_ok),
    .resolve_key_id   (resolve_key_id),
    .resolve_seq      (resolve_seq),
    .mid_loaded       (mid_loaded),
    .icv_hold         (icv_hold),
    .core_free        (core_free),
    .outer_accept     (outer_accept),
    .final_valid      (final_valid),
    .icv_write        (icv_write),
    .icv_word         (icv_word),
    .mid_inner        (mid_inner),
    .mid_outer        (mid_outer),
    .digest           (digest),
    .sts_tx_old       (dispatch_tx_old),
    .idle             (hash_idle)
  );

  // block assembly and hash cores
  pae_assembler #(
    .HASH_CORES (HASH_CORES)
  ) u_assembler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_core       (start_core),
    .start_transmit   (start_transmit),
    .start_addr       (start_addr),
    .start_ptp_off    (start_ptp_off),
    .start_hashed_len (start_hashed_len),
    .resolve_valid    (resolve_valid),
    .resolve_core     (resolve_core),
    .resolve_ok       (resolve_ok),
    .resolve_key_id   (resolve_key_id),
    .resolve_seq      (resolve_seq),
    .mid_loaded       (mid_loaded),
    .icv_hold         (icv_hold),
    .core_free        (core_free),
    .outer_accept     (outer_accept),
    .final_valid      (final_valid),
    .icv_write        (icv_write),
    .icv_word         (icv_word),
    .asm_rd_valid     (asm_rd_valid),
    .asm_rd_ready     (asm_rd_ready),
    .asm_rd_addr      (asm_rd_addr),
    .asm_rd_rvalid    (asm_rd_rvalid),
    .asm_rd_data      (asm_rd_data),
    .mid_inner        (mid_inner),
    .mid_outer        (mid_outer),
    .block_valid      (block_valid),
    .block_ready      (block_ready),
    .block_first      (block_first),
    .block_outer      (block_outer),
    .init_state       (init_state),
    .block_data       (block_data)
  );

  for (genvar core = 0; core < HASH_CORES; core++) begin : g_core
    pae_sha_core u_core (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .block_valid  (block_valid[core]),
      .block_ready  (block_ready[core]),
      .block_first  (block_first[core]),
      .block_outer  (block_outer[core]),
      .init_state   (init_state[core]),
      .block_data   (block_data[core]),
      .digest_valid (digest_valid[core]),
      .digest       (digest[core])
    );
  end

  // association and replay check
  pae_sa_check u_sa_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_spp        (lk_spp),
    .lk_transmit   (lk_transmit),
    .lk_phase      (lk_phase),
    .lk_rvalid     (lk_rvalid),
    .lk_assoc      (lk_assoc),
    .lk_seq        (lk_seq),
    .vd_valid      (vd_valid),
    .vd_ready      (vd_ready),
    .vd_spp        (vd_spp),
    .vd_seq        (vd_seq),
    .vd_match      (vd_match),
    .vd_done       (vd_done),
    .vd_accept     (vd_accept),
    .cf_valid      (cf_valid),
    .cf_ready      (cf_ready),
    .cf_op         (cf_op),
    .cf_addr       (cf_addr),
    .cf_assoc      (cf_assoc),
    .cf_seq        (cf_seq),
    .cf_done       (cf_done),
    .cf_rdata      (cf_rdata),
    .rx_hold       (rx_hold),
    .rx_drained    (rx_drained),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3:2])
  );

  // configuration and status
  pae_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_cmd        (cfg_cmd),
    .cfg_index      (cfg_index),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_switch     (cfg_switch),
    .sts_busy       (sts_busy),
    .sts_rvalid     (sts_rvalid),
    .sts_rdata      (sts_rdata),
    .phase          (phase),
    .running        (running),
    .tx_old         (sts_tx_old),
    .mid_rd_valid   (mid_rd_valid),
    .mid_rd_ready   (mid_rd_ready),
    .mid_rd_slot    (mid_rd_slot),
    .mid_inner      (mid_inner_rdata),
    .mid_outer      (mid_outer_rdata),
    .cf_valid       (cf_valid),
    .cf_ready       (cf_ready),
    .cf_op          (cf_op),
    .cf_addr        (cf_addr),
    .cf_assoc       (cf_assoc),
    .cf_seq         (cf_seq),
    .cf_done        (cf_done),
    .cf_rdata       (cf_rdata),
    .tx_sent        (tx_sent),
    .tx_sent_status (tx_sent_status),
    .rx_sent        (rx_sent),
    .rx_sent_status (rx_sent_status),
    .tx_dropped     (tx_dropped),
    .rx_dropped     (rx_dropped),
    .streams_idle   (tx_parser_idle & rx_parser_idle & tx_emit_idle & rx_emit_idle),
    .hash_idle      (hash_idle),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_expect    (bist_expect),
    .bist_mismatch  (bist_mismatch[1:0])
  );

  // Test mode hands the macros to the BIST port with chip enable low, so scan
  // capture never writes them. BIST covers the macros instead.
  logic mbist_en;
  logic mbist_ce;

  assign bist_en = mbist_en | test_mode;
  assign bist_ce = mbist_ce & ~test_mode;

  pae_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (mbist_en),
    .bist_ce     (mbist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_expect (bist_expect),
    .mismatch    (bist_mismatch)
  );

  // output formatters
  pae_emit #(
    .RECEIVE (1'b0)
  ) u_txo_emit (
    .clk              (clk),
    .rst_n            (rst_n),
    .info_valid       (tx_info_valid),
    .info_ready       (tx_info_ready),
    .info_addr        (tx_info_addr),
    .info_last        (tx_info_last),
    .info_empty       (tx_info_empty),
    .info_csum_update (tx_info_csum_update),
    .info_csum_off    (tx_info_csum_off),
    .info_csum_old    (tx_info_csum_old),
    .info_old_sum     (tx_info_old_sum),
    .info_tlv_off     (tx_info_tlv_off),
    .res_valid        (txr_valid),
    .res_ready        (txr_ready),
    .res_status       (txr_status),
    .res_key_id       (txr_key_id),
    .res_seq          (txr_seq),
    .res_icv          (txr_icv),
    .rd_valid         (txo_rd_valid),
    .rd_ready         (txo_rd_ready),
    .rd_addr          (txo_rd_addr),
    .rd_rvalid        (txo_rd_rvalid),
    .rd_data          (txo_rd_data),
    .out_valid        (txo_valid),
    .out_ready        (txo_ready),
    .out_data         (txo_data),
    .out_sop          (txo_sop),
    .out_eop          (txo_eop),
    .out_empty        (txo_empty),
    .out_status       (txo_status),
    .free_ptr         (tx_free_ptr),
    .frame_sent       (tx_sent),
    .frame_status     (tx_sent_status),
    .idle             (tx_emit_idle)
  );

  pae_emit #(
    .RECEIVE (1'b1)
  ) u_rxo_emit (
    .clk              (clk),
    .rst_n            (rst_n),
    .info_valid       (rx_info_valid),
    .info_ready       (rx_info_ready),
    .info_addr        (rx_info_addr),
    .info_last        (rx_info_last),
    .info_empty       (rx_info_empty),
    .info_csum_update (rx_info_csum_update),
    .info_csum_off    (rx_info_csum_off),
    .info_csum_old    (rx_info_csum_old),
    .info_old_sum     (rx_info_old_sum),
    .info_tlv_off     (rx_info_tlv_off),
    .res_valid        (rxr_valid),
    .res_ready        (rxr_ready),
    .res_status       (rxr_status),
    .res_key_id       (rxr_key_id),
    .res_seq          (rxr_seq),
    .res_icv          (rxr_icv),
    .rd_valid         (rxo_rd_valid),
    .rd_ready         (rxo_rd_ready),
    .rd_addr          (rxo_rd_addr),
    .rd_rvalid        (rxo_rd_rvalid),
    .rd_data          (rxo_rd_data),
    .out_valid        (rxo_valid),
    .out_ready        (rxo_ready),
    .out_data         (rxo_data),
    .out_sop          (rxo_sop),
    .out_eop          (rxo_eop),
    .out_empty        (rxo_empty),
    .out_status       (rxo_verdict),
    .free_ptr         (rx_free_ptr),
    .frame_sent       (rx_sent),
    .frame_status     (rx_sent_status),
    .idle             (rx_emit_idle)
  );

endmodule

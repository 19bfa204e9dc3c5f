module pae_sa_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic [7:0]  lk_spp,
  input  logic        lk_transmit,
  input  logic        lk_phase,
  output logic        lk_rvalid,
  output logic [63:0] lk_assoc,
  output logic [31:0] lk_seq,

  input  logic        vd_valid,
  output logic        vd_ready,
  input  logic [6:0]  vd_spp,
  input  logic [31:0] vd_seq,
  input  logic        vd_match,
  output logic        vd_done,
  output logic        vd_accept,

  input  logic        cf_valid,
  output logic        cf_ready,
  input  logic [1:0]  cf_op,
  input  logic [6:0]  cf_addr,
  input  logic [63:0] cf_assoc,
  input  logic [63:0] cf_seq,
  output logic        cf_done,
  output logic [63:0] cf_rdata,

  output logic        rx_hold,
  input  logic        rx_drained,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  localparam logic [1:0] CF_SA_WRITE = 2'd0;
  localparam logic [1:0] CF_SA_RESET = 2'd1;
  localparam logic [1:0] CF_READ_SA = 2'd2;
  localparam logic [1:0] CF_READ_SEQ = 2'd3;

  localparam logic [2:0] OP_LOOKUP_RX = 3'd1;
  localparam logic [2:0] OP_LOOKUP_TX = 3'd2;
  localparam logic [2:0] OP_VERDICT = 3'd3;
  localparam logic [2:0] OP_READ_SA = 3'd4;
  localparam logic [2:0] OP_READ_SEQ = 3'd5;

  logic        sa_ce;
  logic        seq_ce;
  logic        sa_we;
  logic        seq_we;
  logic [6:0]  ram_addr;
  logic [63:0] seq_wdata;
  logic [63:0] sa_rdata;
  logic [63:0] seq_rdata;

  logic [2:0]  read_op;
  logic [6:0]  read_addr;
  logic [31:0] read_number;
  logic        read_phase;
  logic        read_spp_high;

  logic [2:0]  check_op;
  logic [6:0]  check_addr;
  logic [31:0] check_number;
  logic        check_increment;
  logic [63:0] assoc_q;
  logic [63:0] seq_q;
  logic [31:0] ahead;
  logic [31:0] behind;
  logic [63:0] verdict_word;

  logic        check_writes;
  logic        free;
  logic        cf_write;
  logic        grant_verdict;
  logic        grant_config;
  logic        grant_lookup;

  // arbiter
  // a new operation starts only when no read-modify-write is between its read and its
  // write-back, which holds both tables for it.
  assign check_writes = (check_op == OP_LOOKUP_TX) | (check_op == OP_VERDICT);
  assign free = (read_op == 3'd0) & ~check_writes;
  assign cf_write = (cf_op == CF_SA_WRITE) | (cf_op == CF_SA_RESET);

  assign rx_hold = cf_valid & (cf_op == CF_SA_RESET);

  assign grant_verdict = free & vd_valid;
  assign grant_config = free & ~vd_valid & cf_valid & ((cf_op != CF_SA_RESET) | rx_drained);
  assign grant_lookup = free & ~vd_valid & ~cf_valid & lk_valid;

  assign vd_ready = grant_verdict;
  assign cf_ready = grant_config;
  assign lk_ready = grant_lookup;

  // table access
  always_comb begin
    sa_ce = 1'b0;
    seq_ce = 1'b0;
    sa_we = 1'b0;
    seq_we = 1'b0;
    ram_addr = check_addr;
    seq_wdata = verdict_word;

    if (grant_verdict) begin
      seq_ce = 1'b1;
      ram_addr = vd_spp;
    end else if (grant_config) begin
      sa_ce = (cf_op != CF_READ_SEQ);
      seq_ce = (cf_op == CF_SA_RESET) | (cf_op == CF_READ_SEQ);
      sa_we = cf_write;
      seq_we = (cf_op == CF_SA_RESET);
      ram_addr = cf_addr;
      seq_wdata = cf_seq;
    end else if (grant_lookup) begin
      sa_ce = 1'b1;
      seq_ce = lk_transmit;
      ram_addr = lk_spp[6:0];
    end else if (check_op == OP_LOOKUP_TX) begin
      seq_ce = check_increment;
      seq_we = 1'b1;
      seq_wdata = {seq_q[63:32], seq_q[31:0] + 32'd1};
    end else if (check_op == OP_VERDICT) begin
      seq_ce = vd_accept & vd_match;
      seq_we = 1'b1;
    end
  end

  pae_sram_128x64 u_sa_table (
    .clk           (clk),
    .ce            (sa_ce),
    .we            (sa_we),
    .addr          (ram_addr),
    .wdata         (cf_assoc),
    .rdata         (sa_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  pae_sram_128x64 u_replay (
    .clk           (clk),
    .ce            (seq_ce),
    .we            (seq_we),
    .addr          (ram_addr),
    .wdata         (seq_wdata),
    .rdata         (seq_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // operation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= 3'd0;
      check_op <= 3'd0;
    end else begin
      if (grant_verdict) begin
        read_op <= OP_VERDICT;
      end else if (grant_config && cf_op == CF_READ_SA) begin
        read_op <= OP_READ_SA;
      end else if (grant_config && cf_op == CF_READ_SEQ) begin
        read_op <= OP_READ_SEQ;
      end else if (grant_lookup) begin
        read_op <= lk_transmit ? OP_LOOKUP_TX : OP_LOOKUP_RX;
      end else begin
        read_op <= 3'd0;
      end
      check_op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= grant_verdict ? vd_spp : lk_spp[6:0];
    read_number <= vd_seq;
    read_phase <= lk_phase;
    read_spp_high <= lk_spp[7];

    check_addr <= read_addr;
    check_number <= read_number;
    assoc_q <= sa_rdata;
    seq_q <= seq_rdata;
    ahead <= read_number - seq_rdata[31:0];
    behind <= seq_rdata[31:0] - read_number;
    check_increment <= ~read_spp_high & sa_rdata[63] & sa_rdata[62]
                       & (read_phase ? sa_rdata[47] : sa_rdata[23]);
  end

  // lookup result
  assign lk_rvalid = (check_op == OP_LOOKUP_RX) | (check_op == OP_LOOKUP_TX);
  assign lk_assoc = assoc_q;
  assign lk_seq = seq_q[31:0];

  // replay window
  logic        started;
  logic [31:0] highest;
  logic [30:0] window;
  logic        newer;
  logic        in_window;
  logic        seen;
  logic [30:0] shifted;
  logic [30:0] marked;

  assign started = seq_q[63];
  assign highest = seq_q[31:0];
  assign window = seq_q[62:32];
  assign newer = (ahead != 32'd0) & ~ahead[31];
  assign in_window = (behind <= 32'd31) & (behind != 32'd0);
  assign seen = window[behind[4:0] - 5'd1];

  always_comb begin
    shifted = '0;
    if (ahead <= 32'd31) begin
      shifted = (window << ahead[4:0]) | (31'd1 << (ahead[4:0] - 5'd1));
    end
    marked = window | (31'd1 << (behind[4:0] - 5'd1));
  end

  always_comb begin
    vd_accept = 1'b0;
    verdict_word = seq_q;
    if (!started) begin
      vd_accept = 1'b1;
      verdict_word = {1'b1, 31'd0, check_number};
    end else if (newer) begin
      vd_accept = 1'b1;
      verdict_word = {1'b1, shifted, check_number};
    end else if (in_window && !seen) begin
      vd_accept = 1'b1;
      verdict_word = {1'b1, marked, highest};
    end
  end

  assign vd_done = (check_op == OP_VERDICT);

  // configuration result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_done <= 1'b0;
    end else begin
      cf_done <= (grant_config & cf_write) | (check_op == OP_READ_SA) | (check_op == OP_READ_SEQ);
    end
  end

  always_ff @(posedge clk) begin
    if (check_op == OP_READ_SEQ) begin
      cf_rdata <= seq_q;
    end else if (check_op == OP_READ_SA) begin
      cf_rdata <= assoc_q;
    end
  end

endmodule

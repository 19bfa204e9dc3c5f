module pae_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_cmd,
  input  logic [2:0]   cfg_index,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_switch,
  output logic         sts_busy,
  output logic         sts_rvalid,
  output logic [63:0]  sts_rdata,

  output logic         phase,
  output logic         running,
  input  logic         tx_old,

  input  logic         mid_rd_valid,
  output logic         mid_rd_ready,
  input  logic [5:0]   mid_rd_slot,
  output logic [255:0] mid_inner,
  output logic [255:0] mid_outer,

  output logic         cf_valid,
  input  logic         cf_ready,
  output logic [1:0]   cf_op,
  output logic [6:0]   cf_addr,
  output logic [63:0]  cf_assoc,
  output logic [63:0]  cf_seq,
  input  logic         cf_done,
  input  logic [63:0]  cf_rdata,

  input  logic         tx_sent,
  input  logic [3:0]   tx_sent_status,
  input  logic         rx_sent,
  input  logic [3:0]   rx_sent_status,
  input  logic         tx_dropped,
  input  logic         rx_dropped,
  input  logic         streams_idle,
  input  logic         hash_idle,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [4:0]   bist_fail,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch
);

  localparam logic [3:0] CMD_KEY_WRITE = 4'd1;
  localparam logic [3:0] CMD_SA_WRITE = 4'd2;
  localparam logic [3:0] CMD_SA_RESET = 4'd3;
  localparam logic [3:0] CMD_READ_SA = 4'd4;
  localparam logic [3:0] CMD_READ_SEQ = 4'd5;
  localparam logic [3:0] CMD_READ_STAT = 4'd6;
  localparam logic [3:0] CMD_START = 4'd7;
  localparam logic [3:0] CMD_STOP = 4'd8;
  localparam logic [3:0] CMD_BIST = 4'd9;

  localparam logic [3:0] PASS = 4'd0;
  localparam logic [3:0] MALFORMED = 4'd2;
  localparam logic [3:0] UNKNOWN_KEY = 4'd7;
  localparam logic [3:0] ICV_FAIL = 4'd8;
  localparam logic [3:0] REPLAY = 4'd9;

  function automatic logic [2:0] last_index(input logic [3:0] cmd);
    case (cmd)
      CMD_KEY_WRITE: last_index = 3'd7;
      CMD_SA_RESET: last_index = 3'd1;
      default: last_index = 3'd0;
    endcase
  endfunction

  // pin registers
  logic         beat_valid;
  logic [3:0]   beat_cmd;
  logic [2:0]   beat_index;
  logic [7:0]   beat_addr;
  logic [63:0]  beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_cmd <= cfg_cmd;
    beat_index <= cfg_index;
    beat_addr <= cfg_addr;
    beat_data <= cfg_data;
  end

  // beat sequence
  // a command runs only when its beats came in order from index 0, so a broken sequence
  // ends with no effect.
  logic         open;
  logic [3:0]   open_cmd;
  logic [2:0]   next_index;
  logic         in_order;
  logic         command;

  assign in_order = beat_valid & ((beat_index == 3'd0)
                    | (open & (beat_cmd == open_cmd) & (beat_index == next_index)));
  assign command = in_order & (beat_index == last_index(beat_cmd));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_cmd <= 4'd0;
      next_index <= 3'd0;
    end else if (beat_valid) begin
      open <= in_order & ~command;
      open_cmd <= beat_cmd;
      next_index <= beat_index + 3'd1;
    end
  end

  // data staging
  // beats shift in, so after a KEY_WRITE the inner midstate is in the upper half and after an
  // SA_RESET the association word is above the sequence word.
  logic         stage_clk;
  logic [511:0] stage;

  pae_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (beat_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= {stage[447:0], beat_data};
  end

  // command state
  logic         key_pending;
  logic [5:0]   key_slot;
  logic         cf_wait;
  logic         bist_wait;
  logic         bist_done_flag;
  logic         bist_refused;
  logic [4:0]   bist_result;
  logic         admit_bist;

  assign admit_bist = ~running & streams_idle & hash_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
      key_pending <= 1'b0;
      cf_valid <= 1'b0;
      cf_wait <= 1'b0;
      bist_start <= 1'b0;
      bist_wait <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_refused <= 1'b0;
      bist_result <= 5'd0;
      running <= 1'b0;
      phase <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      if (cfg_valid && cfg_index == last_index(cfg_cmd)) begin
        sts_busy <= 1'b1;
      end else if (!command && !key_pending && !cf_wait && !bist_start && !bist_wait) begin
        sts_busy <= 1'b0;
      end

      if (key_pending) begin
        key_pending <= 1'b0;
      end

      if (cf_ready) begin
        cf_valid <= 1'b0;
      end
      if (cf_done) begin
        cf_wait <= 1'b0;
      end

      if (bist_wait && bist_done) begin
        bist_wait <= 1'b0;
        bist_done_flag <= 1'b1;
        bist_result <= bist_fail;
      end

      if (command) begin
        case (beat_cmd)
          CMD_KEY_WRITE: begin
            key_pending <= 1'b1;
          end
          CMD_SA_WRITE, CMD_SA_RESET, CMD_READ_SA, CMD_READ_SEQ: begin
            cf_valid <= 1'b1;
            cf_wait <= 1'b1;
          end
          CMD_START: begin
            running <= 1'b1;
          end
          CMD_STOP: begin
            running <= 1'b0;
          end
          CMD_BIST: begin
            bist_done_flag <= 1'b0;
            bist_result <= 5'd0;
            bist_refused <= ~admit_bist;
            bist_start <= admit_bist;
          end
          default: begin
          end
        endcase
      end

      if (bist_start) begin
        bist_wait <= 1'b1;
      end

      // START takes the phase from its data and wins over a switch pulse in the same cycle.
      if (command && beat_cmd == CMD_START) begin
        phase <= beat_data[0];
      end else if (cfg_switch) begin
        phase <= ~phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      key_slot <= beat_addr[5:0];
      cf_addr <= beat_addr[6:0];
      case (beat_cmd)
        CMD_SA_WRITE: cf_op <= 2'd0;
        CMD_SA_RESET: cf_op <= 2'd1;
        CMD_READ_SA: cf_op <= 2'd2;
        default: cf_op <= 2'd3;
      endcase
    end
  end

  assign cf_assoc = (cf_op == 2'd1) ? stage[127:64] : stage[63:0];
  assign cf_seq = stage[63:0];

  // midstate memories
  logic         mid_ce;
  logic [5:0]   mid_addr;

  assign mid_rd_ready = ~key_pending;
  assign mid_ce = key_pending | mid_rd_valid;
  assign mid_addr = key_pending ? key_slot : mid_rd_slot;

  pae_sram_64x256 u_mid_inner (
    .clk           (clk),
    .ce            (mid_ce),
    .we            (key_pending),
    .addr          (mid_addr),
    .wdata         (stage[511:256]),
    .rdata         (mid_inner),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  pae_sram_64x256 u_mid_outer (
    .clk           (clk),
    .ce            (mid_ce),
    .we            (key_pending),
    .addr          (mid_addr),
    .wdata         (stage[255:0]),
    .rdata         (mid_outer),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // frame events
  logic         tx_event;
  logic         rx_event;
  logic [3:0]   tx_status;
  logic [3:0]   rx_status;
  logic         tx_drop_event;
  logic         rx_drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_event <= 1'b0;
      rx_event <= 1'b0;
      tx_drop_event <= 1'b0;
      rx_drop_event <= 1'b0;
    end else begin
      tx_event <= tx_sent;
      rx_event <= rx_sent;
      tx_drop_event <= tx_dropped;
      rx_drop_event <= rx_dropped;
    end
  end

  always_ff @(posedge clk) begin
    tx_status <= tx_sent_status;
    rx_status <= rx_sent_status;
  end

  // counters
  logic [31:0]  tx_frames;
  logic [31:0]  tx_tagged;
  logic [31:0]  rx_frames;
  logic [31:0]  rx_passed;
  logic [31:0]  rx_icv_fail;
  logic [31:0]  rx_replay;
  logic [31:0]  frames_dropped;
  logic [31:0]  errors;
  logic         tx_error;
  logic         rx_error;

  assign tx_error = tx_event & (tx_status >= MALFORMED) & (tx_status <= UNKNOWN_KEY);
  assign rx_error = rx_event & (rx_status >= MALFORMED) & (rx_status <= UNKNOWN_KEY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frames <= '0;
      tx_tagged <= '0;
      rx_frames <= '0;
      rx_passed <= '0;
      rx_icv_fail <= '0;
      rx_replay <= '0;
      frames_dropped <= '0;
      errors <= '0;
    end else begin
      if (tx_event) begin
        tx_frames <= tx_frames + 32'd1;
      end
      if (tx_event && tx_status == PASS) begin
        tx_tagged <= tx_tagged + 32'd1;
      end
      if (rx_event) begin
        rx_frames <= rx_frames + 32'd1;
      end
      if (rx_event && rx_status == PASS) begin
        rx_passed <= rx_passed + 32'd1;
      end
      if (rx_event && rx_status == ICV_FAIL) begin
        rx_icv_fail <= rx_icv_fail + 32'd1;
      end
      if (rx_event && rx_status == REPLAY) begin
        rx_replay <= rx_replay + 32'd1;
      end
      if (tx_drop_event || rx_drop_event) begin
        frames_dropped <= frames_dropped + {30'd0, tx_drop_event & rx_drop_event, tx_drop_event ^ rx_drop_event};
      end
      if (tx_error || rx_error) begin
        errors <= errors + {30'd0, tx_error & rx_error, tx_error ^ rx_error};
      end
    end
  end

  // read data
  logic [31:0]  status_word;

  always_comb begin
    case (beat_addr[3:0])
      4'd0: status_word = tx_frames;
      4'd1: status_word = tx_tagged;
      4'd2: status_word = rx_frames;
      4'd3: status_word = rx_passed;
      4'd4: status_word = rx_icv_fail;
      4'd5: status_word = rx_replay;
      4'd6: status_word = frames_dropped;
      4'd7: status_word = errors;
      4'd8: status_word = {25'd0, bist_result, bist_refused, bist_done_flag};
      4'd9: status_word = {29'd0, tx_old, phase, running};
      default: status_word = 32'd0;
    endcase
  end

  logic        read_valid;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (command && beat_cmd == CMD_READ_STAT) begin
      read_valid <= 1'b1;
      read_data <= {32'd0, status_word};
    end else if (cf_done && (cf_op == 2'd2 || cf_op == 2'd3)) begin
      read_valid <= 1'b1;
      read_data <= cf_rdata;
    end else begin
      read_valid <= 1'b0;
      read_data <= '0;
    end
  end

  // a read result falls with the reset input, and the data with it, since the top ORs the
  // partitions' data
  assign sts_rvalid = read_valid & rst_n;
  assign sts_rdata = read_data & {64{rst_n}};

endmodule

module pae_distribute (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_start,
  input  logic [3:0]   cmd_op,
  input  logic [7:0]   cmd_ports,
  input  logic [7:0]   cmd_addr,
  input  logic [63:0]  cmd_data0,
  input  logic [63:0]  cmd_data1,
  input  logic [511:0] cmd_key,
  output logic         cmd_idle,
  output logic         cmd_done,
  output logic [63:0]  read_data,

  output logic         arm,
  output logic         disarm,
  input  logic         switch_pulse,
  input  logic         armed,

  output logic         port_rst_n,
  output logic [7:0]   cfg_valid,
  output logic [3:0]   cfg_cmd,
  output logic [2:0]   cfg_index,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_data,
  output logic         cfg_switch,
  input  logic [7:0]   sts_busy,
  input  logic [7:0]   sts_rvalid,
  input  logic [511:0] sts_rdata,
  input  logic [7:0]   sts_tx_old,

  output logic         key_phase,
  output logic         running,
  output logic         tx_old_phase,
  output logic         status_armed
);

  localparam logic [3:0] OP_KEY_WRITE = 4'd1;
  localparam logic [3:0] OP_SA_WRITE = 4'd2;
  localparam logic [3:0] OP_SA_RESET = 4'd3;
  localparam logic [3:0] OP_READ_SA = 4'd4;
  localparam logic [3:0] OP_READ_SEQ = 4'd5;
  localparam logic [3:0] OP_READ_STAT = 4'd6;
  localparam logic [3:0] OP_START = 4'd7;
  localparam logic [3:0] OP_STOP = 4'd8;
  localparam logic [3:0] OP_BIST = 4'd9;
  localparam logic [3:0] OP_ARM = 4'd10;
  localparam logic [3:0] OP_DISARM = 4'd11;

  // A partition's busy for the last beat arrives here four cycles after that beat leaves the
  // beat register, through the spine register, the partition and two OR tree levels.
  localparam logic [1:0] ROUND_TRIP_LAST = 2'd3;

  // Edges after the partitions' phase is written. Status bits that change six or more core
  // cycles apart cross in that order, because the wire (one core period by the SDC), a late first
  // stage (one fabric_clk period) and a second stage take 5.88 ns, less than 7.06 ns. The OR tree
  // shows the latest old-phase first beat three edges after the write.
  localparam logic [3:0] PHASE_SHOWN = 4'd6;
  localparam logic [3:0] OLD_HOLD = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    DERIVE,
    SEND,
    SETTLE,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] index;
  logic [1:0] settle_count;

  // command decode
  logic       is_read;
  logic       is_broadcast;
  logic       sends_beats;
  logic [2:0] last_index;
  logic [7:0] lowest_port;
  logic [7:0] port_mask;

  assign is_read = (cmd_op == OP_READ_SA) | (cmd_op == OP_READ_SEQ) | (cmd_op == OP_READ_STAT);
  assign is_broadcast = (cmd_op == OP_START) | (cmd_op == OP_STOP);
  assign sends_beats = (cmd_op >= OP_SA_WRITE) & (cmd_op <= OP_BIST) & ~(is_read & (cmd_ports == 8'd0));
  assign lowest_port = cmd_ports & (~cmd_ports + 8'd1);

  always_comb begin
    if (is_broadcast) begin
      port_mask = 8'hff;
    end else if (is_read) begin
      port_mask = lowest_port;
    end else begin
      port_mask = cmd_ports;
    end
  end

  always_comb begin
    if (cmd_op == OP_KEY_WRITE) begin
      last_index = 3'd7;
    end else if (cmd_op == OP_SA_RESET) begin
      last_index = 3'd1;
    end else begin
      last_index = 3'd0;
    end
  end

  // key derivation
  logic         key_start;
  logic         key_busy;
  logic         key_done;
  logic [255:0] inner_mid;
  logic [255:0] outer_mid;

  assign key_start = (state == DERIVE) & ~key_busy;

  pae_keygen u_keygen (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (key_start),
    .key       (cmd_key),
    .busy      (key_busy),
    .done      (key_done),
    .inner_mid (inner_mid),
    .outer_mid (outer_mid)
  );

  // beat data
  logic [63:0] beat_word;

  always_comb begin
    if (cmd_op == OP_KEY_WRITE) begin
      if (index[2]) begin
        beat_word = outer_mid[255 - 64 * index[1:0] -: 64];
      end else begin
        beat_word = inner_mid[255 - 64 * index[1:0] -: 64];
      end
    end else if ((cmd_op == OP_SA_RESET) & index[0]) begin
      beat_word = cmd_data1;
    end else begin
      beat_word = cmd_data0;
    end
  end

  // status return
  logic        status_busy;
  logic [3:0]  phase_age;
  logic        status_rvalid;
  logic [63:0] status_rdata;

  // command engine
  assign cmd_idle = (state == IDLE);
  assign arm = (state == IDLE) & cmd_start & (cmd_op == OP_ARM);
  assign disarm = (state == IDLE) & cmd_start & (cmd_op == OP_DISARM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= 3'd0;
      settle_count <= 2'd0;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (state)
        IDLE: begin
          index <= 3'd0;
          if (cmd_start) begin
            if (cmd_op == OP_KEY_WRITE) begin
              state <= DERIVE;
            end else if (sends_beats) begin
              state <= SEND;
            end else begin
              cmd_done <= 1'b1;
            end
          end
        end
        DERIVE: begin
          if (key_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          index <= index + 3'd1;
          settle_count <= 2'd0;
          if (index == last_index) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == ROUND_TRIP_LAST) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!status_busy && phase_age >= PHASE_SHOWN) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A read with no port selected returns zero.
  always_ff @(posedge clk) begin
    if ((state == IDLE) & cmd_start & is_read & (cmd_ports == 8'd0)) begin
      read_data <= 64'd0;
    end else if ((state != IDLE) & is_read & status_rvalid) begin
      read_data <= status_rdata;
    end
  end

  // beat register
  logic [7:0]  beat_valid;
  logic [3:0]  beat_cmd;
  logic [2:0]  beat_index;
  logic [7:0]  beat_addr;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'd0;
    end else if (state == SEND) begin
      beat_valid <= port_mask;
    end else begin
      beat_valid <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      beat_cmd <= cmd_op;
      beat_index <= index;
      beat_addr <= cmd_addr;
      beat_data <= beat_word;
    end
  end

  // Spine register at the centre of the block. The switch pulse and the partitions' reset pass
  // it with the beats, so every partition sees all three at the same depth.
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 8'd0;
      cfg_switch <= 1'b0;
    end else begin
      cfg_valid <= beat_valid;
      cfg_switch <= switch_pulse;
    end
  end

  always_ff @(posedge clk) begin
    cfg_cmd <= beat_cmd;
    cfg_index <= beat_index;
    cfg_addr <= beat_addr;
    cfg_data <= beat_data;
  end

  // key phase and running
  // The partitions register a beat and act on it one edge later, so START is applied from a
  // registered copy of the beat, at the same edge as their phase and run flip-flops.
  logic start_seen;
  logic stop_seen;
  logic start_beat;
  logic stop_beat;
  logic start_phase;
  logic phase_load;
  logic port_phase;

  assign start_seen = (|cfg_valid) & (cfg_cmd == OP_START);
  assign stop_seen = (|cfg_valid) & (cfg_cmd == OP_STOP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_beat <= 1'b0;
      stop_beat <= 1'b0;
    end else begin
      start_beat <= start_seen;
      stop_beat <= stop_seen;
    end
  end

  always_ff @(posedge clk) begin
    start_phase <= cfg_data[0];
  end

  assign phase_load = start_beat | cfg_switch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_phase <= 1'b0;
      running <= 1'b0;
    end else begin
      if (start_beat) begin
        port_phase <= start_phase;
      end else if (cfg_switch) begin
        port_phase <= ~port_phase;
      end
      if (start_beat) begin
        running <= 1'b1;
      end else if (stop_beat) begin
        running <= 1'b0;
      end
    end
  end

  // status copies
  // tx_old_phase is forced from the edge before the partitions' phase is written until OLD_HOLD,
  // and key_phase follows at PHASE_SHOWN, so a read never pairs the new phase with a clear bit
  // too early. A fired switch reads as armed until key_phase follows.
  logic       switch_flight;
  logic       old_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_age <= OLD_HOLD;
    end else if (phase_load) begin
      phase_age <= 4'd1;
    end else if (phase_age != OLD_HOLD) begin
      phase_age <= phase_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_phase <= 1'b0;
      switch_flight <= 1'b0;
      status_armed <= 1'b0;
    end else begin
      if (phase_age >= PHASE_SHOWN) begin
        key_phase <= port_phase;
      end
      if (cfg_switch) begin
        switch_flight <= 1'b1;
      end else if (phase_age >= PHASE_SHOWN) begin
        switch_flight <= 1'b0;
      end
      status_armed <= armed | switch_pulse | cfg_switch | switch_flight;
    end
  end

  assign old_forced = switch_pulse | start_seen | phase_load | (phase_age != OLD_HOLD);

  // OR tree, first level at the quarter points of the spine
  logic        west_busy;
  logic        west_rvalid;
  logic        west_tx_old;
  logic [63:0] west_rdata;
  logic        east_busy;
  logic        east_rvalid;
  logic        east_tx_old;
  logic [63:0] east_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_busy <= 1'b0;
      west_rvalid <= 1'b0;
      west_tx_old <= 1'b0;
      east_busy <= 1'b0;
      east_rvalid <= 1'b0;
      east_tx_old <= 1'b0;
    end else begin
      west_busy <= sts_busy[0] | sts_busy[1] | sts_busy[4] | sts_busy[5];
      west_rvalid <= sts_rvalid[0] | sts_rvalid[1] | sts_rvalid[4] | sts_rvalid[5];
      west_tx_old <= sts_tx_old[0] | sts_tx_old[1] | sts_tx_old[4] | sts_tx_old[5];
      east_busy <= sts_busy[2] | sts_busy[3] | sts_busy[6] | sts_busy[7];
      east_rvalid <= sts_rvalid[2] | sts_rvalid[3] | sts_rvalid[6] | sts_rvalid[7];
      east_tx_old <= sts_tx_old[2] | sts_tx_old[3] | sts_tx_old[6] | sts_tx_old[7];
    end
  end

  always_ff @(posedge clk) begin
    west_rdata <= sts_rdata[0 +: 64] | sts_rdata[64 +: 64] | sts_rdata[256 +: 64] | sts_rdata[320 +: 64];
    east_rdata <= sts_rdata[128 +: 64] | sts_rdata[192 +: 64] | sts_rdata[384 +: 64] | sts_rdata[448 +: 64];
  end

  // second level, at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_rvalid <= 1'b0;
      tx_old_phase <= 1'b0;
    end else begin
      status_busy <= west_busy | east_busy;
      status_rvalid <= west_rvalid | east_rvalid;
      tx_old_phase <= west_tx_old | east_tx_old | old_forced;
    end
  end

  always_ff @(posedge clk) begin
    status_rdata <= west_rdata | east_rdata;
  end

endmodule

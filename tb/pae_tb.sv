`timescale 1ns / 1ps

module pae_tb;
  import pae_tb_pkg::*;

  localparam int PORTS = 8;
  localparam int STREAMS = 16;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Partitions see the core reset through two synchronizer stages and the
  // spine register, and their stream pins are registered, so transfers may
  // still end a few cycles after core_rst_n falls.
  localparam int RESET_ALLOWANCE = 6;

  // uncontended dispatch must follow the last beat within the latency budget
  localparam int DISPATCH_LIMIT = 40;

  // run control
  string test_name;
  int seed;
  int errors;
  bit finished;
  real core_period;
  real fabric_period;
  real fabric_offset;
  int fabric_drift_ps;
  real fabric_step;
  longint cycle;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // streams, index 2 * port for transmit and 2 * port + 1 for receive
  logic in_valid [STREAMS];
  logic in_ready [STREAMS];
  logic [127:0] in_data [STREAMS];
  logic in_sop [STREAMS];
  logic in_eop [STREAMS];
  logic [3:0] in_empty [STREAMS];
  logic out_valid [STREAMS];
  logic out_ready [STREAMS];
  logic [127:0] out_data [STREAMS];
  logic out_sop [STREAMS];
  logic out_eop [STREAMS];
  logic [3:0] out_empty [STREAMS];
  logic [3:0] out_status [STREAMS];

  // PTP time, AHB-Lite, scan
  logic [47:0] ptp_time_sec;
  logic [29:0] ptp_time_nsec;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  wire ahb_hready = ahb_hreadyout;
  logic test_mode;
  logic [66:0] scan_out;

`define PAE_PORT(N) \
    .p``N``_txi_valid (in_valid[2 * N]), \
    .p``N``_txi_ready (in_ready[2 * N]), \
    .p``N``_txi_data (in_data[2 * N]), \
    .p``N``_txi_sop (in_sop[2 * N]), \
    .p``N``_txi_eop (in_eop[2 * N]), \
    .p``N``_txi_empty (in_empty[2 * N]), \
    .p``N``_txo_valid (out_valid[2 * N]), \
    .p``N``_txo_ready (out_ready[2 * N]), \
    .p``N``_txo_data (out_data[2 * N]), \
    .p``N``_txo_sop (out_sop[2 * N]), \
    .p``N``_txo_eop (out_eop[2 * N]), \
    .p``N``_txo_empty (out_empty[2 * N]), \
    .p``N``_txo_status (out_status[2 * N]), \
    .p``N``_rxi_valid (in_valid[2 * N + 1]), \
    .p``N``_rxi_ready (in_ready[2 * N + 1]), \
    .p``N``_rxi_data (in_data[2 * N + 1]), \
    .p``N``_rxi_sop (in_sop[2 * N + 1]), \
    .p``N``_rxi_eop (in_eop[2 * N + 1]), \
    .p``N``_rxi_empty (in_empty[2 * N + 1]), \
    .p``N``_rxo_valid (out_valid[2 * N + 1]), \
    .p``N``_rxo_ready (out_ready[2 * N + 1]), \
    .p``N``_rxo_data (out_data[2 * N + 1]), \
    .p``N``_rxo_sop (out_sop[2 * N + 1]), \
    .p``N``_rxo_eop (out_eop[2 * N + 1]), \
    .p``N``_rxo_empty (out_empty[2 * N + 1]), \
    .p``N``_rxo_verdict (out_status[2 * N + 1]),

  pae_top dut (
    .core_clk (core_clk),
    .fabric_clk (fabric_clk),
    .core_rst_n (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en (1'b0),
    .test_mode (test_mode),
    .scan_in (67'd0),
    .scan_out (scan_out),
    `PAE_PORT(0)
    `PAE_PORT(1)
    `PAE_PORT(2)
    `PAE_PORT(3)
    `PAE_PORT(4)
    `PAE_PORT(5)
    `PAE_PORT(6)
    `PAE_PORT(7)
    .ptp_time_sec (ptp_time_sec),
    .ptp_time_nsec (ptp_time_nsec),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata)
  );

`undef PAE_PORT

  // reporting
  function automatic string stream_name(int s, bit output_side);
    /* verilator no_inline_task */
    string direction;
    if (s % 2 == 0) direction = output_side ? "txo" : "txi";
    else direction = output_side ? "rxo" : "rxi";
    return $sformatf("p%0d_%s", s / 2, direction);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("BENCH ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors == 60) $display("BENCH ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("bench cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic string hex_bytes(bytes_t b, int from, int count);
    /* verilator no_inline_task */
    string text;
    text = "";
    for (int i = from; i < from + count && i < b.size(); i++) text = {text, $sformatf("%02x", b[i])};
    return text;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    cycle = 0;
    errors = 0;
    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("fabric_ns=%f", fabric_period)) fabric_period = 2.352;
    fabric_offset = fabric_period * ((0.6180339887 * (seed + 1)) - $floor(0.6180339887 * (seed + 1)));
    fabric_drift_ps = 1;
    fabric_step = 0.0;
    void'($urandom(seed));
    note($sformatf("test %s seed %0d core %0.3f ns fabric %0.3f ns offset %0.3f ns", test_name, seed, core_period,
                   fabric_period, fabric_offset));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        real stretch;
        #(fabric_offset);
        // The fabric clock runs 1 ps a cycle slow, so that its phase against
        // core_clk sweeps through every value within a run. A run can also move
        // the phase at once, by fabric_step added to the next low phase.
        forever begin
          stretch = fabric_step;
          fabric_step = 0.0;
          #(fabric_period / 2.0 + stretch) fabric_clk = 1'b1;
          #(fabric_period / 2.0 + fabric_drift_ps * 0.001) fabric_clk = 1'b0;
        end
      end
    join_none
  end

  // watchdog
  longint watchdog_ns;
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 400000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  // model state
  bit model_phase;
  bit model_armed;
  logic [77:0] model_switch_time;
  longint switch_effective;
  longint switch_origin [$];
  logic [511:0] key_value [PORTS][64][$];
  longint key_issue [PORTS][64][$];
  longint key_done [PORTS][64][$];
  int key_last_used [STREAMS][64];
  logic [63:0] sa_value [PORTS][128][$];
  longint sa_issue [PORTS][128][$];
  longint sa_done [PORTS][128][$];
  int sa_last_used [STREAMS][128];
  logic [63:0] seq_state [PORTS][128];
  bit seq_known [PORTS][128];
  logic [63:0] seq_pending_value [PORTS][128][$];
  longint seq_pending_issue [PORTS][128][$];
  int counter [PORTS][8];
  bit skip_drop_count [PORTS];
  candidate candidates [$];
  int frame_serial;
  int stream_count = STREAMS;
  int port_count = PORTS;

  // streams: input drivers
  frame_item send_queue [STREAMS][$];
  frame_item current [STREAMS];
  int beat_index [STREAMS];
  bit presenting [STREAMS];
  bit park [STREAMS];
  longint release_cycle [STREAMS];
  int gap_percent [STREAMS];
  int input_number [STREAMS];
  frame_item vector_input [int];
  longint last_taken [STREAMS];
  int beat_gap_min [STREAMS];
  int beat_gap_max [STREAMS];
  longint next_beat_cycle [STREAMS];
  bit align_waiting [PORTS];
  longint align_taken [PORTS];

  // streams: output monitors
  frame_item expect_queue [STREAMS][$];
  frame_item lost [STREAMS][$];
  frame_item done_frames [STREAMS][$];
  bit out_in_frame [STREAMS];
  bytes_t out_bytes [STREAMS];
  int out_code [STREAMS];
  longint out_sop_at [STREAMS];
  bit out_held [STREAMS];
  logic [137:0] out_last [STREAMS];
  int ready_percent [STREAMS];
  bit ready_low [STREAMS];
  longint completions [PORTS][$];
  bit keep_done;

  // reset tracking
  bit core_held;
  longint core_fall_cycle;
  bit awaiting_start;
  bit config_hold;
  bit lost_flushed;

  // PTP time bus
  logic [77:0] time_now;
  bit time_clamp;
  logic [77:0] time_limit;
  longint time_jump_cycle;
  logic [77:0] time_jump_value;

  function automatic logic [77:0] time_advance(logic [77:0] value, int nanoseconds);
    /* verilator no_inline_task */
    logic [47:0] seconds;
    logic [29:0] nsec;
    longint total;
    seconds = value[77:30];
    nsec = value[29:0];
    total = longint'(nsec) + nanoseconds;
    while (total >= 1000000000) begin
      total -= 1000000000;
      seconds++;
    end
    while (total < 0) begin
      total += 1000000000;
      seconds--;
    end
    return {seconds, 30'(total)};
  endfunction

  initial begin
    model_phase = 0;
    model_armed = 0;
    model_switch_time = '1;
    switch_effective = NEVER;
    frame_serial = 0;
    keep_done = 0;
    core_held = 1;
    core_fall_cycle = 0;
    awaiting_start = 1;
    config_hold = 0;
    lost_flushed = 1;
    time_now = {48'h0000_6512_3400, 30'd0};
    time_clamp = 0;
    time_limit = '1;
    time_jump_cycle = -1;
    time_jump_value = '0;
    for (int s = 0; s < stream_count; s++) begin
      current[s] = null;
      beat_index[s] = 0;
      presenting[s] = 0;
      park[s] = 0;
      release_cycle[s] = 0;
      gap_percent[s] = 0;
      input_number[s] = 0;
      last_taken[s] = -1;
      out_in_frame[s] = 0;
      out_code[s] = 0;
      out_sop_at[s] = -1;
      out_held[s] = 0;
      out_last[s] = '0;
      ready_percent[s] = 100;
      ready_low[s] = 0;
      in_valid[s] = 1'b0;
      in_data[s] = '0;
      in_sop[s] = 1'b0;
      in_eop[s] = 1'b0;
      in_empty[s] = 4'd0;
      out_ready[s] = 1'b1;
      for (int k = 0; k < 64; k++) key_last_used[s][k] = -1;
      for (int k = 0; k < 128; k++) sa_last_used[s][k] = -1;
    end
    for (int p = 0; p < port_count; p++) begin
      skip_drop_count[p] = 0;
      for (int w = 0; w < 8; w++) counter[p][w] = 0;
      for (int a = 0; a < 128; a++) begin
        seq_state[p][a] = '0;
        seq_known[p][a] = 0;
      end
    end
    ptp_time_sec = time_now[77:30];
    ptp_time_nsec = time_now[29:0];
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
  end

  // model evaluation of a generated frame at its output
  task automatic apply_pending(frame_item e, int spp);
    int p;
    p = e.port;
    while (seq_pending_issue[p][spp].size() > 0 && e.sop_cycle >= seq_pending_issue[p][spp][0]) begin
      seq_state[p][spp] = seq_pending_value[p][spp].pop_front();
      seq_known[p][spp] = 1;
      void'(seq_pending_issue[p][spp].pop_front());
    end
  endtask

  task automatic build_candidates(frame_item e, longint now);
    parse_t parsed;
    candidate c;
    longint first;
    longint last;
    logic [63:0] word;
    int s;
    int p;
    int slot;
    int reference;
    logic [15:0] reference_id;
    bit found;
    logic [63:0] state;
    logic [127:0] icv;

    candidates.delete();
    s = 2 * e.port + e.rx;
    p = e.port;
    parsed = parse_frame(e.bytes);
    if (parsed.code >= 0) begin
      c = new;
      c.bytes = e.bytes;
      c.code = parsed.code;
      c.sa_version = -1;
      c.key_version = -1;
      c.slot = -1;
      c.update = 0;
      candidates.push_back(c);
      return;
    end

    // dispatch falls between the last beat and the first output beat
    first = e.eop_cycle;
    last = now;
    if (e.dispatch_by >= 0 && e.dispatch_by < last) last = e.dispatch_by;
    apply_pending(e, parsed.spp);
    if (sa_value[p][parsed.spp].size() == 0) begin
      fail($sformatf("bench: %s frame %0d uses association %0d, which was never written", stream_name(s, 0),
                     e.number, parsed.spp));
      return;
    end
    for (int j = 0; j < sa_value[p][parsed.spp].size(); j++) begin
      if (j < sa_last_used[s][parsed.spp]) continue;
      if (sa_issue[p][parsed.spp][j] > last) continue;
      if (j + 1 < sa_value[p][parsed.spp].size() && sa_done[p][parsed.spp][j + 1] <= first) continue;
      word = sa_value[p][parsed.spp][j];
      if (!word[63] || word[62] == e.rx) begin
        c = new;
        c.bytes = e.bytes;
        c.code = UNKNOWN_SA;
        c.sa_version = j;
        c.key_version = -1;
        c.slot = -1;
        c.update = 0;
        candidates.push_back(c);
        continue;
      end

      // key reference
      found = 0;
      if (!e.rx) begin
        reference = e.phase;
        found = reference ? word[47] : word[23];
      end else if (parsed.key_id < 32'h0001_0000) begin
        if (word[23] && word[15:0] == parsed.key_id[15:0]) begin
          reference = 0;
          found = 1;
        end else if (word[47] && word[39:24] == parsed.key_id[15:0]) begin
          reference = 1;
          found = 1;
        end
      end
      if (!found) begin
        c = new;
        c.bytes = e.bytes;
        c.code = UNKNOWN_KEY;
        c.sa_version = j;
        c.key_version = -1;
        c.slot = -1;
        c.update = 0;
        candidates.push_back(c);
        continue;
      end
      slot = reference ? word[45:40] : word[21:16];
      reference_id = reference ? word[39:24] : word[15:0];
      if (key_value[p][slot].size() == 0) begin
        fail($sformatf("bench: %s frame %0d uses key slot %0d, which was never written", stream_name(s, 0),
                       e.number, slot));
        continue;
      end
      if (!seq_known[p][parsed.spp]) begin
        fail($sformatf("bench: %s frame %0d uses the sequence word of association %0d, which is unknown",
                       stream_name(s, 0), e.number, parsed.spp));
        continue;
      end
      for (int k = 0; k < key_value[p][slot].size(); k++) begin
        if (k < key_last_used[s][slot]) continue;
        if (key_issue[p][slot][k] > last) continue;
        if (k + 1 < key_value[p][slot].size() && key_done[p][slot][k + 1] <= first) continue;
        c = new;
        c.sa_version = j;
        c.key_version = k;
        c.slot = slot;
        c.update = 0;
        if (!e.rx) begin
          c.bytes = tag_frame(e.bytes, parsed, reference_id, seq_state[p][parsed.spp][31:0], key_value[p][slot][k]);
          c.code = PASS;
          c.update = 1;
          c.state = seq_state[p][parsed.spp];
          c.state[31:0] = c.state[31:0] + 1;
        end else begin
          c.bytes = e.bytes;
          icv = icv_of(e.bytes, parsed.ptp, parsed.length, key_value[p][slot][k]);
          if (icv != icv_field(e.bytes, parsed.tlv)) begin
            c.code = ICV_FAIL;
          end else begin
            state = seq_state[p][parsed.spp];
            if (replay_accept(state, parsed.sequence_number)) begin
              c.code = PASS;
              c.update = 1;
              c.state = state;
            end else begin
              c.code = REPLAY;
            end
          end
        end
        candidates.push_back(c);
      end
    end
  endtask

  function automatic void count_output(int s, int code);
    int p;
    p = s / 2;
    if (s % 2 == 0) begin
      counter[p][0]++;
      if (code == PASS) counter[p][1]++;
    end else begin
      counter[p][2]++;
      if (code == PASS) counter[p][3]++;
      if (code == ICV_FAIL) counter[p][4]++;
      if (code == REPLAY) counter[p][5]++;
    end
    if (code >= MALFORMED && code <= UNKNOWN_KEY) counter[p][7]++;
  endfunction

  task automatic report_mismatch(int s, frame_item e, bytes_t expected, int expected_code, bytes_t seen,
                                 int seen_code, string what);
    int first;
    first = -1;
    for (int i = 0; i < expected.size() && i < seen.size(); i++)
      if (expected[i] != seen[i]) begin
        first = i;
        break;
      end
    if (first < 0 && expected.size() != seen.size()) first = expected.size() < seen.size() ? expected.size() : seen.size();
    if (first < 0) begin
      fail($sformatf("%s frame %0d (%s): outcome %s expected %s, first beat taken in cycle %0d, output cycles %0d to %0d",
                     stream_name(s, 1), e.number, what, code_name(seen_code), code_name(expected_code), e.sop_cycle,
                     e.out_sop_cycle, e.out_eop_cycle));
    end else begin
      fail($sformatf("%s frame %0d (%s): outcome %s (expected %s), %0d bytes (expected %0d), first difference at byte %0d in beat %0d: seen %s expected %s, output cycles %0d to %0d",
                     stream_name(s, 1), e.number, what, code_name(seen_code), code_name(expected_code), seen.size(),
                     expected.size(), first, first / 16, hex_bytes(seen, first - first % 16, 16),
                     hex_bytes(expected, first - first % 16, 16), e.out_sop_cycle, e.out_eop_cycle));
    end
  endtask

  task automatic resolve_output(int s, bytes_t seen, int seen_code, longint sop_at, longint eop_at);
    frame_item e;
    frame_item source;
    int key;
    int which;
    bit matched;

    if (expect_queue[s].size() == 0) begin
      fail($sformatf("%s: frame of %0d bytes with outcome %s in cycles %0d to %0d, none expected", stream_name(s, 1),
                     seen.size(), code_name(seen_code), sop_at, eop_at));
      return;
    end
    e = expect_queue[s].pop_front();
    e.out_sop_cycle = sop_at;
    e.out_eop_cycle = eop_at;
    e.seen = seen;
    e.code = seen_code;
    completions[s / 2].push_back(eop_at);

    if (e.vector) begin
      // the phase is that of the input frame of the same number
      which = 0;
      key = s * 256 + e.number;
      if (!vector_input.exists(key)) begin
        fail($sformatf("%s frame %0d: no input frame of that number was taken", stream_name(s, 1), e.number));
        return;
      end
      source = vector_input[key];
      e.sop_cycle = source.sop_cycle;
      e.eop_cycle = source.eop_cycle;
      e.phase = source.phase;
      if (e.versions == 2) which = source.phase;
      if (seen == e.version_bytes[which] && seen_code == e.version_code[which]) begin
        e.seen_version = which;
      end else if (e.versions == 2 && seen == e.version_bytes[!which] && seen_code == e.version_code[!which]) begin
        e.seen_version = !which;
        fail($sformatf("%s frame %0d: left with the key of phase %0d, but its first beat was taken in cycle %0d, %0d cycles after the time bus reached the switch time, so phase %0d applies",
                       stream_name(s, 1), e.number, !which, e.sop_cycle,
                       switch_origin.size() > 0 ? e.sop_cycle - switch_origin[$] : -1, which));
      end else begin
        report_mismatch(s, e, e.version_bytes[which], e.version_code[which], seen, seen_code,
                        $sformatf("vector, phase %0d", which));
      end
      count_output(s, seen_code);
      if (keep_done) done_frames[s].push_back(e);
      return;
    end

    build_candidates(e, sop_at);
    matched = 0;
    foreach (candidates[i]) begin
      if (candidates[i].code == seen_code && candidates[i].bytes == seen) begin
        matched = 1;
        e.seen_version = candidates[i].key_version;
        if (candidates[i].sa_version >= 0) sa_last_used[s][parse_frame(e.bytes).spp] = candidates[i].sa_version;
        if (candidates[i].key_version >= 0) key_last_used[s][candidates[i].slot] = candidates[i].key_version;
        if (candidates[i].update) seq_state[e.port][parse_frame(e.bytes).spp] = candidates[i].state;
        break;
      end
    end
    if (!matched) begin
      if (candidates.size() == 0) fail($sformatf("%s frame %0d: no expectation", stream_name(s, 1), e.number));
      else report_mismatch(s, e, candidates[0].bytes, candidates[0].code, seen, seen_code,
                           $sformatf("model, %0d alternatives, phase %0d", candidates.size(), e.phase));
    end
    count_output(s, seen_code);
    if (keep_done) done_frames[s].push_back(e);
  endtask

  // one stream's input driver and output monitor for the cycle just sampled
  task automatic serve_stream(input int s, input bit closed);
    bit taken;
    frame_item f;
    logic [137:0] beat;
    // input side
    taken = (in_valid[s] === 1'b1) && (in_ready[s] === 1'b1);
    if (closed && in_ready[s] === 1'b1)
      fail($sformatf("%s: ready high while the core domain is in reset or before START", stream_name(s, 0)));
    if (taken) begin
      f = current[s];
      last_taken[s] = cycle;
      if (beat_gap_max[s] > 0) next_beat_cycle[s] = cycle + $urandom_range(beat_gap_max[s], beat_gap_min[s]);
      if (f == null) begin
        fail($sformatf("%s: beat taken with no frame presented", stream_name(s, 0)));
      end else begin
        if (beat_index[s] == 0) begin
          f.sop_cycle = cycle;
          f.phase = model_phase;
          f.taken = 1;
          if (f.align) align_taken[f.port] = cycle;
          if (f.vector) vector_input[s * 256 + f.number] = f;
          else if (!f.dropped) expect_queue[s].push_back(f);
        end
        if (beat_index[s] == f.beat_data.size() - 1) begin
          f.eop_cycle = cycle;
          if (f.dispatch_by == 0) f.dispatch_by = cycle + DISPATCH_LIMIT;
          if (f.dropped && !f.stray) counter[f.port][6]++;
          current[s] = null;
          beat_index[s] = 0;
        end else begin
          beat_index[s]++;
        end
      end
      presenting[s] = 0;
    end
    if (!presenting[s]) begin
      if (current[s] == null && !park[s] && !config_hold && send_queue[s].size() > 0 && !core_held) begin
        current[s] = send_queue[s].pop_front();
        if (current[s].align) begin
          release_cycle[s] = NEVER;
          align_waiting[s / 2] = 1;
        end
      end
      f = current[s];
      if (f != null && !core_held && !(beat_index[s] == 0 && cycle + 1 < release_cycle[s]) &&
          !(beat_index[s] > 0 && cycle + 1 < next_beat_cycle[s]) &&
          !(gap_percent[s] > 0 && $urandom_range(99) < gap_percent[s])) begin
        presenting[s] = 1;
        in_valid[s] <= 1'b1;
        in_data[s] <= f.beat_data[beat_index[s]];
        in_sop[s] <= f.beat_sop[beat_index[s]];
        in_eop[s] <= f.beat_eop[beat_index[s]];
        in_empty[s] <= f.beat_empty[beat_index[s]];
      end else begin
        in_valid[s] <= 1'b0;
        in_data[s] <= {4{$urandom}};
        in_sop[s] <= 1'b0;
        in_eop[s] <= 1'b0;
        in_empty[s] <= 4'd0;
      end
    end

    // output side, not judged while core_rst_n is low because the outputs may still hold the random start
    if (core_held) begin
      out_in_frame[s] = 0;
      out_held[s] = 0;
      if (out_valid[s] === 1'b1 && closed)
        fail($sformatf("%s: valid high while the core domain is in reset", stream_name(s, 1)));
      out_ready[s] <= 1'b1;
      return;
    end
    if (out_valid[s] === 1'b1 && closed)
      fail($sformatf("%s: valid high while the core domain is in reset or before START", stream_name(s, 1)));
    beat = {out_sop[s], out_eop[s], out_empty[s], out_status[s], out_data[s]};
    if (out_held[s] && !core_held) begin
      if (out_valid[s] !== 1'b1)
        fail($sformatf("%s: valid dropped while ready was low", stream_name(s, 1)));
      else if (beat !== out_last[s])
        fail($sformatf("%s: beat changed while ready was low", stream_name(s, 1)));
    end
    out_held[s] = 0;
    if (out_valid[s] === 1'b1 && !closed) begin
      if (out_ready[s] === 1'b1) begin
        if (^beat === 1'bx) begin
          fail($sformatf("%s: unknown bits in an output beat", stream_name(s, 1)));
        end else if (!out_in_frame[s]) begin
          if (!out_sop[s]) begin
            fail($sformatf("%s: beat without sop outside a frame", stream_name(s, 1)));
          end else begin
            out_in_frame[s] = 1;
            out_bytes[s].delete();
            out_code[s] = out_status[s];
            out_sop_at[s] = cycle;
          end
        end else if (out_sop[s]) begin
          fail($sformatf("%s: sop inside a frame that began in cycle %0d", stream_name(s, 1), out_sop_at[s]));
          out_bytes[s].delete();
          out_code[s] = out_status[s];
          out_sop_at[s] = cycle;
        end
        if (out_in_frame[s]) begin
          if (out_status[s] != out_code[s])
            fail($sformatf("%s: outcome changed within a frame from %0d to %0d", stream_name(s, 1), out_code[s],
                           out_status[s]));
          if (!out_eop[s] && out_empty[s] != 0)
            fail($sformatf("%s: empty %0d on a beat without eop", stream_name(s, 1), out_empty[s]));
          for (int i = 0; i < 16 - (out_eop[s] ? out_empty[s] : 0); i++)
            out_bytes[s].push_back(out_data[s][127 - 8 * i -: 8]);
          if (out_eop[s]) begin
            out_in_frame[s] = 0;
            resolve_output(s, out_bytes[s], out_code[s], out_sop_at[s], cycle);
          end
        end
      end else begin
        out_held[s] = 1;
        out_last[s] = beat;
      end
    end
    if (ready_low[s]) out_ready[s] <= 1'b0;
    else if (ready_percent[s] >= 100) out_ready[s] <= 1'b1;
    else out_ready[s] <= ($urandom_range(99) < ready_percent[s]);
  endtask

  // core clock: stream drivers, monitors, time bus
  always @(posedge core_clk) begin
    bit closed;
    logic [77:0] next_time;

    // key phase in effect for first beats of this cycle
    if (cycle >= switch_effective) begin
      model_phase = !model_phase;
      switch_effective = NEVER;
    end

    closed = (core_held && cycle >= core_fall_cycle + RESET_ALLOWANCE) || (awaiting_start && !core_held);
    if (core_held && cycle == core_fall_cycle + RESET_ALLOWANCE && !lost_flushed) begin
      for (int s = 0; s < stream_count; s++) begin
        while (expect_queue[s].size() > 0) lost[s].push_back(expect_queue[s].pop_front());
        out_in_frame[s] = 0;
        out_held[s] = 0;
      end
      for (int p = 0; p < port_count; p++)
        for (int w = 0; w < 8; w++) counter[p][w] = 0;
      lost_flushed = 1;
    end

    for (int s = 0; s < stream_count; s++) serve_stream(s, closed);

    // time bus for the next cycle
    next_time = time_advance(time_now, 1);
    if (time_jump_cycle == cycle + 1) next_time = time_jump_value;
    else if (time_clamp && next_time >= time_limit) next_time = time_now;
    time_now = next_time;
    ptp_time_sec <= next_time[77:30];
    ptp_time_nsec <= next_time[29:0];
    if (model_armed && next_time >= model_switch_time) begin
      model_armed = 0;
      switch_origin.push_back(cycle + 1);
      switch_effective = cycle + 1 + 4;
    end

    cycle <= cycle + 1;
  end

  // AHB-Lite master and register operations, all made by one process so that callers stay small
  localparam int DO_TRANSFER = 0;
  localparam int DO_WAIT_IDLE = 1;
  localparam int DO_CORE_READY = 2;
  localparam int DO_COMMAND = 3;
  localparam int DO_RESULT = 4;
  localparam int DO_KEY_LOAD = 5;
  localparam int DO_DATA = 6;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  bit op_busy;
  int op_kind;
  bit op_write;
  logic [11:0] op_address;
  logic [511:0] op_data;
  logic [2:0] op_size;
  int op_expect;
  string op_why;
  logic [63:0] op_result;
  bit op_error;
  longint op_issued;
  longint op_done;
  event op_finished;

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input int expected, output logic [31:0] rdata,
                              output bit error);
    int waits;
    bit error_first;
    bit interrupted;
    @(posedge fabric_clk);
    interrupted = (fabric_rst_n !== 1'b1);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    waits = 0;
    error_first = 0;
    interrupted |= (fabric_rst_n !== 1'b1);
    forever begin
      @(posedge fabric_clk);
      interrupted |= (fabric_rst_n !== 1'b1);
      if (ahb_hreadyout === 1'b1) break;
      if (waits == 0) error_first = (ahb_hresp === 1'b1);
      waits++;
      if (waits > 32) begin
        fail($sformatf("AHB %s of 0x%03x: no response after %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    if (interrupted) return;
    if (error && !(waits == 1 && error_first))
      fail($sformatf("AHB %s of 0x%03x: ERROR response without its first cycle", write ? "write" : "read", address));
    if (!error && waits != 0)
      fail($sformatf("AHB %s of 0x%03x: OKAY after %0d wait states", write ? "write" : "read", address, waits));
    if (!write && !error && ^rdata === 1'bx) fail($sformatf("AHB read of 0x%03x: unknown read data", address));
    if (expected == EXPECT_OKAY && error)
      fail($sformatf("AHB %s of 0x%03x answered ERROR", write ? $sformatf("write of 0x%08x", wdata) : "read",
                     address));
    if (expected == EXPECT_ERROR && !error)
      fail($sformatf("AHB %s of 0x%03x (%s) answered OKAY, ERROR expected", write ? "write" : "read", address,
                     op_why));
  endtask

  task automatic poll_idle(output logic [31:0] status);
    bit error;
    for (int i = 0; i < 3000; i++) begin
      bus_transfer(0, REG_STATUS, 0, 3'd2, EXPECT_OKAY, status, error);
      if (!status[ST_CMD_BUSY]) return;
    end
    fail("STATUS.cmd_busy still set after 3000 polls");
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    op_busy = 0;
    forever begin
      wait (op_busy);
      op_error = 0;
      case (op_kind)
        DO_TRANSFER: begin
          bus_transfer(op_write, op_address, op_data[31:0], op_size, op_expect, low, error);
          op_result = {32'h0, low};
          op_error = error;
        end
        DO_WAIT_IDLE: begin
          poll_idle(status);
          op_result = {32'h0, status};
        end
        DO_CORE_READY: begin
          status = 32'h1;
          for (int i = 0; i < 200 && status[ST_CORE_RESET]; i++)
            bus_transfer(0, REG_STATUS, 0, 3'd2, EXPECT_OKAY, status, error);
          if (status[ST_CORE_RESET]) fail("STATUS.core_reset does not clear");
        end
        DO_COMMAND, DO_RESULT: begin
          poll_idle(status);
          op_issued = cycle;
          bus_transfer(1, REG_CMD, op_data[31:0], 3'd2, EXPECT_OKAY, low, error);
          poll_idle(status);
          op_done = cycle;
          if (status[ST_CMD_ERROR])
            fail($sformatf("command 0x%08x ended with STATUS.cmd_error set", op_data[31:0]));
          if (op_kind == DO_RESULT) begin
            bus_transfer(0, REG_RDATA_LO, 0, 3'd2, EXPECT_OKAY, low, error);
            bus_transfer(0, REG_RDATA_HI, 0, 3'd2, EXPECT_OKAY, high, error);
            op_result = {high, low};
          end
        end
        DO_KEY_LOAD: begin
          poll_idle(status);
          for (int i = 0; i < 16; i++)
            bus_transfer(1, REG_KEY0 + 12'(4 * i), op_data[511 - 32 * i -: 32], 3'd2, EXPECT_OKAY, low, error);
        end
        default: begin
          for (int i = 0; i < 4; i++)
            bus_transfer(1, REG_DATA0_LO + 12'(4 * i), op_data[32 * i +: 32], 3'd2, EXPECT_OKAY, low, error);
        end
      endcase
      op_busy = 0;
      ->op_finished;
    end
  end

  task automatic operate(input int kind, input bit write, input logic [11:0] address, input logic [511:0] data,
                         input logic [2:0] size, input int expected);
    while (op_busy) @(op_finished);
    op_kind = kind;
    op_write = write;
    op_address = address;
    op_data = data;
    op_size = size;
    op_expect = expected;
    op_busy = 1;
    @(op_finished);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    operate(DO_TRANSFER, write, address, {480'h0, wdata}, size, EXPECT_ANY);
    rdata = op_result[31:0];
    error = op_error;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    operate(DO_TRANSFER, 1, address, {480'h0, data}, 3'd2, EXPECT_OKAY);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    operate(DO_TRANSFER, 0, address, '0, 3'd2, EXPECT_OKAY);
    data = op_result[31:0];
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string why);
    op_why = why;
    operate(DO_TRANSFER, write, address, {480'h0, data}, size, EXPECT_ERROR);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    operate(DO_WAIT_IDLE, 0, 0, '0, 3'd2, EXPECT_OKAY);
    status = op_result[31:0];
  endtask

  task automatic wait_core_ready();
    operate(DO_CORE_READY, 0, 0, '0, 3'd2, EXPECT_OKAY);
  endtask

  task automatic command(input int op, input logic [7:0] ports, input int address, output longint issued,
                         output longint done);
    operate(DO_COMMAND, 1, REG_CMD, {480'h0, 8'h00, 8'(address), ports, 4'h0, 4'(op)}, 3'd2, EXPECT_OKAY);
    issued = op_issued;
    done = op_done;
  endtask

  task automatic simple_command(input int op, input logic [7:0] ports, input int address);
    longint issued;
    longint done;
    command(op, ports, address, issued, done);
  endtask

  task automatic write_data(input logic [63:0] data0, input logic [63:0] data1);
    operate(DO_DATA, 1, REG_DATA0_LO, {384'h0, data1, data0}, 3'd2, EXPECT_OKAY);
  endtask

  task automatic read_selected(input int op, input logic [7:0] ports, input int address, output logic [63:0] value);
    operate(DO_RESULT, 1, REG_CMD, {480'h0, 8'h00, 8'(address), ports, 4'h0, 4'(op)}, 3'd2, EXPECT_OKAY);
    value = op_result;
  endtask

  task automatic read_result(input int op, input int port, input int address, output logic [63:0] value);
    read_selected(op, 8'(1 << port), address, value);
  endtask

  task automatic key_load(input logic [511:0] key);
    operate(DO_KEY_LOAD, 1, REG_KEY0, key, 3'd2, EXPECT_OKAY);
  endtask

  task automatic key_command(input logic [7:0] ports, input int slot, input logic [511:0] key);
    longint issued;
    longint done;
    issued = cycle;
    for (int p = 0; p < port_count; p++)
      if (ports[p]) begin
        key_value[p][slot].push_back(key);
        key_issue[p][slot].push_back(issued);
        key_done[p][slot].push_back(NEVER);
      end
    command(OP_KEY_WRITE, ports, slot, issued, done);
    for (int p = 0; p < port_count; p++)
      if (ports[p]) key_done[p][slot][key_done[p][slot].size() - 1] = done;
  endtask

  task automatic key_write(input logic [7:0] ports, input int slot, input logic [511:0] key);
    key_load(key);
    key_command(ports, slot, key);
  endtask

  task automatic sa_write(input logic [7:0] ports, input int sa, input logic [63:0] word);
    logic [31:0] status;
    longint issued;
    longint done;
    wait_idle(status);
    reg_write(REG_DATA0_LO, word[31:0]);
    reg_write(REG_DATA0_HI, word[63:32]);
    issued = cycle;
    for (int p = 0; p < port_count; p++)
      if (ports[p]) begin
        sa_value[p][sa].push_back(word);
        sa_issue[p][sa].push_back(issued);
        sa_done[p][sa].push_back(NEVER);
      end
    command(OP_SA_WRITE, ports, sa, issued, done);
    for (int p = 0; p < port_count; p++)
      if (ports[p]) sa_done[p][sa][sa_done[p][sa].size() - 1] = done;
  endtask

  task automatic sa_reset(input logic [7:0] ports, input int sa, input logic [63:0] word, input logic [63:0] state);
    logic [31:0] status;
    longint issued;
    longint done;
    wait_idle(status);
    write_data(word, state);
    issued = cycle;
    for (int p = 0; p < port_count; p++)
      if (ports[p]) begin
        sa_value[p][sa].push_back(word);
        sa_issue[p][sa].push_back(issued);
        sa_done[p][sa].push_back(NEVER);
        seq_pending_value[p][sa].push_back(state);
        seq_pending_issue[p][sa].push_back(issued);
      end
    command(OP_SA_RESET, ports, sa, issued, done);
    for (int p = 0; p < port_count; p++)
      if (ports[p]) sa_done[p][sa][sa_done[p][sa].size() - 1] = done;
  endtask

  // sequence word as the model holds it once every pending write has landed
  function automatic logic [63:0] model_sequence(int port, int sa);
    while (seq_pending_value[port][sa].size() > 0) begin
      seq_state[port][sa] = seq_pending_value[port][sa].pop_front();
      seq_known[port][sa] = 1;
      void'(seq_pending_issue[port][sa].pop_front());
    end
    return seq_state[port][sa];
  endfunction

  function automatic logic [63:0] model_association(int port, int sa);
    if (sa_value[port][sa].size() == 0) return '0;
    return sa_value[port][sa][sa_value[port][sa].size() - 1];
  endfunction

  task automatic start(input bit phase);
    logic [31:0] status;
    longint issued;
    longint done;
    wait_idle(status);
    reg_write(REG_DATA0_LO, {31'd0, phase});
    model_phase = phase;
    awaiting_start = 0;
    command(OP_START, 8'hFF, 0, issued, done);
  endtask

  task automatic stop();
    simple_command(OP_STOP, 8'hFF, 0);
  endtask

  task automatic set_switch_time(input logic [77:0] value);
    reg_write(REG_SWITCH_NSEC, {2'b00, value[29:0]});
    reg_write(REG_SWITCH_SEC_LO, value[61:30]);
    reg_write(REG_SWITCH_SEC_HI, {16'h0000, value[77:62]});
  endtask

  // arms a switch at a time the bus holds back from until cross_switch
  task automatic arm(input logic [77:0] value);
    logic [31:0] status;
    time_limit = value;
    time_clamp = 1;
    wait_idle(status);
    set_switch_time(value);
    simple_command(OP_ARM, 8'hFF, 0);
    model_switch_time = value;
    model_armed = 1;
  endtask

  task automatic check_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value) fail($sformatf("STATUS bit %0d (%s) is %b, expected %b", bit_index, what,
                                                   status[bit_index], value));
  endtask

  // waits in core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // streams
  function automatic frame_item make_item(int port, bit rx, bytes_t bytes);
    frame_item f;
    f = new;
    f.id = frame_serial++;
    f.port = port;
    f.rx = rx;
    f.set_bytes(bytes);
    return f;
  endfunction

  function automatic void queue_item(frame_item f);
    int s;
    s = 2 * f.port + f.rx;
    f.number = input_number[s]++;
    send_queue[s].push_back(f);
  endfunction

  function automatic bytes_t wrap(bytes_t message, int format, int unsigned seed);
    /* verilator no_inline_task */
    case (format)
      0: return l2_frame(message, 0, 0, seed);
      1: return l2_frame(message, 1, 0, seed);
      2: return l2_frame(message, 2, 6, seed);
      3: return ipv4_frame(message, 5, 319, 0, 0, 0, seed);
      4: return ipv4_frame(message, 7, 320, 0, 1, 0, seed);
      5: return ipv6_frame(message, 320, 0, 0, seed);
      6: return ipv4_frame(message, 5, 320, 1, 0, 0, seed);
      default: return ipv6_frame(message, 319, 2, 4, seed);
    endcase
  endfunction

  function automatic frame_item tx_frame(int port, int spp, int format = 0, int body = 10, int message_type = 0,
                                         int unsigned seed = 0);
    bytes_t m;
    if (seed == 0) seed = $urandom;
    m = ptp_message(message_type, body, spp, seed ^ 32'h5A5A_0000, ~seed, seed);
    return make_item(port, 0, wrap(m, format, seed));
  endfunction

  function automatic frame_item rx_frame(int port, int spp, logic [31:0] key_id, logic [31:0] number,
                                         logic [511:0] key, int format = 0, int body = 10, int message_type = 0,
                                         int unsigned seed = 0);
    bytes_t m;
    if (seed == 0) seed = $urandom;
    m = ptp_message(message_type, body, spp, key_id, number, seed);
    return make_item(port, 1, sign_frame(wrap(m, format, seed), key));
  endfunction

  // an ARP frame of whole beats, which passes with NOT_PTP
  function automatic frame_item plain_frame(int port, bit rx, int beats, int unsigned seed);
    bytes_t f;
    f = ethernet_header(0, 16'h0806, seed);
    while (f.size() < 16 * beats) f.push_back(8'(seed + 7 * f.size()));
    return make_item(port, rx, f);
  endfunction

  function automatic bit streams_idle(logic [15:0] mask);
    for (int s = 0; s < stream_count; s++)
      if (mask[s] && (send_queue[s].size() > 0 || current[s] != null || expect_queue[s].size() > 0 ||
                      out_in_frame[s]))
        return 0;
    return 1;
  endfunction

  int drain_limit;
  logic [15:0] drain_mask;
  bit drain_busy;
  event drain_finished;

  initial begin
    int waited;
    drain_busy = 0;
    forever begin
      wait (drain_busy);
      waited = 0;
      while (!streams_idle(drain_mask) && waited < drain_limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!streams_idle(drain_mask))
        for (int s = 0; s < stream_count; s++)
          if (drain_mask[s] && !streams_idle(16'(1 << s)))
            fail($sformatf("%s/%s: still %0d frames to send and %0d expected at the output after %0d cycles",
                           stream_name(s, 0), stream_name(s, 1), send_queue[s].size() + (current[s] != null),
                           expect_queue[s].size(), drain_limit));
      drain_busy = 0;
      ->drain_finished;
    end
  end

  // waits until every selected stream has sent and received all it should
  task automatic drain(input int limit = 40000, input logic [15:0] mask = 16'hFFFF);
    drain_limit = limit;
    drain_mask = mask;
    drain_busy = 1;
    @(drain_finished);
  endtask

  // status words against the counts of what left the outputs
  task automatic check_counters(input logic [7:0] ports);
    logic [63:0] value;
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p]) continue;
      for (int w = 0; w < 8; w++) begin
        if (w == 6 && skip_drop_count[p]) continue;
        read_result(OP_READ_STAT, p, w, value);
        if (value[31:0] != 32'(counter[p][w]))
          fail($sformatf("port %0d status word %0d reads %0d, the outputs give %0d", p, w, value[31:0],
                         counter[p][w]));
      end
    end
  endtask

  // resets
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_held = 1;
    core_fall_cycle = cycle;
    lost_flushed = 0;
    awaiting_start = 1;
    model_armed = 0;
    switch_effective = NEVER;
    for (int s = 0; s < stream_count; s++) begin
      current[s] = null;
      presenting[s] = 0;
      beat_index[s] = 0;
      send_queue[s].delete();
      in_valid[s] <= 1'b0;
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_held = 0;
    model_phase = 0;
  endtask

  // reset entry: core_clk edges counted from the fall of core_rst_n
  localparam int ENTRY_EDGES = 8;
  bit entry_presented;
  int entry_edge = -1;

  // The partitions are in reset from edge 3, so from edge 4 on no input may take
  // a beat and no output may show valid. Checked in every core reset after power-up.
  always @(posedge core_clk)
    if (core_rst_n === 1'b1) begin
      entry_edge = 0;
    end else if (entry_edge >= 0) begin
      entry_edge++;
      if (entry_edge >= 4)
        for (int s = 0; s < stream_count; s++) begin
          if (in_valid[s] === 1'b1 && in_ready[s] === 1'b1)
            fail($sformatf("%s took a beat at edge %0d after core_rst_n fell, in reset from edge 3", stream_name(s, 0),
                           entry_edge));
          if (out_valid[s] === 1'b1)
            fail($sformatf("%s: valid high at edge %0d after core_rst_n fell, in reset from edge 3", stream_name(s, 1),
                           entry_edge));
        end
    end

  // With entry_presented set, the inputs keep their beats presented through reset entry
  // as a MAC would, and the bench withdraws them only after edge 8. Returns the edges taken.
  task automatic core_reset_fall(output int edges);
    edges = 0;
    if (entry_presented) begin
      core_rst_n = 1'b0;
      repeat (ENTRY_EDGES) @(posedge core_clk);
      #(core_period * 0.1);
      edges = ENTRY_EDGES;
    end
    core_reset_assert();
  endtask

  // holds for exactly the given number of rising edges, from a random point in the cycle
  task automatic core_reset_pulse(input int edges);
    int entered;
    #(core_period * $urandom_range(999) / 1000.0);
    core_reset_fall(entered);
    repeat (edges - entered) @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * $urandom_range(999) / 1000.0));
    core_reset_release();
  endtask

  task automatic fabric_reset_pulse(input int edges);
    #(fabric_period * $urandom_range(999) / 1000.0);
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fabric_clk);
    #(fabric_period * (0.05 + 0.9 * $urandom_range(999) / 1000.0));
    fabric_rst_n = 1'b1;
    settle_fabric_reset();
  endtask

  // The register block leaves reset two fabric_clk edges after the pin rises.
  // The next transfer then drives its address phase after the second edge, in
  // the first cycle that the block serves.
  task automatic settle_fabric_reset();
    @(posedge fabric_clk);
  endtask

  // power-up: both resets at their minimum length
  task automatic power_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_held = 1;
    core_fall_cycle = 0;
    repeat (16) @(posedge core_clk);
    fork
      begin
        #(core_period * 0.3);
        core_reset_release();
      end
      begin
        if (fabric_offset > 0.0) @(posedge fabric_clk);
        repeat (8) @(posedge fabric_clk);
        #(fabric_period * 0.4);
        fabric_rst_n = 1'b1;
      end
    join
    model_phase = 0;
    wait_core_ready();
    begin
      logic [31:0] id;
      reg_read(REG_ID, id);
      if (id != ID_VALUE) fail($sformatf("ID reads 0x%08x", id));
    end
  endtask

  // the keys and associations of the generated runs
  logic [511:0] key_a;
  logic [511:0] key_b;
  logic [511:0] key_c;
  logic [511:0] key_d;
  localparam int SA_TX = 60;
  localparam int SA_RX = 61;
  localparam int SA_TX_ONE = 62;
  localparam int SA_RX_ONE = 63;
  localparam int SA_NONE = 64;
  localparam int SLOT_A = 40;
  localparam int SLOT_B = 41;
  localparam int SLOT_C = 42;
  localparam int SLOT_D = 43;
  localparam int SLOT_E = 44;
  localparam logic [15:0] ID_A = 16'h0A01;
  localparam logic [15:0] ID_B = 16'h0A02;
  localparam logic [15:0] ID_C = 16'h0C03;
  localparam logic [15:0] ID_D = 16'h0D04;

  task automatic setup_standard(input bit phase);
    key_a = make_key(101, 32);
    key_b = make_key(202, 64);
    key_c = make_key(303, 20);
    key_d = make_key(404, 48);
    key_write(8'hFF, SLOT_A, key_a);
    key_write(8'hFF, SLOT_B, key_b);
    key_write(8'hFF, SLOT_C, key_c);
    key_write(8'hFF, SLOT_D, key_d);
    sa_reset(8'hFF, SA_TX, sa_word(1, 1, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0000_0000_0000_0100);
    sa_reset(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    sa_reset(8'hFF, SA_TX_ONE, sa_word(1, 1, ID_C, SLOT_C, 1, 16'h0000, 0, 0), 64'h0000_0000_FFFF_FFFE);
    sa_reset(8'hFF, SA_RX_ONE, sa_word(1, 0, ID_C, SLOT_C, 1, 16'h0000, 0, 0), 64'h0);
    sa_reset(8'hFF, SA_NONE, sa_word(0, 1, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    start(phase);
  endtask

  // mixed traffic on every port from the standard associations
  int unsigned rx_number [PORTS];

  task automatic queue_traffic(input int per_port, input int body = 40);
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < per_port; i++) begin
        queue_item(tx_frame(p, SA_TX, (p + i) % 8, body + (i % 3) * 8));
        rx_number[p] += 1 + (i % 2);
        queue_item(rx_frame(p, SA_RX, (i % 2) ? ID_B : ID_A, rx_number[p], (i % 2) ? key_b : key_a, (p + i + 3) % 8,
                            body + (i % 4) * 8));
      end
  endtask

  // key switch cycles from the outputs: last first beat with the old key and first with the new
  longint switch_new_first;
  longint switch_old_last;

  task automatic switch_figure(input longint origin, input bit old_phase, input logic [15:0] old_id,
                               input logic [15:0] new_id);
    frame_item e;
    parse_t parsed;
    longint offset;
    bit is_new;
    bit known;
    switch_new_first = NEVER;
    switch_old_last = -NEVER;
    for (int p = 0; p < port_count; p++)
      foreach (done_frames[2 * p][i]) begin
        e = done_frames[2 * p][i];
        if (e.code != PASS || e.sop_cycle < origin - 40 || e.sop_cycle > origin + 40) continue;
        offset = e.sop_cycle - origin;
        known = 0;
        if (e.vector) begin
          if (e.versions == 2 && e.seen_version >= 0) begin
            known = 1;
            is_new = (e.seen_version != old_phase);
          end
        end else begin
          parsed = parse_frame(e.seen);
          if (parsed.key_id[15:0] == new_id || parsed.key_id[15:0] == old_id) begin
            known = 1;
            is_new = (parsed.key_id[15:0] == new_id);
          end
        end
        if (!known) continue;
        if (is_new && offset < switch_new_first) switch_new_first = offset;
        if (!is_new && offset > switch_old_last) switch_old_last = offset;
      end
  endtask

  task automatic place_switch(input logic [77:0] when, input int offset [PORTS], output longint origin);
    int waited;
    bit all_ready;
    bit all_waiting;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all_waiting = 1;
      for (int p = 0; p < port_count; p++) all_waiting &= align_waiting[p];
    end while (!all_waiting && waited < 30000);
    if (!all_waiting) fail("aligned frames never reached the head of every transmit stream");
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all_ready = 1;
      for (int p = 0; p < port_count; p++) all_ready &= (in_ready[2 * p] === 1'b1);
    end while (!all_ready && waited < 600);
    origin = cycle + 3;
    time_jump_value = when;
    time_jump_cycle = origin;
    for (int p = 0; p < port_count; p++) begin
      release_cycle[2 * p] = origin + offset[p];
      align_waiting[p] = 0;
    end
    wait_cycles(12);
    time_clamp = 0;
    for (int p = 0; p < port_count; p++)
      if (align_taken[p] != origin + offset[p])
        note($sformatf("port %0d: aligned first beat planned at offset %0d, taken at offset %0d", p, offset[p],
                       align_taken[p] - origin));
    if (switch_origin.size() == 0 || switch_origin[$] != origin)
      fail($sformatf("bench: the time bus reached the switch time in cycle %0d, planned %0d",
                     switch_origin.size() ? switch_origin[$] : -1, origin));
  endtask

  // generated frames on every port at given offsets from cycle 0 of a switch
  task automatic aligned_switch(input logic [77:0] when, input int offset [PORTS], input logic [15:0] old_id,
                                input logic [15:0] new_id);
    frame_item aligned;
    longint origin;
    logic [31:0] status;
    bit old_phase;
    old_phase = model_phase;
    arm(when);
    check_status(ST_ARMED, 1, "armed");
    keep_done = 1;
    for (int p = 0; p < port_count; p++) begin
      aligned = tx_frame(p, SA_TX, p % 3, 10);
      aligned.align = 1;
      queue_item(aligned);
    end
    place_switch(when, offset, origin);
    drain();
    keep_done = 0;
    switch_figure(origin, old_phase, old_id, new_id);
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
    note($sformatf("switch at cycle %0d: last old first beat at offset %0d, first new at offset %0d", origin,
                   switch_old_last, switch_new_first));
    read_status(status);
    if (status[ST_KEY_PHASE] != !old_phase) fail("STATUS.key_phase did not follow the switch");
    if (status[ST_ARMED]) fail("STATUS.armed still set after the switch");
  endtask

  // vector cases
  string case_dir;
  logic [79:0] cfg_words [4096];
  logic [159:0] in_words [32768];
  logic [159:0] out_words [32768];
  logic [31:0] shadow [32];
  bit case_started;
  bit case_armed;

  // the drop rules decide which input frames leave nothing at the output
  function automatic void mark_drops(frame_item f);
    f.stray = !f.beat_sop[0];
    f.dropped = f.stray || !f.beat_eop[f.beat_eop.size() - 1] || f.beat_data.size() > 32;
  endfunction

  task automatic load_case(input string name);
    frame_item building [STREAMS];
    frame_item previous [STREAMS];
    frame_item f;
    logic [159:0] w;
    int s;
    int count;
    bytes_t bytes;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    // an unreadable file leaves the first word at all ones
    cfg_words[0] = '1;
    in_words[0] = '1;
    out_words[0] = '1;
    $readmemh({case_dir, "/", name, ".cfg.mem"}, cfg_words);
    $readmemh({case_dir, "/", name, ".in.mem"}, in_words);
    $readmemh({case_dir, "/", name, ".out.mem"}, out_words);
    if (cfg_words[0] == '1 || in_words[0] == '1 || out_words[0] == '1) begin
      fail($sformatf("case %s: cannot read its files in %s", name, case_dir));
      return;
    end
    for (int i = 0; i < stream_count; i++) begin
      building[i] = null;
      previous[i] = null;
    end

    // input beats grouped into frames per stream
    count = 0;
    for (int i = 0; i < 32768; i++) begin
      w = in_words[i];
      if (w[159:156] == 4'hF) begin
        if (w[155:0] != 0) fail($sformatf("case %s: in.mem terminator %0d has bits set", name, i));
        break;
      end
      if (i == 32767 || ^w === 1'bx || w[159:156] >= PORTS || w[148:144] != 0 || w[135:128] != 0) begin
        fail($sformatf("case %s: in.mem word %0d is not a beat (%040x)", name, i, w));
        break;
      end
      s = 2 * w[159:156] + w[155];
      if (building[s] != null && w[154]) begin
        mark_drops(building[s]);
        send_queue[s].push_back(building[s]);
        building[s] = null;
      end
      if (building[s] == null) begin
        building[s] = new;
        building[s].id = frame_serial++;
        building[s].port = w[159:156];
        building[s].rx = w[155];
        building[s].number = w[143:136];
        building[s].vector = 1;
      end
      building[s].beat_data.push_back(w[127:0]);
      building[s].beat_sop.push_back(w[154]);
      building[s].beat_eop.push_back(w[153]);
      building[s].beat_empty.push_back(w[152:149]);
      if (w[153]) begin
        mark_drops(building[s]);
        send_queue[s].push_back(building[s]);
        building[s] = null;
      end
      count++;
    end
    for (int i = 0; i < stream_count; i++)
      if (building[i] != null) begin
        mark_drops(building[i]);
        send_queue[i].push_back(building[i]);
      end
    note($sformatf("case %s: %0d input beats", name, count));

    // expected frames, a second version of the same frame for the other key phase
    for (int i = 0; i < stream_count; i++) building[i] = null;
    count = 0;
    for (int i = 0; i < 32768; i++) begin
      w = out_words[i];
      if (w[159:156] == 4'hF) begin
        if (w[155:0] != 0) fail($sformatf("case %s: out.mem terminator %0d has bits set", name, i));
        break;
      end
      if (i == 32767 || ^w === 1'bx || w[159:156] >= PORTS || w[135:128] != 0) begin
        fail($sformatf("case %s: out.mem word %0d is not a beat (%040x)", name, i, w));
        break;
      end
      s = 2 * w[159:156] + w[155];
      if (w[154]) begin
        if (building[s] != null) fail($sformatf("case %s: out.mem word %0d starts a frame inside another", name, i));
        building[s] = new;
        building[s].number = w[143:136];
        building[s].version_code[0] = w[148:145];
        building[s].seen_version = w[144];
        building[s].bytes.delete();
      end
      if (building[s] == null) begin
        fail($sformatf("case %s: out.mem word %0d is outside a frame", name, i));
        continue;
      end
      if (w[148:145] != building[s].version_code[0] || w[143:136] != building[s].number)
        fail($sformatf("case %s: out.mem word %0d changes outcome or number within a frame", name, i));
      for (int j = 0; j < 16 - (w[153] ? w[152:149] : 0); j++) building[s].bytes.push_back(w[127 - 8 * j -: 8]);
      if (!w[153]) continue;
      f = building[s];
      building[s] = null;
      count++;
      if (f.seen_version == 1) begin
        if (previous[s] == null || previous[s].versions != 1 || previous[s].number != f.number) begin
          fail($sformatf("case %s: phase 1 version of %s frame %0d without its phase 0 version", name,
                         stream_name(s, 1), f.number));
          continue;
        end
        previous[s].version_bytes[1] = f.bytes;
        previous[s].version_code[1] = f.version_code[0];
        previous[s].versions = 2;
        continue;
      end
      f.id = frame_serial++;
      f.port = s / 2;
      f.rx = s % 2;
      f.vector = 1;
      f.versions = 1;
      f.version_bytes[0] = f.bytes;
      f.seen_version = -1;
      expect_queue[s].push_back(f);
      previous[s] = f;
    end
    note($sformatf("case %s: %0d expected frames with their versions", name, count));
  endtask

  // configuration words of a case, with the model following START and ARM
  task automatic run_config(input string name);
    logic [79:0] w;
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] address;
    case_started = 0;
    case_armed = 0;
    for (int i = 0; i < 4096; i++) begin
      w = cfg_words[i];
      address = w[75:64];
      case (w[79:76])
        4'h1: begin
          if (address == REG_CMD) begin
            case (w[35:32])
              OP_START: begin
                model_phase = shadow[REG_DATA0_LO / 4][0];
                awaiting_start = 0;
                case_started = 1;
              end
              OP_ARM: begin
                model_switch_time = {shadow[REG_SWITCH_SEC_HI / 4][15:0], shadow[REG_SWITCH_SEC_LO / 4],
                                     shadow[REG_SWITCH_NSEC / 4][29:0]};
                time_now = time_advance(model_switch_time, -1000000);
                time_limit = model_switch_time;
                time_clamp = 1;
                case_armed = 1;
              end
              OP_DISARM: case_armed = 0;
              default: ;
            endcase
          end
          if (address < 12'h080) shadow[address / 4] = w[63:32];
          reg_write(address, w[63:32]);
          if (address == REG_CMD && w[35:32] == OP_ARM) model_armed = 1;
          if (address == REG_CMD && w[35:32] == OP_DISARM) model_armed = 0;
        end
        4'h2: begin
          reg_read(address, value);
          if (((value ^ w[63:32]) & w[31:0]) != 0)
            fail($sformatf("case %s: cfg word %0d reads 0x%08x from 0x%03x, expected 0x%08x under mask 0x%08x", name,
                           i, value, address, w[63:32], w[31:0]));
        end
        4'h3: wait_idle(status);
        4'h4: wait_cycles(w[31:0]);
        4'hF: return;
        default: begin
          fail($sformatf("case %s: cfg word %0d has kind %0d", name, i, w[79:76]));
          return;
        end
      endcase
    end
    fail($sformatf("case %s: cfg.mem has no terminator", name));
  endtask

  // A case's frames wait until its configuration is written, since the streams
  // are still running from the case before.
  task automatic run_case(input string name);
    config_hold = 1;
    load_case(name);
    run_config(name);
    config_hold = 0;
    drain();
    note($sformatf("case %s done", name));
  endtask

  // The two cores of a port may finish close together, so a window that starts
  // on one core and ends on the other falls short by up to a message. An even
  // number of intervals is timed, which covers whole rounds of both cores.
  function automatic real window_interval(int p, longint from, longint to, output int count);
    longint first;
    longint last;
    longint previous;
    count = 0;
    first = 0;
    last = 0;
    previous = 0;
    foreach (completions[p][i])
      if (completions[p][i] >= from && completions[p][i] <= to) begin
        if (count == 0) first = completions[p][i];
        previous = last;
        last = completions[p][i];
        count++;
      end
    if (count % 2 == 0 && count > 0) begin
      last = previous;
      count--;
    end
    if (count < 3) return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  // message interval with one stream of every port loaded and the other idle
  localparam int SINGLE_MESSAGES = 32;

  task automatic single_stream_interval(input bit rx, input string label);
    real worst;
    int base [PORTS];
    longint window_start;
    longint window_end;
    real interval;
    int count;
    bit exhausted;
    bit steady;

    for (int p = 0; p < port_count; p++) begin
      base[p] = completions[p].size();
      for (int i = 0; i < SINGLE_MESSAGES; i++)
        if (rx) begin
          rx_number[p]++;
          queue_item(rx_frame(p, SA_RX, (i % 2) ? ID_B : ID_A, rx_number[p], (i % 2) ? key_b : key_a, (p + i) % 8,
                              30 + (i % 4) * 8));
        end else begin
          queue_item(tx_frame(p, SA_TX, (p + i) % 8, 30 + (i % 4) * 8));
        end
    end

    steady = 0;
    exhausted = 0;
    window_start = 0;
    while (!exhausted) begin
      @(posedge core_clk);
      if (!steady) begin
        steady = 1;
        for (int p = 0; p < port_count; p++) if (completions[p].size() - base[p] < 4) steady = 0;
        if (steady) window_start = cycle;
      end
      for (int p = 0; p < port_count; p++)
        if (send_queue[2 * p + rx].size() == 0 && current[2 * p + rx] == null) exhausted = 1;
    end
    window_end = cycle;
    drain();

    worst = 0.0;
    if (!steady || window_end - window_start < 400) begin
      fail($sformatf("workload: no steady window with %s alone (start %0d, end %0d)", label, window_start, window_end));
      return;
    end
    for (int p = 0; p < port_count; p++) begin
      interval = window_interval(p, window_start, window_end, count);
      if (count < 3) begin
        fail($sformatf("workload: port %0d completed %0d messages in the window with %s alone", p, count, label));
        continue;
      end
      note($sformatf("port %0d, %s alone: %0d messages in the window, one every %0.2f cycles", p, label, count,
                     interval));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE message_interval_%s_cycles %0.2f", label, worst);
    if (worst > 100.0)
      fail($sformatf("workload: a message every %0.2f cycles at the worst port with %s alone, limit 100", worst, label));
  endtask

  // runs
  task automatic run_workload();
    int offset [PORTS];
    int target [PORTS];
    int tx_frames;
    int taken;
    longint origin;
    longint window_start;
    longint window_end;
    real window_start_ns;
    real window_end_ns;
    real interval;
    real worst;
    int count;
    bit exhausted;
    bit steady;
    bit old_phase;
    bit placed;

    load_case("workload");
    run_config("workload");
    if (!case_started) start(0);
    if (!case_armed) begin
      model_switch_time = time_advance(time_now, 500000000);
      arm(model_switch_time);
    end
    check_status(ST_ARMED, 1, "armed");
    old_phase = model_phase;

    // the switch falls on the middle transmit frame of every port
    for (int p = 0; p < port_count; p++) begin
      tx_frames = send_queue[2 * p].size();
      target[p] = tx_frames / 2;
      taken = 0;
      foreach (send_queue[2 * p][i])
        if (send_queue[2 * p][i].beat_sop[0]) begin
          if (taken == target[p]) begin
            send_queue[2 * p][i].align = 1;
            break;
          end
          taken++;
        end
      offset[p] = (p % 2 == 0) ? 3 : 4;
    end
    keep_done = 1;

    // steady state: every port has completed four messages, until the first input runs dry
    placed = 0;
    fork
      begin
        place_switch(model_switch_time, offset, origin);
        placed = 1;
      end
    join_none
    steady = 0;
    exhausted = 0;
    window_start = 0;
    window_start_ns = 0.0;
    window_end = 0;
    window_end_ns = 0.0;
    while (!exhausted) begin
      @(posedge core_clk);
      if (!steady) begin
        steady = 1;
        for (int p = 0; p < port_count; p++) if (completions[p].size() < 4) steady = 0;
        if (steady) begin
          window_start = cycle;
          window_start_ns = $realtime;
        end
      end
      for (int s = 0; s < stream_count; s++) if (send_queue[s].size() == 0 && current[s] == null) exhausted = 1;
      if (cycle > 200000) break;
    end
    window_end = cycle;
    window_end_ns = $realtime;
    drain();
    while (!placed) @(posedge core_clk);

    if (!steady || window_end - window_start < 400) begin
      fail($sformatf("workload: no steady window of full load (start %0d, end %0d)", window_start, window_end));
    end else begin
      worst = 0.0;
      for (int p = 0; p < port_count; p++) begin
        interval = window_interval(p, window_start, window_end, count);
        if (count < 3) begin
          fail($sformatf("workload: port %0d completed %0d messages in the window", p, count));
          continue;
        end
        note($sformatf("port %0d: %0d messages in the window, one every %0.2f cycles", p, count, interval));
        if (interval > worst) worst = interval;
      end
      $display("FIGURE message_interval_cycles %0.2f", worst);
      $display("FIGURE peak_start_ns %0.3f", window_start_ns);
      $display("FIGURE peak_end_ns %0.3f", window_end_ns);
      if (worst > 100.0) fail($sformatf("workload: a message every %0.2f cycles at the worst port, limit 100", worst));
    end

    switch_figure(origin, old_phase, 16'h0000, 16'h0000);
    if (switch_new_first == NEVER) begin
      fail("workload: no transmit frame near the switch left with the new key");
    end else begin
      if (switch_old_last != switch_new_first - 1)
        note($sformatf("key switch under load: last old first beat at offset %0d, first new at %0d", switch_old_last,
                       switch_new_first));
      if (switch_new_first > 5) fail($sformatf("workload: the key switch took %0d cycles, limit 5", switch_new_first));
    end
    check_status(ST_KEY_PHASE, !old_phase, "key_phase");

    // Under full load the outputs stall the inputs, so first beats cannot be
    // placed on both sides of the switch. One more switch, with every port
    // idle and first beats at offsets 3 and 4, gives the exact figure.
    setup_standard(model_phase);
    for (int p = 0; p < port_count; p++) offset[p] = (p % 2 == 0) ? 3 : 4;
    aligned_switch(time_advance(time_now, 200000), offset, model_phase ? ID_B : ID_A, model_phase ? ID_A : ID_B);
    if (switch_new_first != 4 || switch_old_last != 3)
      fail($sformatf("workload: first beats at offsets 3 and 4 did not bracket the switch (%0d, %0d)", switch_old_last,
                     switch_new_first));
    $display("FIGURE key_switch_cycles %0d", switch_new_first);
    check_counters(8'hFF);

    // transmit alone, then receive alone
    single_stream_interval(0, "transmit");
    single_stream_interval(1, "receive");
    check_counters(8'hFF);
  endtask

  // ten-beat frames of the latency table, then the longest headers with two and three blocks
  localparam int LATENCY_MESSAGE [4] = '{0, 1, 9, 11};
  localparam int LATENCY_BEATS [4] = '{10, 10, 15, 19};
  localparam int LATENCY_CYCLES [4] = '{221, 223, 228, 297};

  // Each stream holds a finished result in each core's slot and one in its parking register
  // while its output is held, so three frames leave back to back once ready rises. The first is
  // hashed before the others arrive, so the second must take the core with the empty slot. The
  // fourth waits for a slot and is not judged.
  localparam int HELD_FIRST = 400;
  localparam int HELD_WAIT = 1500;
  localparam int HELD_GAP = 32;

  task automatic held_results(input bit rx);
    frame_item held [PORTS][4];
    longint gap;
    for (int p = 0; p < port_count; p++) ready_low[2 * p + rx] = 1;
    for (int i = 0; i < 4; i++) begin
      if (i == 1) wait_cycles(HELD_FIRST);
      for (int p = 0; p < port_count; p++) begin
        if (rx) begin
          rx_number[p]++;
          held[p][i] = rx_frame(p, SA_RX, (i % 2) ? ID_B : ID_A, rx_number[p], (i % 2) ? key_b : key_a, (p + i) % 8, 71);
        end else begin
          held[p][i] = tx_frame(p, SA_TX, (p + i) % 8, 71);
        end
        held[p][i].dispatch_by = 0;
        queue_item(held[p][i]);
      end
    end
    wait_cycles(HELD_WAIT);
    for (int p = 0; p < port_count; p++) ready_low[2 * p + rx] = 0;
    drain();

    for (int p = 0; p < port_count; p++)
      for (int i = 1; i < 3; i++) begin
        gap = held[p][i].out_sop_cycle - held[p][i - 1].out_eop_cycle;
        if (p == 0) note($sformatf("%s held results: frame %0d starts %0d cycles after frame %0d ends", stream_name(rx, 1),
                                   i, gap, i - 1));
        if (held[p][i].out_sop_cycle < 0 || gap > HELD_GAP)
          fail($sformatf("latency: %s frame %0d of three held results started %0d cycles after the one before, at most %0d expected",
                         stream_name(2 * p + rx, 1), i, gap, HELD_GAP));
      end
  endtask

  task automatic check_back_to_back(input frame_item held [PORTS][4], input bit rx, input string what);
    longint gap;
    for (int p = 0; p < port_count; p++)
      for (int i = 1; i < 4; i++) begin
        gap = held[p][i].out_sop_cycle - held[p][i - 1].out_eop_cycle;
        if (p == 0) note($sformatf("%s: frame %0d starts %0d cycles after frame %0d ends", what, i, gap, i - 1));
        if (held[p][i].out_sop_cycle < 0 || gap > HELD_GAP)
          fail($sformatf("latency: %s frame %0d of four held results (%s) started %0d cycles after the one before, at most %0d expected",
                         stream_name(2 * p + rx, 1), i, what, gap, HELD_GAP));
      end
  endtask

  // Receive frames with rxo_ready held, each sent once the one before has been hashed, which takes
  // at most its uncontended latency. The first waits at the output, the next two fill both slots,
  // and the fourth takes the first core and parks the finished result of its slot. That result
  // fails its ICV on the even ports and passes on the odd ones, and must keep its outcome through
  // the parking register.
  task automatic held_results_parked_done();
    frame_item held [PORTS][4];
    parse_t parsed;
    for (int p = 0; p < port_count; p++) ready_low[2 * p + 1] = 1;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < port_count; p++) begin
        rx_number[p]++;
        held[p][i] = rx_frame(p, SA_RX, ID_A, rx_number[p], key_a, 0, 71);
        if (i == 1 && p % 2 == 0) begin
          parsed = parse_frame(held[p][i].bytes);
          held[p][i].bytes[parsed.tlv + 29] ^= 8'h01;
          held[p][i].set_bytes(held[p][i].bytes);
        end
        held[p][i].dispatch_by = 0;
        queue_item(held[p][i]);
      end
      for (int p = 0; p < port_count; p++) wait_taken(held[p][i], 1);
      wait_cycles(LATENCY_CYCLES[1]);
    end
    for (int p = 0; p < port_count; p++) ready_low[2 * p + 1] = 0;
    drain();

    for (int p = 0; p < port_count; p++)
      if (held[p][1].code != (p % 2 == 0 ? ICV_FAIL : PASS))
        fail($sformatf("latency: %s parked finished result left with %s, %s expected", stream_name(2 * p + 1, 1),
                       code_name(held[p][1].code), code_name(p % 2 == 0 ? ICV_FAIL : PASS)));
    check_back_to_back(held, 1, "receive results parked when finished");
  endtask

  // With txo_ready held, two transmit results fill both slots. A receive frame then takes the
  // first core, and a transmit frame of a receive association takes the second, parks its result
  // and frees the slot at resolution. The last frame must take that slot while the parking
  // register is full, so it is hashed while the output is held and leaves within HELD_GAP of the
  // frame before. A dispatcher that left it waiting for a slot would start its three blocks
  // (195 cycles) only when the first frame leaves, about 170 cycles too late.
  task automatic held_results_slot_freed();
    frame_item held [PORTS][4];
    frame_item receive [PORTS];
    for (int p = 0; p < port_count; p++) ready_low[2 * p] = 1;
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < port_count; p++) begin
        held[p][i] = tx_frame(p, SA_TX, 0, 71);
        held[p][i].dispatch_by = 0;
        queue_item(held[p][i]);
      end
      for (int p = 0; p < port_count; p++) wait_taken(held[p][i], 1);
      wait_cycles(LATENCY_CYCLES[0]);
    end

    for (int p = 0; p < port_count; p++) begin
      rx_number[p]++;
      receive[p] = rx_frame(p, SA_RX, ID_A, rx_number[p], key_a, 0, 71);
      receive[p].dispatch_by = 0;
      queue_item(receive[p]);
    end
    // the receive descriptor is granted before the next transmit one arrives
    for (int p = 0; p < port_count; p++) wait_taken(receive[p], 1);
    wait_cycles(10);
    for (int p = 0; p < port_count; p++) begin
      held[p][2] = tx_frame(p, SA_RX, 0, 71);
      held[p][3] = tx_frame(p, SA_TX, 0, 71);
      held[p][3].dispatch_by = 0;
      queue_item(held[p][2]);
      queue_item(held[p][3]);
    end
    for (int p = 0; p < port_count; p++) wait_taken(held[p][3], 1);
    wait_cycles(LATENCY_CYCLES[0]);
    for (int p = 0; p < port_count; p++) ready_low[2 * p] = 0;
    drain();

    for (int p = 0; p < port_count; p++)
      if (held[p][2].code != UNKNOWN_SA)
        fail($sformatf("latency: %s frame of a receive association left with %s, UNKNOWN_SA expected",
                       stream_name(2 * p, 1), code_name(held[p][2].code)));
    check_back_to_back(held, 0, "transmit results beside a slot freed at resolution");
  endtask

  task automatic run_latency();
    int latency [PORTS][14];
    int beats [PORTS][14];
    int worst2;
    int worst3;
    int worst_trailing;
    int best_trailing;
    int base;
    int unsigned seed;
    string direction [2] = '{"transmit", "receive"};
    frame_item f [PORTS];
    rx_number = '{default: 0};
    worst2 = 0;
    worst3 = 0;
    worst_trailing = 0;
    best_trailing = 1000;
    for (int m = 0; m < 14; m++) begin
      for (int p = 0; p < port_count; p++) begin
        rx_number[p]++;
        seed = $urandom;
        case (m)
          0: f[p] = tx_frame(p, SA_TX, 0, 71);
          1: f[p] = rx_frame(p, SA_RX, ID_A, rx_number[p], key_a, 0, 71);
          2: f[p] = tx_frame(p, SA_TX, 3 + p % 5, 60);
          3: f[p] = rx_frame(p, SA_RX, ID_B, rx_number[p], key_b, 7 - p % 5, 50);
          4: f[p] = tx_frame(p, SA_TX_ONE, p % 8, 20);
          5: f[p] = rx_frame(p, SA_RX_ONE, ID_C, rx_number[p], key_c, (p + 3) % 8, 12);
          6: f[p] = tx_frame(p, SA_TX, 0, 82);
          7: f[p] = rx_frame(p, SA_RX, ID_A, rx_number[p], key_a, 0, 82);

          // longest headers: two VLAN tags, IPv4 with IHL 15, then messageLength 135 or 199
          8, 10: f[p] = make_item(p, 0, ipv4_frame(ptp_message(0, m == 8 ? 71 : 135, SA_TX, seed ^ 32'h5A5A_0000, ~seed, seed),
                                                   15, 319, 0, 2, 0, seed));
          9, 11: f[p] = make_item(p, 1, sign_frame(ipv4_frame(ptp_message(0, m == 9 ? 71 : 135, SA_RX, ID_A, rx_number[p], seed),
                                                              15, 319, 0, 2, 0, seed), key_a));

          // the same two-block frames with 116 to 172 bytes after the message, 341 to 397 bytes in all
          12: f[p] = make_item(p, 0, ipv4_frame(ptp_message(0, 71, SA_TX, seed ^ 32'h5A5A_0000, ~seed, seed),
                                                15, 319, 0, 2, 116 + 8 * p, seed));
          default: f[p] = make_item(p, 1, sign_frame(ipv4_frame(ptp_message(0, 71, SA_RX, ID_A, rx_number[p], seed),
                                                                15, 319, 0, 2, 116 + 8 * p, seed), key_a));
        endcase
        f[p].dispatch_by = 0;
        queue_item(f[p]);
      end
      drain();
      for (int p = 0; p < port_count; p++) begin
        latency[p][m] = int'(f[p].out_eop_cycle - f[p].eop_cycle);
        beats[p][m] = f[p].beat_data.size();
        if (m >= 12) begin
          if (latency[p][m] > worst_trailing) worst_trailing = latency[p][m];
          if (latency[p][m] < best_trailing) best_trailing = latency[p][m];
        end else if (m == 6 || m == 7 || m == 10 || m == 11) begin
          if (latency[p][m] > worst3) worst3 = latency[p][m];
        end else if (latency[p][m] > worst2) begin
          worst2 = latency[p][m];
        end
      end
      note($sformatf("message %0d: %0d bytes, latency %0d %0d %0d %0d %0d %0d %0d %0d", m, f[0].bytes.size(),
                     latency[0][m], latency[1][m], latency[2][m], latency[3][m], latency[4][m], latency[5][m],
                     latency[6][m], latency[7][m]));
    end
    $display("FIGURE tag_latency_cycles %0d", worst2);
    $display("FIGURE tag_latency_3block_cycles %0d", worst3);
    $display("FIGURE tag_latency_trailing_cycles %0d", worst_trailing);
    if (worst2 > 230) fail($sformatf("latency: two-block messages take up to %0d cycles, limit 230", worst2));

    // the as-built figures of the specification, exactly, in both directions
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 4; k++) begin
        int m;
        m = LATENCY_MESSAGE[k];
        if (beats[p][m] != LATENCY_BEATS[k] || latency[p][m] != LATENCY_CYCLES[k])
          fail($sformatf("latency: port %0d %s frame of %0d beats took %0d cycles, %0d beats and exactly %0d cycles expected",
                         p, direction[m % 2], beats[p][m], latency[p][m], LATENCY_BEATS[k], LATENCY_CYCLES[k]));
      end
    if (best_trailing != 233 || worst_trailing != 238)
      fail($sformatf("latency: frames with 116 to 172 bytes after the message took %0d to %0d cycles, 233 to 238 expected",
                     best_trailing, worst_trailing));

    // 65 cycles a further block and one a further beat, against the two-block frame of the same headers
    for (int p = 0; p < port_count; p++)
      for (int m = 6; m < 14; m++) begin
        if (m == 6 || m == 7 || m == 10 || m == 11) begin
          base = m < 8 ? m - 6 : m - 2;
          if (latency[p][m] != latency[p][base] + 65 + beats[p][m] - beats[p][base])
            fail($sformatf("latency: port %0d three-block %s message took %0d cycles, not the two-block one's %0d, 65 and %0d beats",
                           p, direction[m % 2], latency[p][m], latency[p][base], beats[p][m] - beats[p][base]));
        end
        if (m >= 12 && latency[p][m] != latency[p][m - 4] + beats[p][m] - beats[p][m - 4])
          fail($sformatf("latency: port %0d %s frame of %0d beats took %0d cycles, not %0d and one a further beat",
                         p, direction[m % 2], beats[p][m], latency[p][m], latency[p][m - 4]));
      end

    // The uncontended frames above all take the first hash core. Here a receive frame follows a
    // transmit frame of its port by ten cycles and takes the second core, and nothing it asks
    // for is busy then, so it must give the same figure.
    for (int p = 0; p < port_count; p++) begin
      f[p] = tx_frame(p, SA_TX, 0, 71);
      queue_item(f[p]);
    end
    for (int p = 0; p < port_count; p++) wait_taken(f[p], 1);
    wait_cycles(10);
    for (int p = 0; p < port_count; p++) begin
      rx_number[p]++;
      f[p] = rx_frame(p, SA_RX, ID_A, rx_number[p], key_a, 0, 71);
      f[p].dispatch_by = 0;
      queue_item(f[p]);
    end
    drain();
    for (int p = 0; p < port_count; p++) begin
      base = int'(f[p].out_eop_cycle - f[p].eop_cycle);
      if (base != LATENCY_CYCLES[1])
        fail($sformatf("latency: port %0d receive frame on the second core took %0d cycles, exactly %0d expected", p,
                       base, LATENCY_CYCLES[1]));
    end
    note($sformatf("receive frames on the second core: latency %0d", f[0].out_eop_cycle - f[0].eop_cycle));

    held_results(0);
    held_results(1);
    held_results_parked_done();
    held_results_slot_freed();

    if (worst3 > 230) note($sformatf("three-block messages take up to %0d cycles and miss the 230-cycle requirement", worst3));
    if (worst2 > 216) note($sformatf("two-block messages take up to %0d cycles, over the 216 of the latency table", worst2));
    check_counters(8'hFF);
  endtask

  task automatic queue_rx_numbers(input int port, input int sa, input logic [15:0] key_id, input logic [511:0] key,
                                  input logic [31:0] numbers [$]);
    foreach (numbers[i]) queue_item(rx_frame(port, sa, {16'h0000, key_id}, numbers[i], key, i % 8, 10 + i % 30));
  endtask

  task automatic check_sequence(input logic [7:0] ports, input int sa, input bit transmit);
    logic [63:0] value;
    logic [63:0] expected;
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p]) continue;
      read_result(OP_READ_SEQ, p, sa, value);
      expected = model_sequence(p, sa);
      if (transmit ? value[31:0] != expected[31:0] : value != expected)
        fail($sformatf("port %0d association %0d: sequence word 0x%016x, the model holds 0x%016x", p, sa, value,
                       expected));
    end
  endtask

  task automatic run_replay();
    logic [31:0] numbers [$];
    frame_item looped [$];
    frame_item copy;
    int q;

    // window rules on every port
    numbers = '{1000, 1001, 1001, 999, 999, 1010, 1000, 980, 979, 978, 32'd1010 + 32'h8000_0000,
                32'd1009 + 32'h8000_0000, 1011};
    for (int p = 0; p < port_count; p++) queue_rx_numbers(p, SA_RX, ID_A, key_a, numbers);
    drain();
    check_sequence(8'hFF, SA_RX, 0);

    // wrap, then a failed ICV that must not move the window
    sa_reset(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), {1'b1, 31'd0, 32'hFFFF_FFF0});
    numbers = '{32'hFFFF_FFFF, 32'h0000_0005, 32'hFFFF_FFF8, 32'hFFFF_FFFF, 32'h0000_0004};
    for (int p = 0; p < port_count; p++) begin
      queue_rx_numbers(p, SA_RX, ID_B, key_b, numbers);
      queue_item(rx_frame(p, SA_RX, ID_A, 32'h10, key_b));
      queue_item(rx_frame(p, SA_RX, ID_A, 32'h10, key_a));
      queue_item(rx_frame(p, SA_RX, ID_A, 32'h10, key_a));
    end
    drain();
    check_sequence(8'hFF, SA_RX, 0);

    // a jump of 32 or more clears the window, and a preset window is honoured
    numbers = '{100, 98, 200, 170, 168, 169};
    for (int p = 0; p < port_count; p++) queue_rx_numbers(p, SA_RX, ID_A, key_a, numbers);
    drain();
    sa_reset(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), {1'b1, 31'b101, 32'd500});
    numbers = '{499, 498, 497, 496, 500, 501};
    for (int p = 0; p < port_count; p++) queue_rx_numbers(p, SA_RX, ID_A, key_a, numbers);
    drain();
    check_sequence(8'hFF, SA_RX, 0);

    // transmit numbers wrap
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 4; i++) queue_item(tx_frame(p, SA_TX_ONE, i, 20));
    drain();
    check_sequence(8'hFF, SA_TX_ONE, 1);

    // message types interleaved on one transmit association of an even port, looped into the odd port beside it
    keep_done = 1;
    for (int p = 0; p < port_count; p += 2)
      for (int i = 0; i < 8; i++)
        case (i % 4)
          0: queue_item(tx_frame(p, SA_TX, p % 8, 10, 4'h0));
          1: queue_item(tx_frame(p, SA_TX, p % 8, 10, 4'h8));
          2: queue_item(tx_frame(p, SA_TX, p % 8, 30, 4'hB));
          default: queue_item(tx_frame(p, SA_TX, p % 8, 20, 4'h9));
        endcase
    drain();
    keep_done = 0;
    sa_reset(8'hAA, SA_TX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    for (int p = 0; p < port_count; p += 2) begin
      q = p + 1;
      foreach (done_frames[2 * p][i]) begin
        if (done_frames[2 * p][i].code != PASS) fail($sformatf("p%0d_txo frame %0d not tagged", p, i));
        looped.push_back(make_item(q, 1, done_frames[2 * p][i].seen));
      end
    end
    foreach (looped[i]) queue_item(looped[i]);
    drain();
    for (int i = 0; i < looped.size(); i += 3) begin
      copy = make_item(looped[i].port, 1, looped[i].bytes);
      queue_item(copy);
    end
    drain();
    foreach (looped[i])
      if (looped[i].code != PASS) fail($sformatf("p%0d_rxo frame %0d: a tagged frame looped back left with %s",
                                                 looped[i].port, looped[i].number, code_name(looped[i].code)));
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
    check_sequence(8'hAA, SA_TX, 0);
    check_sequence(8'h55, SA_TX, 1);
    check_counters(8'hFF);
  endtask

  // a UDP frame whose checksum after tagging sums to zero, so it must leave as 0xFFFF
  function automatic bytes_t zero_sum_frame(bytes_t message, bit ipv6, logic [15:0] key_id,
                                            logic [31:0] number, logic [511:0] key);
    /* verilator no_inline_task */
    bytes_t f;
    bytes_t out;
    parse_t parsed;
    logic [31:0] sum;
    int address;
    f = ipv6 ? ipv6_frame(message) : ipv4_frame(message);
    parsed = parse_frame(f);
    out = tag_frame(f, parsed, key_id, number, key);
    sum = {16'h0000, ~udp_checksum(out, parsed.l3, parsed.udp, parsed.ipv6)};
    address = ipv6 ? parsed.l3 + 22 : parsed.l3 + 14;
    sum = {f[address], f[address + 1]} + {16'h0000, ~fold(sum)};
    put16(f, address, fold(sum));
    if (!ipv6) begin
      put16(f, parsed.l3 + 10, 16'h0000);
      put16(f, parsed.l3 + 10, ipv4_header_checksum(f, parsed.l3));
    end
    put16(f, parsed.udp + 6, udp_checksum(f, parsed.l3, parsed.udp, parsed.ipv6));
    return f;
  endfunction

  task automatic run_errors();
    bytes_t m;
    bytes_t f;
    frame_item item;
    parse_t parsed;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] saved [2];
    logic [63:0] word;
    int p;

    // frames that leave with a checksum of 0xFFFF, first on port 6
    f = zero_sum_frame(ptp_message(0, 10, SA_TX, 32'h1234_5678, 32'h9ABC_DEF0, 77), 0, ID_A,
                       model_sequence(6, SA_TX), key_a);
    queue_item(make_item(6, 0, f));
    f = zero_sum_frame(ptp_message(9, 20, SA_TX, 32'h0, 32'h0, 78), 1, ID_A, model_sequence(6, SA_TX) + 1, key_a);
    queue_item(make_item(6, 0, f));

    // not PTP
    p = 0;
    m = ptp_message(0, 10, SA_TX, 0, 0, 1);
    f = l2_frame(m);
    put16(f, 12, 16'h0806);
    queue_item(make_item(p++ % 8, 0, f));
    // an SPP of 128 or more names no association, whatever its low bits name
    for (int q = 0; q < port_count; q++) begin
      queue_item(tx_frame(q, 128 + SA_TX, 0, 10));
      queue_item(rx_frame(q, 128 + SA_RX, ID_A, 32'd77, key_a));
    end

    // nonzero padding right behind the PTP message stays out of the checksum update
    for (int q = 0; q < port_count; q++) begin
      f = ipv4_frame(ptp_message(0, 10, SA_TX, 32'h0, 32'h0, 90 + q));
      for (int k = 0; k < 5; k++) f.push_back(8'hA5 ^ 8'(k));
      queue_item(make_item(q, 0, f));
      f = ipv6_frame(ptp_message(0, 10, SA_TX, 32'h0, 32'h0, 100 + q));
      for (int k = 0; k < 3; k++) f.push_back(8'h5A ^ 8'(k));
      queue_item(make_item(q, 0, f));
    end
    // one bit short of 0x88F7, on both streams
    f = l2_frame(m);
    put16(f, 12, 16'h88F6);
    queue_item(make_item(p % 8, 0, f));
    queue_item(make_item(p++ % 8, 1, f));
    f = l2_frame(m);
    put16(f, 12, 16'h88E7);
    queue_item(make_item(p++ % 8, 0, f));
    f = ipv4_frame(m);
    f[14 + 9] = 8'd6;
    queue_item(make_item(p++ % 8, 0, f));
    f = ipv4_frame(m);
    f[14 + 6] = 8'h20;
    queue_item(make_item(p++ % 8, 1, f));
    f = ipv4_frame(m);
    f[14 + 7] = 8'h05;
    queue_item(make_item(p++ % 8, 0, f));
    queue_item(make_item(p++ % 8, 1, ipv4_frame(m, 5, 321)));
    f = ipv6_frame(m);
    f[14 + 6] = 8'd6;
    queue_item(make_item(p++ % 8, 0, f));
    f = l2_frame(m, 2);
    f.insert(22, 8'h00);
    f.insert(22, 8'h05);
    f.insert(22, 8'h00);
    f.insert(22, 8'h81);
    queue_item(make_item(p++ % 8, 1, f));
    f = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    queue_item(make_item(p++ % 8, 0, f));
    f = ipv4_frame(m);
    f[14] = 8'h55;
    queue_item(make_item(p++ % 8, 0, f));
    f = ipv4_frame(m);
    f[14] = 8'h44;
    queue_item(make_item(p++ % 8, 1, f));

    // malformed, no TLV, no sequence number, bad TLV
    queue_item(make_item(p++ % 8, 0, l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 2, 8'h02, 26, 1))));
    f = l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 3));
    put16(f, 16, get16(f, 16) + 1);
    queue_item(make_item(p++ % 8, 1, f));
    m = ptp_message(0, 10, SA_TX, 0, 0, 4);
    m = m[0:43];
    put16(m, 2, 44);
    queue_item(make_item(p++ % 8, 0, l2_frame(m)));
    m = ptp_message(0, 10, SA_TX, 0, 0, 5);
    put16(m, m.size() - 30, 16'h0003);
    queue_item(make_item(p++ % 8, 1, l2_frame(m)));
    m = ptp_message(0, 14, SA_TX, 0, 0, 6);
    m = m[0:m.size() - 5];
    put16(m, 2, m.size());
    put16(m, m.size() - 30, 16'h1234);
    put16(m, m.size() - 26, 16'h8009);
    put16(m, m.size() - 24, 22);
    m[m.size() - 21] = 8'h00;
    queue_item(make_item(p++ % 8, 0, l2_frame(m)));
    queue_item(make_item(p++ % 8, 0, l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 7, 8'h02, 24))));
    queue_item(make_item(p++ % 8, 1, l2_frame(ptp_message(0, 10, SA_RX, 0, 0, 8, 8'h03))));
    queue_item(make_item(p++ % 8, 0, l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 9, 8'h06))));
    queue_item(make_item(p++ % 8, 1, l2_frame(ptp_message(0, 10, SA_RX, 0, 0, 10, 8'hF8))));

    // associations and keys
    queue_item(make_item(p++ % 8, 0, l2_frame(ptp_message(0, 10, 200, 0, 0, 11))));
    queue_item(make_item(p++ % 8, 1, l2_frame(ptp_message(0, 10, 129, 0, 0, 11))));
    queue_item(tx_frame(p++ % 8, SA_NONE));
    queue_item(tx_frame(p++ % 8, SA_RX));
    queue_item(rx_frame(p++ % 8, SA_TX, ID_A, 5, key_a));
    queue_item(rx_frame(p++ % 8, SA_RX, 32'h0001_0000 | ID_A, 5, key_a));
    queue_item(rx_frame(p++ % 8, SA_RX, 32'h0000_0BAD, 5, key_a));
    queue_item(rx_frame(p++ % 8, SA_RX_ONE, 32'h0000_0000, 5, key_c));

    // integrity and replay on port 5, where the order is fixed
    queue_item(rx_frame(5, SA_RX, ID_A, 7, key_b));
    item = rx_frame(5, SA_RX, ID_A, 8, key_a);
    item.bytes[14 + 9] ^= 8'h40;
    item.set_bytes(item.bytes);
    queue_item(item);
    item = rx_frame(5, SA_RX, ID_A, 9, key_a, 0, 10);
    item.bytes[item.bytes.size() - 40] ^= 8'h01;
    item.set_bytes(item.bytes);
    queue_item(item);
    m = ptp_message(0, 10, SA_RX, ID_A, 10, 12);
    f = sign_frame(l2_frame(m, 0, 9), key_a);
    f[f.size() - 3] = 8'h5A;
    queue_item(make_item(5, 1, f));
    item = rx_frame(5, SA_RX, ID_A, 11, key_a);
    queue_item(item);
    queue_item(make_item(5, 1, item.bytes));

    // every framing tagged and checked, odd lengths and padding included
    for (int i = 0; i < 16; i++) begin
      queue_item(tx_frame(i % 8, SA_TX, i % 8, 11 + i));
      queue_item(rx_frame(i % 8, SA_RX, ID_B, 100 + i, key_b, (i + 5) % 8, 9 + i));
    end
    queue_item(tx_frame(3, SA_TX, 6, 20));
    drain();

    // drop rules: a 40-beat frame, a 32-beat frame, a frame cut by a new sop, and a stray beat
    item = make_item(1, 0, l2_frame(ptp_message(0, 570, SA_TX, 0, 0, 13)));
    item.dropped = 1;
    queue_item(item);
    queue_item(tx_frame(1, SA_TX, 0, 434));
    item = make_item(2, 1, l2_frame(ptp_message(0, 100, SA_RX, 0, 0, 14)));
    item.beat_data = item.beat_data[0:2];
    item.beat_sop = item.beat_sop[0:2];
    item.beat_eop = '{0, 0, 0};
    item.beat_empty = '{0, 0, 0};
    item.dropped = 1;
    queue_item(item);
    queue_item(rx_frame(2, SA_RX, ID_A, 400, key_a));
    item = make_item(7, 0, l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 15)));
    item.beat_data = item.beat_data[1:1];
    item.beat_sop = '{0};
    item.beat_eop = '{1};
    item.beat_empty = '{0};
    item.dropped = 1;
    item.stray = 1;
    skip_drop_count[7] = 1;
    queue_item(item);
    queue_item(tx_frame(7, SA_TX, 5, 30));
    drain();
    check_counters(8'hFF);

    // outcomes changing between frames under backpressure
    for (int s = 0; s < stream_count; s++) ready_percent[s] = 25;
    for (int q = 0; q < port_count; q++)
      for (int i = 0; i < 6; i++) begin
        queue_item(tx_frame(q, SA_TX, (q + i) % 8, 10 + 4 * i));
        queue_item(rx_frame(q, SA_RX, ID_B, 1000 + i, key_b, (q + i + 2) % 8, 10 + 4 * i));
        f = l2_frame(ptp_message(0, 10, SA_TX, 0, 0, 20 + i));
        put16(f, 12, 16'h0806);
        queue_item(make_item(q, 0, f));
        queue_item(make_item(q, 1, f));
      end
    drain();
    for (int s = 0; s < stream_count; s++) ready_percent[s] = 100;
    check_counters(8'hFF);

    // register access rules
    expect_error(0, REG_ID, 0, 3'd0, "byte size");
    expect_error(1, REG_DATA0_LO, 0, 3'd1, "halfword size");
    expect_error(0, 12'h002, 0, 3'd2, "unaligned");
    expect_error(0, 12'h00C, 0, 3'd2, "unmapped");
    expect_error(1, 12'h028, 0, 3'd2, "unmapped");
    expect_error(0, 12'h100, 0, 3'd2, "unmapped");
    reg_write(REG_SWITCH_NSEC, 32'hFFFF_FFFF);
    reg_read(REG_SWITCH_NSEC, value);
    if (value != 32'h3FFF_FFFF) fail($sformatf("SWITCH_NSEC reads 0x%08x after writing all ones", value));
    reg_write(REG_SWITCH_SEC_HI, 32'hFFFF_FFFF);
    reg_read(REG_SWITCH_SEC_HI, value);
    if (value != 32'h0000_FFFF) fail($sformatf("SWITCH_SEC_HI reads 0x%08x after writing all ones", value));
    reg_write(REG_DATA1_HI, 32'hA5A5_5A5A);
    reg_read(REG_DATA1_HI, value);
    if (value != 32'hA5A5_5A5A) fail($sformatf("CMD_DATA1_HI reads 0x%08x", value));
    reg_write(REG_DATA0_HI, 32'h3C3C_C3C3);
    reg_read(REG_DATA0_HI, value);
    if (value != 32'h3C3C_C3C3) fail($sformatf("CMD_DATA0_HI reads 0x%08x", value));
    reg_write(REG_SWITCH_SEC_LO, 32'h89AB_CDEF);
    reg_read(REG_SWITCH_SEC_LO, value);
    if (value != 32'h89AB_CDEF) fail($sformatf("SWITCH_SEC_LO reads 0x%08x", value));

    // CMD reads zero, read-only registers ignore writes
    reg_read(REG_CMD, value);
    if (value != 32'h0) fail($sformatf("CMD reads 0x%08x", value));
    read_status(status);
    reg_read(REG_RDATA_LO, saved[0]);
    reg_read(REG_RDATA_HI, saved[1]);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RDATA_LO, ~saved[0]);
    reg_write(REG_RDATA_HI, ~saved[1]);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08x after a write", value));
    reg_read(REG_STATUS, value);
    if (value != status) fail($sformatf("STATUS reads 0x%08x after a write, 0x%08x before", value, status));
    reg_read(REG_RDATA_LO, value);
    if (value != saved[0]) fail($sformatf("RDATA_LO reads 0x%08x after a write, 0x%08x before", value, saved[0]));
    reg_read(REG_RDATA_HI, value);
    if (value != saved[1]) fail($sformatf("RDATA_HI reads 0x%08x after a write, 0x%08x before", value, saved[1]));

    // writes while a command is busy have no effect
    for (int i = 0; i < 16; i++) reg_write(REG_KEY0 + 12'(4 * i), key_d[511 - 32 * i -: 32]);
    reg_write(REG_DATA0_LO, 32'h1111_2222);
    reg_write(REG_CMD, {8'h00, 8'(SLOT_E), 8'hFF, 4'h0, 4'(OP_KEY_WRITE)});
    expect_error(1, REG_KEY0, 32'hDEAD_BEEF, 3'd2, "KEY0 while busy");
    expect_error(1, REG_DATA0_LO, 32'hDEAD_BEEF, 3'd2, "CMD_DATA0_LO while busy");
    expect_error(1, REG_SWITCH_NSEC, 32'h1, 3'd2, "SWITCH_NSEC while busy");
    expect_error(1, REG_CMD, {8'h00, 8'(SLOT_D), 8'hFF, 4'h0, 4'(OP_KEY_WRITE)}, 3'd2, "CMD while busy");
    for (int i = 0; i < PORTS; i++) begin
      key_value[i][SLOT_E].push_back(key_d);
      key_issue[i][SLOT_E].push_back(cycle);
      key_done[i][SLOT_E].push_back(cycle);
    end
    wait_idle(status);
    reg_read(REG_KEY0, value);
    if (value != key_d[511:480]) fail($sformatf("KEY0 reads 0x%08x after a refused write", value));
    reg_read(REG_DATA0_LO, value);
    if (value != 32'h1111_2222) fail($sformatf("CMD_DATA0_LO reads 0x%08x after a refused write", value));
    reg_read(REG_SWITCH_NSEC, value);
    if (value != 32'h3FFF_FFFF) fail($sformatf("SWITCH_NSEC reads 0x%08x after a refused write", value));
    sa_reset(8'hFF, 70, sa_word(1, 0, 16'h0505, SLOT_E, 1, 16'h0, 0, 0), 64'h0);
    for (int p2 = 0; p2 < port_count; p2++) queue_item(rx_frame(p2, 70, 32'h0505, 1, key_d));
    drain();

    // unknown op values end at once with no effect
    read_result(OP_READ_SA, 3, 70, word);
    simple_command(0, 8'hFF, 70);
    simple_command(12, 8'hFF, 70);
    simple_command(15, 8'hFF, 70);
    read_result(OP_READ_SA, 3, 70, word);
    if (word != model_association(3, 70)) fail($sformatf("association 70 reads 0x%016x", word));

    // reads of several ports and of none
    sa_write(8'h04, 72, sa_word(1, 0, 16'h0202, SLOT_A, 1, 16'h0, 0, 0));
    sa_write(8'h20, 72, sa_word(1, 1, 16'h0505, SLOT_B, 1, 16'h0, 0, 0));
    read_selected(OP_READ_SA, 8'h64, 72, word);
    if (word != model_association(2, 72))
      fail($sformatf("READ_SA of ports 2, 5 and 6 returns 0x%016x, port 2 holds 0x%016x", word, model_association(2, 72)));
    read_selected(OP_READ_SA, 8'hE0, 72, word);
    if (word != model_association(5, 72))
      fail($sformatf("READ_SA of ports 5 to 7 returns 0x%016x, port 5 holds 0x%016x", word, model_association(5, 72)));
    read_selected(OP_READ_SA, 8'h00, 72, word);
    if (word != 64'h0) fail($sformatf("READ_SA with no port selected returns 0x%016x", word));
    check_status(ST_RUNNING, 1, "running");
    check_counters(8'hFF);
  endtask

  task automatic wait_taken(input frame_item f, input bit last_beat);
    int waited;
    waited = 0;
    while ((last_beat ? f.eop_cycle : f.sop_cycle) < 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("%s frame %0d never taken", stream_name(2 * f.port + f.rx, 0), f.number));
  endtask

  task automatic run_keys();
    int offset [PORTS];
    int figure;
    logic [511:0] key_e;
    logic [63:0] value;
    frame_item flight [PORTS];
    frame_item item;

    // installed keys, long and short, on both directions
    rx_number = '{default: 0};
    queue_traffic(3);
    for (int p = 0; p < port_count; p++) begin
      queue_item(tx_frame(p, SA_TX_ONE, p, 30));
      queue_item(rx_frame(p, SA_RX_ONE, ID_C, 50 + p, key_c, p, 30));
    end
    drain();

    // switches with first beats at offsets 3 and 4 on every port, each port on both sides
    figure = 0;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < port_count; p++)
        case (round)
          0: offset[p] = (p % 2 == 0) ? 3 : 4;
          1: offset[p] = (p % 2 == 0) ? 4 : 3;
          2: offset[p] = 3;
          default: offset[p] = 4;
        endcase
      aligned_switch(time_advance(time_now, 200000), offset, model_phase ? ID_B : ID_A, model_phase ? ID_A : ID_B);
      if (round < 2 && (switch_new_first != 4 || switch_old_last != 3))
        fail($sformatf("switch round %0d: first beats at offset 3 and 4 did not bracket the switch", round));
      if (switch_new_first != NEVER && switch_new_first > figure) figure = switch_new_first;
    end
    $display("FIGURE key_switch_cycles %0d", figure);

    // disarm, and seconds compared before nanoseconds
    arm(time_advance(time_now, 300000));
    simple_command(OP_DISARM, 8'hFF, 0);
    model_armed = 0;
    check_status(ST_ARMED, 0, "armed after DISARM");
    time_clamp = 0;
    wait_cycles(20);
    check_status(ST_KEY_PHASE, model_phase, "key_phase after a disarmed switch time");
    arm({time_now[77:30] + 48'd2, 30'd900000000});
    time_jump_value = {time_now[77:30] + 48'd2, 30'd899999999};
    time_jump_cycle = cycle + 2;
    wait_cycles(20);
    check_status(ST_ARMED, 1, "armed below the switch time");
    time_jump_value = {time_now[77:30] + 48'd1, 30'd0};
    time_jump_cycle = cycle + 2;
    wait_cycles(20);
    time_clamp = 0;
    check_status(ST_ARMED, 0, "armed past the switch time");
    check_status(ST_KEY_PHASE, 1, "key_phase after a switch on the seconds");

    // a time whose upper seconds bits are clear, armed two seconds ahead, must not fire
    time_jump_value = {48'h0000_0000_0010, 30'd5};
    time_jump_cycle = cycle + 2;
    wait_cycles(20);
    arm({48'h0000_0000_0012, 30'd0});
    wait_cycles(20);
    check_status(ST_ARMED, 1, "armed two seconds ahead of a small time");
    check_status(ST_KEY_PHASE, 1, "key_phase below a small switch time");
    simple_command(OP_DISARM, 8'hFF, 0);
    model_armed = 0;
    time_clamp = 0;

    // rollover in phase 1: the retired reference 0 takes the next key
    check_status(ST_TX_OLD, 0, "tx_old_phase");
    key_write(8'hFF, SLOT_E, key_d);
    sa_write(8'hFF, SA_TX, sa_word(1, 1, ID_D, SLOT_E, 1, ID_B, SLOT_B, 1));
    sa_write(8'hFF, SA_RX, sa_word(1, 0, ID_D, SLOT_E, 1, ID_B, SLOT_B, 1));
    queue_traffic(2);
    drain();

    // a next key installed in mid-traffic leaves the window alone, so a replay stays a replay
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 6; i++) begin
        rx_number[p]++;
        queue_item(rx_frame(p, SA_RX, ID_B, rx_number[p], key_b, i % 8, 20));
      end
    wait_cycles(300);
    sa_write(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1));
    drain();
    for (int p = 0; p < port_count; p++) begin
      queue_item(rx_frame(p, SA_RX, ID_B, rx_number[p] - 2, key_b, p % 8, 20));
      queue_item(rx_frame(p, SA_RX, ID_A, rx_number[p] + 1, key_a, p % 8, 20));
      queue_item(rx_frame(p, SA_RX, ID_D, rx_number[p] + 2, key_d, p % 8, 20));
      rx_number[p] += 2;
    end
    drain();
    check_sequence(8'hFF, SA_RX, 0);

    // key IDs of 65,536 and more, and key ID 0 against an unused reference
    for (int p = 0; p < port_count; p++) begin
      queue_item(rx_frame(p, SA_RX, 32'h0001_0000 | ID_A, rx_number[p] + 1, key_a));
      queue_item(rx_frame(p, SA_RX, 32'hFFFF_0000 | ID_B, rx_number[p] + 2, key_b));
      queue_item(rx_frame(p, SA_RX_ONE, 32'h0000_0000, 7, key_c));
    end
    drain();

    // a slot rewritten while a message using it is in flight keeps that message's outcome
    key_e = make_key(505, 64);
    key_load(key_e);
    for (int p = 0; p < port_count; p++) begin
      rx_number[p]++;
      flight[p] = (p % 2) ? rx_frame(p, SA_RX, ID_B, rx_number[p], key_b, p % 8, 60) : tx_frame(p, SA_TX, p % 8, 60);
      flight[p].dispatch_by = 0;
      queue_item(flight[p]);
    end
    for (int p = 0; p < port_count; p++) wait_taken(flight[p], 1);
    wait_cycles(DISPATCH_LIMIT + 4);
    key_command(8'hFF, SLOT_B, key_e);
    for (int p = 0; p < port_count; p++)
      if (flight[p].out_eop_cycle >= 0) note($sformatf("port %0d: the message in flight left before the key write ended", p));
    drain();
    for (int p = 0; p < port_count; p++) begin
      rx_number[p]++;
      queue_item(rx_frame(p, SA_RX, ID_B, rx_number[p], key_b));
      rx_number[p]++;
      queue_item(rx_frame(p, SA_RX, ID_B, rx_number[p], key_e));
      queue_item(tx_frame(p, SA_TX, p % 8, 15));
    end
    drain();

    // a switch to an unused reference on transmit
    sa_write(8'hFF, SA_TX_ONE, sa_word(1, 1, 16'h0000, 0, 0, ID_C, SLOT_C, 1));
    offset = '{4, 4, 4, 4, 4, 4, 4, 4};
    aligned_switch(time_advance(time_now, 200000), offset, ID_B, ID_D);
    for (int p = 0; p < port_count; p++) begin
      queue_item(tx_frame(p, SA_TX_ONE, p % 8, 15));
      queue_item(tx_frame(p, SA_TX, p % 8, 15));
    end
    drain();
    check_sequence(8'hFF, SA_TX, 1);
    check_sequence(8'hFF, SA_TX_ONE, 1);
    check_counters(8'hFF);
  endtask

  // sequence words after a core reset: messages lost in flight may have taken numbers or updated a window
  task automatic recover_sequences(input logic [7:0] ports);
    logic [63:0] value;
    logic [63:0] state;
    logic [63:0] options [$];
    int sa_list [4];
    int sa;
    int spp;
    int lost_count;
    bit transmit;
    bit found;
    frame_item e;
    sa_list = '{SA_TX, SA_RX, SA_TX_ONE, SA_RX_ONE};
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p]) continue;
      foreach (sa_list[n]) begin
        sa = sa_list[n];
        transmit = (sa == SA_TX || sa == SA_TX_ONE);
        read_result(OP_READ_SEQ, p, sa, value);
        state = model_sequence(p, sa);
        options.delete();
        options.push_back(state);
        lost_count = 0;
        foreach (lost[2 * p + !transmit][i]) begin
          e = lost[2 * p + !transmit][i];
          if (e.eop_cycle < 0) continue;
          spp = parse_frame(e.bytes).spp;
          if (spp != sa || parse_frame(e.bytes).code >= 0) continue;
          lost_count++;
          if (transmit) begin
            state[31:0] = state[31:0] + 1;
            options.push_back(state);
          end else begin
            seq_state[p][sa] = state;
            build_candidates(e, cycle);
            if (candidates.size() > 0 && candidates[0].update) begin
              state = candidates[0].state;
              options.push_back(state);
            end
          end
        end
        found = 0;
        foreach (options[i]) if (transmit ? options[i][31:0] == value[31:0] : options[i] == value) found = 1;
        if (!found)
          fail($sformatf("port %0d association %0d after a core reset: sequence word 0x%016x, the model allows 0x%016x and %0d more from lost messages",
                         p, sa, value, options[0], options.size() - 1));
        seq_state[p][sa] = value;
        seq_known[p][sa] = 1;
      end
    end
    for (int s = 0; s < stream_count; s++) lost[s].delete();
  endtask

  task automatic check_tables(input logic [7:0] ports);
    logic [63:0] value;
    for (int p = 0; p < port_count; p++) begin
      if (!ports[p]) continue;
      read_result(OP_READ_SA, p, SA_TX, value);
      if (value != model_association(p, SA_TX))
        fail($sformatf("port %0d association %0d reads 0x%016x after a reset, written 0x%016x", p, SA_TX, value,
                       model_association(p, SA_TX)));
    end
  endtask

  // START with its address phase in the first fabric cycle after core_rst_n rises
  task automatic release_and_start(input bit phase);
    logic [31:0] rdata;
    bit error;
    longint issued;
    longint done;
    awaiting_start = 0;
    core_reset_release();
    model_phase = phase;
    ahb_access(1, REG_CMD, {24'h0000FF, 4'h0, 4'(OP_START)}, 3'd2, rdata, error);
    if (error) begin
      awaiting_start = 1;
      note("START in the first cycle after the core reset answered ERROR");
      wait_core_ready();
      start(phase);
    end else begin
      note("START in the first cycle after the core reset was taken");
      wait_idle(rdata);
    end
    check_status(ST_RUNNING, 1, "running");
    check_status(ST_KEY_PHASE, phase, "key_phase set by START");
  endtask

  task automatic access_in_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || (!write && ahb_hrdata !== 32'h0))
      fail($sformatf("AHB %s of 0x%03x during the fabric reset: hreadyout %b hresp %b hrdata 0x%08x",
                     write ? "write" : "read", address, ahb_hreadyout, ahb_hresp, ahb_hrdata));
  endtask

  // a reset in each cycle of a command crossing: 0 core, 1 fabric, 2 both
  task automatic handshake_sweep(input int which, input int steps, input int sa);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    sa_write(8'hFF, sa, {2'b00, 30'(which), 32'h0BAD_0000});
    for (int k = 0; k < steps; k++) begin
      old_word = model_association(0, sa);
      new_word = {2'b01, 14'(which), 16'(k), $urandom};
      wait_idle(status);
      reg_write(REG_DATA0_LO, new_word[31:0]);
      reg_write(REG_DATA0_HI, new_word[63:32]);
      fork
        ahb_access(1, REG_CMD, {8'h00, 8'(sa), 8'hFF, 4'h0, 4'(OP_SA_WRITE)}, 3'd2, rdata, error);
        begin
          do @(posedge fabric_clk); while (!(ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_haddr === REG_CMD));
          repeat (k) @(posedge core_clk);
          case (which)
            0: core_reset_pulse(16);
            1: fabric_reset_pulse(8);
            default: fork
              core_reset_pulse(16);
              fabric_reset_pulse(8);
            join
          endcase
        end
      join
      if (which != 1) wait_core_ready();
      wait_idle(status);
      for (int p = 0; p < port_count; p += 7) begin
        if (p == 0) read_status(status);
        read_result(OP_READ_SA, p, sa, value);
        if (value != old_word && value != new_word)
          fail($sformatf("sweep %0d step %0d: association %0d of port %0d reads 0x%016x, neither 0x%016x nor 0x%016x",
                         which, k, sa, p, value, old_word, new_word));
        if (p == 0 && which == 0 && !error && value == old_word && !status[ST_CMD_ERROR])
          fail($sformatf("sweep %0d step %0d: the command was lost to a core reset without STATUS.cmd_error", which, k));
        if (p == 0) begin
          for (int q = 0; q < port_count; q++) begin
            sa_value[q][sa].push_back(value);
            sa_issue[q][sa].push_back(cycle);
            sa_done[q][sa].push_back(cycle);
          end
        end
      end
      check_status(ST_CMD_ERROR, 0, "cmd_error after a command that completed");
    end
  endtask

  // core resets in mid-traffic at random points, each followed by START
  localparam int ENTRY_RESETS = 12;

  task automatic entry_rounds(input int count);
    for (int round = 0; round < count; round++) begin
      queue_traffic(10);
      wait_cycles(20 + $urandom_range(300));
      core_reset_pulse(16);
      wait_cycles(40);
      wait_core_ready();
      start(round % 2);
      recover_sequences(8'hFF);
    end
    queue_traffic(3);
    drain();
    check_counters(8'hFF);
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    int polls;
    int entered;
    rx_number = '{default: 0};
    entry_presented = 1;
    arm(time_advance(time_now, 900000000));
    check_status(ST_ARMED, 1, "armed");
    queue_traffic(10);
    wait_cycles(300 + $urandom_range(300));

    // held while the register block is probed
    #(core_period * $urandom_range(999) / 1000.0);
    core_reset_fall(entered);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[ST_CORE_RESET] && polls < 20);
    if (!status[ST_CORE_RESET]) fail("STATUS.core_reset not set during a core reset");
    expect_error(1, REG_CMD, {24'h0000FF, 4'h0, 4'(OP_READ_STAT)}, 3'd2, "CMD in core reset");
    expect_error(0, REG_RDATA_LO, 0, 3'd2, "RDATA_LO in core reset");
    expect_error(0, REG_RDATA_HI, 0, 3'd2, "RDATA_HI in core reset");
    reg_read(REG_ID, status);
    if (status != ID_VALUE) fail("ID during a core reset");
    check_status(ST_CORE_RESET, 1, "core_reset");
    time_clamp = 0;
    reg_write(REG_DATA0_LO, 32'h0);
    release_and_start(0);
    check_status(ST_ARMED, 0, "armed after a core reset");
    check_counters(8'hFF);
    check_tables(8'hFF);
    recover_sequences(8'hFF);
    queue_traffic(4);
    drain();
    check_counters(8'hFF);

    // minimum length in mid-traffic
    queue_traffic(10);
    wait_cycles(300 + $urandom_range(300));
    core_reset_pulse(16);
    wait_cycles(40);
    wait_core_ready();
    start(0);
    recover_sequences(8'hFF);
    queue_traffic(3);
    drain();
    check_counters(8'hFF);

    // in each cycle of a command crossing
    handshake_sweep(0, 28, 100);
    start(0);
    recover_sequences(8'hFF);
    queue_traffic(2);
    drain();
    check_counters(8'hFF);

    entry_rounds(ENTRY_RESETS);
  endtask

  task automatic run_reset_fabric();
    logic [31:0] value;
    logic [31:0] status;
    logic [77:0] when;
    rx_number = '{default: 0};
    when = time_advance(time_now, 900000000);
    arm(when);
    for (int s = 0; s < stream_count; s++) begin
      gap_percent[s] = 15;
      ready_percent[s] = 70;
    end
    queue_traffic(12);
    wait_cycles(300 + $urandom_range(300));

    // held while the register block is probed, traffic going on
    #(fabric_period * $urandom_range(999) / 1000.0);
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    access_in_reset(0, REG_ID, 0);
    access_in_reset(1, REG_SWITCH_NSEC, 32'h0001_2345);
    access_in_reset(1, REG_CMD, {24'h0000FF, 4'h0, 4'(OP_DISARM)});
    access_in_reset(0, REG_STATUS, 0);
    #(fabric_period * (0.05 + 0.9 * $urandom_range(999) / 1000.0));
    fabric_rst_n = 1'b1;
    settle_fabric_reset();
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08x in the first cycle after the fabric reset", value));
    reg_read(REG_SWITCH_NSEC, value);
    if (value != {2'b00, when[29:0]}) fail($sformatf("SWITCH_NSEC reads 0x%08x after the fabric reset", value));
    read_status(status);
    if (!status[ST_ARMED] || !status[ST_RUNNING] || status[ST_CMD_BUSY] || status[ST_KEY_PHASE] != model_phase)
      fail($sformatf("STATUS reads 0x%08x after a fabric reset", status));

    // minimum length, a write in the first cycle after
    fabric_reset_pulse(8);
    reg_write(REG_DATA1_LO, 32'h600D_F00D);
    reg_read(REG_DATA1_LO, value);
    if (value != 32'h600D_F00D) fail($sformatf("CMD_DATA1_LO reads 0x%08x after a write in the first cycle", value));

    // in each cycle of a command crossing, traffic going on
    queue_traffic(10);
    handshake_sweep(1, 24, 100);
    drain();
    check_status(ST_ARMED, 1, "armed after fabric resets");
    simple_command(OP_DISARM, 8'hFF, 0);
    model_armed = 0;
    time_clamp = 0;
    for (int s = 0; s < stream_count; s++) begin
      gap_percent[s] = 0;
      ready_percent[s] = 100;
    end
    check_counters(8'hFF);
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    int entered;
    rx_number = '{default: 0};
    entry_presented = 1;
    arm(time_advance(time_now, 900000000));
    queue_traffic(10);
    wait_cycles(300 + $urandom_range(300));

    // together at the minimum length in mid-traffic, an access in the first cycle after each
    reg_write(REG_DATA0_LO, 32'h1);
    fork
      begin
        fabric_reset_pulse(8);
        reg_read(REG_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID reads 0x%08x in the first cycle after the fabric reset", value));
      end
      begin
        #(core_period * (3.0 + $urandom_range(999) / 200.0));
        core_reset_fall(entered);
        repeat (16 - entered) @(posedge core_clk);
        #(core_period * 0.4);
        time_clamp = 0;
        release_and_start(1);
      end
    join
    check_status(ST_ARMED, 0, "armed after a core reset");
    check_tables(8'hFF);
    recover_sequences(8'hFF);
    queue_traffic(4);
    drain();
    check_counters(8'hFF);

    // together in each cycle of a command crossing
    handshake_sweep(2, 20, 100);
    start(1);
    recover_sequences(8'hFF);
    queue_traffic(3);
    drain();
    check_counters(8'hFF);

    entry_rounds(ENTRY_RESETS);
  endtask

  localparam int RX_BACKLOG = 40;

  task automatic run_review();
    frame_item looped [$];
    frame_item flight [PORTS];
    frame_item held [$];
    logic [511:0] key_f;
    logic [31:0] status;
    bit seen_set;
    int old_count;
    int new_count;
    longint origin;
    frame_item lone;
    int late_reads;
    bit shown_new;
    rx_number = '{default: 0};

    // tagged transmit frames of the even ports looped back into the odd ports' receivers
    keep_done = 1;
    for (int p = 0; p < port_count; p += 2)
      for (int i = 0; i < 6; i++) queue_item(tx_frame(p, SA_TX, (p + i) % 8, 10 + 23 * (i % 3)));
    drain();
    keep_done = 0;
    sa_reset(8'hAA, SA_TX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    for (int p = 0; p < port_count; p += 2)
      foreach (done_frames[2 * p][i]) looped.push_back(make_item(p + 1, 1, done_frames[2 * p][i].seen));
    foreach (looped[i]) queue_item(looped[i]);
    drain();
    foreach (looped[i])
      if (looped[i].code != PASS) fail($sformatf("p%0d_rxo frame %0d: a tagged frame looped back left with %s",
                                                 looped[i].port, looped[i].number, code_name(looped[i].code)));
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
    sa_reset(8'hAA, SA_TX, sa_word(1, 1, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0000_0000_0000_0500);

    // SA_RESET with a receive message in flight, then the restarted peer's first numbers
    sa_reset(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), {1'b1, 31'd0, 32'd4000});
    write_data(sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    for (int p = 0; p < port_count; p++) begin
      flight[p] = rx_frame(p, SA_RX, ID_A, 4001 + p, key_a, p % 8, 60);
      flight[p].dispatch_by = 0;
      queue_item(flight[p]);
    end
    for (int p = 0; p < port_count; p++) wait_taken(flight[p], 1);
    wait_cycles(DISPATCH_LIMIT + 4);
    begin
      longint issued;
      longint done;
      issued = cycle;
      for (int p = 0; p < port_count; p++) begin
        sa_value[p][SA_RX].push_back(sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1));
        sa_issue[p][SA_RX].push_back(issued);
        sa_done[p][SA_RX].push_back(NEVER);
        seq_pending_value[p][SA_RX].push_back(64'h0);
        seq_pending_issue[p][SA_RX].push_back(issued);
      end
      command(OP_SA_RESET, 8'hFF, SA_RX, issued, done);
      for (int p = 0; p < port_count; p++) sa_done[p][SA_RX][sa_done[p][SA_RX].size() - 1] = done;
    end
    for (int p = 0; p < port_count; p++)
      for (int n = 1; n <= 3; n++) queue_item(rx_frame(p, SA_RX, ID_A, n, key_a, n, 20));
    drain();
    for (int p = 0; p < port_count; p++)
      if (flight[p].code != PASS) fail($sformatf("p%0d_rxo: the message in flight across SA_RESET left with %s", p,
                                                  code_name(flight[p].code)));
    check_sequence(8'hFF, SA_RX, 0);

    // a transmit message held under phase 0 across a switch leaves with the phase 0 key
    for (int p = 0; p < port_count; p++) ready_low[2 * p] = 1;
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 12; i++) begin
        held.push_back(tx_frame(p, SA_TX, 0, 10));
        queue_item(held[$]);
      end
    wait_cycles(250);
    old_count = 0;
    for (int p = 0; p < port_count; p++) begin
      new_count = 0;
      foreach (held[i]) if (held[i].port == p && held[i].sop_cycle >= 0) new_count++;
      if (new_count > old_count) old_count = new_count;
    end
    check_status(ST_TX_OLD, 0, "tx_old_phase before the switch");
    arm(time_advance(time_now, 100000));
    time_jump_value = time_limit;
    time_jump_cycle = cycle + 2;
    wait_cycles(12);
    time_clamp = 0;
    seen_set = 0;
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      if (status[ST_TX_OLD]) seen_set = 1;
    end
    // With txo_ready low a core holds at most one message running and one waiting, so with
    // three cores a port that took seven holds one that was not dispatched.
    note($sformatf("up to %0d held messages a port taken under phase 0", old_count));
    if (old_count > 6 && !seen_set) fail("STATUS.tx_old_phase not set with phase 0 messages held across the switch");
    for (int p = 0; p < port_count; p++) queue_item(tx_frame(p, SA_TX, 1, 10));
    wait_cycles(100);
    for (int p = 0; p < port_count; p++) ready_low[2 * p] = 0;
    drain();
    check_status(ST_TX_OLD, 0, "tx_old_phase once every held message left");
    new_count = 0;
    foreach (held[i]) if (held[i].phase) new_count++;
    note($sformatf("held messages: %0d under phase 0, %0d under phase 1", held.size() - new_count, new_count));

    // one port at a time with an old-phase frame still arriving across a switch
    for (int p = 0; p < port_count; p++) begin
      beat_gap_min[2 * p] = 30;
      beat_gap_max[2 * p] = 30;
      lone = tx_frame(p, SA_TX, 0, 71);
      arm(time_advance(time_now, 100000));
      queue_item(lone);
      wait_taken(lone, 0);
      time_jump_value = time_limit;
      time_jump_cycle = cycle + 2;
      origin = time_jump_cycle;
      wait_cycles(4);
      time_clamp = 0;
      if (switch_origin.size() == 0 || switch_origin[$] != origin)
        fail($sformatf("bench: the time bus reached the switch time in cycle %0d, planned %0d",
                       switch_origin.size() ? switch_origin[$] : -1, origin));
      late_reads = 0;
      shown_new = 0;
      while (lone.eop_cycle < 0) begin
        read_status(status);
        if (lone.eop_cycle >= 0) break;
        if (status[ST_KEY_PHASE] == !lone.phase) shown_new = 1;
        if (cycle >= origin + 30) late_reads++;
        if (!status[ST_TX_OLD])
          fail($sformatf("STATUS reads 0x%08x in cycle %0d of the switch, tx_old_phase clear while p%0d_txi frame %0d of phase %0d arrives",
                         status, cycle - origin, p, lone.number, lone.phase));
      end
      if (late_reads < 10) fail($sformatf("bench: only %0d STATUS reads while p%0d_txi frame %0d arrived", late_reads, p, lone.number));
      if (!shown_new) fail($sformatf("STATUS never showed the new key phase while p%0d_txi frame %0d arrived", p, lone.number));
      wait_cycles(DISPATCH_LIMIT + 16);
      check_status(ST_TX_OLD, 0, $sformatf("tx_old_phase once the old-phase frame of port %0d was dispatched", p));
      beat_gap_max[2 * p] = 0;
      drain();
      if (lone.phase == model_phase || lone.code != PASS)
        fail($sformatf("p%0d_txo frame %0d: phase %0d, outcome %s, the phase before the switch and PASS expected", p,
                       lone.number, lone.phase, code_name(lone.code)));
    end

    // after a core reset in phase 1 nothing is taken before START, and START sets the phase
    queue_traffic(8);
    wait_cycles(300);
    core_reset_pulse(16);
    queue_traffic(2);
    wait_cycles(300);
    check_status(ST_KEY_PHASE, 0, "key_phase after a core reset");
    check_status(ST_RUNNING, 0, "running after a core reset");
    for (int s = 0; s < stream_count; s++)
      if (last_taken[s] > core_fall_cycle + RESET_ALLOWANCE)
        fail($sformatf("%s took a beat in cycle %0d, after the core reset and before START", stream_name(s, 0),
                       last_taken[s]));
    recover_sequences(8'hFF);
    start(1);
    check_status(ST_KEY_PHASE, 1, "key_phase set by START");
    drain();
    check_counters(8'hFF);

    // a slot rewritten while messages that use it are dispatched back to back
    key_f = make_key(606, 40);
    key_load(key_f);
    keep_done = 1;
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 16; i++) queue_item(tx_frame(p, SA_TX, i % 8, 30));
    wait_cycles(600);
    key_command(8'hFF, SLOT_B, key_f);
    drain();
    keep_done = 0;
    old_count = 0;
    new_count = 0;
    for (int p = 0; p < port_count; p++)
      foreach (done_frames[2 * p][i])
        if (done_frames[2 * p][i].seen_version == key_value[p][SLOT_B].size() - 1) new_count++;
        else old_count++;
    note($sformatf("key rewrite in traffic: %0d messages with the old key, %0d with the new", old_count, new_count));
    if (old_count == 0 || new_count == 0) fail("the key rewrite did not fall inside the traffic");
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
    check_counters(8'hFF);

    // SA_RESET behind a backlog of receive frames that need no verdict
    // Receive dispatch stops when the command arrives, so only the few frames already dispatched
    // may leave before it ends. A third of the backlog is allowed.
    keep_done = 1;
    for (int p = 0; p < port_count; p++) begin
      ready_percent[2 * p + 1] = 50;
      for (int i = 0; i < RX_BACKLOG; i++) queue_item(plain_frame(p, 1, 5, 1000 * p + i));
    end
    wait_cycles(100);
    sa_reset(8'hFF, SA_RX, sa_word(1, 0, ID_A, SLOT_A, 1, ID_B, SLOT_B, 1), 64'h0);
    origin = sa_issue[0][SA_RX][$];
    for (int p = 0; p < port_count; p++) begin
      new_count = 0;
      foreach (done_frames[2 * p + 1][i]) if (done_frames[2 * p + 1][i].out_sop_cycle >= origin) new_count++;
      note($sformatf("p%0d_rxo: %0d of %0d backlog frames left while SA_RESET ran", p, new_count, RX_BACKLOG));
      if (new_count > RX_BACKLOG / 3)
        fail($sformatf("p%0d: SA_RESET let %0d receive frames pass before it took effect", p, new_count));
    end
    for (int p = 0; p < port_count; p++) ready_percent[2 * p + 1] = 100;
    drain();
    keep_done = 0;
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();

    // a small receive load beside a transmit flood
    keep_done = 1;
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < 48; i++) queue_item(plain_frame(p, 0, 8, 2000 * p + i));
      for (int i = 0; i < 6; i++) queue_item(plain_frame(p, 1, 8, 3000 * p + i));
    end
    drain();
    keep_done = 0;
    for (int p = 0; p < port_count; p++) begin
      note($sformatf("port %0d: last receive frame out in cycle %0d, last transmit frame in cycle %0d", p,
                     done_frames[2 * p + 1][$].out_eop_cycle, done_frames[2 * p][$].out_eop_cycle));
      if (done_frames[2 * p + 1][$].out_eop_cycle > done_frames[2 * p][$].out_eop_cycle)
        fail($sformatf("port %0d: the receive frames waited for the transmit flood", p));
    end
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
    check_counters(8'hFF);
  endtask

  task automatic bist_wait(input int port, output logic [63:0] value);
    for (int i = 0; i < 100; i++) begin
      read_result(OP_READ_STAT, port, 8, value);
      if (value[0]) return;
      wait_cycles(400);
    end
    fail($sformatf("port %0d: BIST not done", port));
  endtask

  // March C- over 256 addresses: ten operations an address, one cycle each, and the start
  localparam longint BIST_CYCLES = 2561;

  // edges from a core reset until every input is closed
  task automatic reset_close_edges(output int edges);
    bit open;
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      open = 1;
      for (int s = 0; s < stream_count; s++) if (in_ready[s] !== 1'b1) open = 0;
    end while (!open && waited < 200);
    if (!open) fail("the inputs are not all ready while running and idle");
    #(core_period * (0.1 + 0.8 * $urandom_range(999) / 1000.0));
    core_reset_assert();
    edges = 0;
    do begin
      @(posedge core_clk);
      #(core_period * 0.25);
      edges++;
      open = 0;
      for (int s = 0; s < stream_count; s++) if (in_ready[s] !== 1'b0) open = 1;
    end while (open && edges < 16);
    repeat (16 - edges) @(posedge core_clk);
    #(core_period * 0.4);
    core_reset_release();
  endtask

  // A core reset 450 cycles after the BIST command falls in the first up r0 w1 between
  // addresses 64 and 127, so every key slot already holds ones.
  localparam int BIST_CUT = 450;
  localparam int SA_CUT = 70;
  localparam int SLOT_CUT = 63;
  localparam logic [15:0] ID_CUT = 16'h0E3F;

  task automatic run_bist();
    logic [63:0] value;
    logic [31:0] rdata;
    bit error;
    longint bist_issued;
    longint bist_done;
    int edges_functional;
    int edges_test;
    frame_item held [$];
    rx_number = '{default: 0};

    // refused while the streams run
    queue_traffic(3);
    wait_cycles(200);
    simple_command(OP_BIST, 8'hFF, 0);
    drain();
    for (int p = 0; p < port_count; p++) begin
      read_result(OP_READ_STAT, p, 8, value);
      if (value[1] !== 1'b1) fail($sformatf("port %0d: BIST while running not refused, status word 8 0x%08x", p,
                                             value[31:0]));
    end

    // refused while a stopped partition holds a message
    ready_low[6] = 1;
    for (int i = 0; i < 2; i++) begin
      held.push_back(tx_frame(3, SA_TX, 0, 10));
      queue_item(held[$]);
    end
    foreach (held[i]) wait_taken(held[i], 1);
    stop();
    check_status(ST_RUNNING, 0, "running after STOP");
    simple_command(OP_BIST, 8'h08, 0);
    read_result(OP_READ_STAT, 3, 8, value);
    if (value[1] !== 1'b1) fail($sformatf("port 3: BIST with a message held not refused, status word 8 0x%08x",
                                           value[31:0]));
    ready_low[6] = 0;
    drain();

    // port 0 alone, then the rest
    command(OP_BIST, 8'h01, 0, bist_issued, bist_done);
    if (bist_done - bist_issued < BIST_CYCLES || bist_done - bist_issued > BIST_CYCLES + 120)
      fail($sformatf("port 0: BIST command took %0d cycles, March C- takes %0d", bist_done - bist_issued, BIST_CYCLES));
    bist_wait(0, value);
    $display("BIST RESULT port 0 status word 8 0x%08x", value[31:0]);
    if (value[31:0] != 32'h1) fail($sformatf("port 0: status word 8 reads 0x%08x after BIST", value[31:0]));
    simple_command(OP_BIST, 8'hFE, 0);
    for (int p = 1; p < port_count; p++) begin
      bist_wait(p, value);
      $display("BIST RESULT port %0d status word 8 0x%08x", p, value[31:0]);
      if (value[31:0] != 32'h1) fail($sformatf("port %0d: status word 8 reads 0x%08x after BIST", p, value[31:0]));
    end

    // every word is zero afterwards
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 64; k++) begin
        key_value[p][k].delete();
        key_issue[p][k].delete();
        key_done[p][k].delete();
      end
      for (int a = 0; a < 128; a++) begin
        sa_value[p][a].push_back(64'h0);
        sa_issue[p][a].push_back(cycle);
        sa_done[p][a].push_back(cycle);
        seq_state[p][a] = 64'h0;
        seq_known[p][a] = 1;
      end
    end
    for (int s = 0; s < stream_count; s++) for (int k = 0; k < 64; k++) key_last_used[s][k] = -1;
    for (int p = 0; p < port_count; p += 3) begin
      read_result(OP_READ_SA, p, SA_TX, value);
      if (value != 0) fail($sformatf("port %0d: association %0d reads 0x%016x after BIST", p, SA_TX, value));
      read_result(OP_READ_SEQ, p, SA_RX, value);
      if (value != 0) fail($sformatf("port %0d: sequence word %0d reads 0x%016x after BIST", p, SA_RX, value));
    end

    // an association left as BIST cleared it is unknown
    start(0);
    for (int p = 0; p < port_count; p++) queue_item(tx_frame(p, 40, p % 8, 10));
    drain();
    stop();
    setup_standard(0);
    queue_traffic(3);
    drain();
    check_counters(8'hFF);

    // test mode keeps the SRAMs and bypasses the reset synchronizer
    reset_close_edges(edges_functional);
    wait_core_ready();
    start(0);
    @(negedge core_clk);
    test_mode = 1'b1;
    key_load(make_key(707, 64));
    simple_command(OP_KEY_WRITE, 8'hFF, SLOT_A);
    write_data(sa_word(0, 1, 16'h0BAD, SLOT_D, 1, 16'h0BAD, SLOT_D, 1), 64'hFFFF_FFFF_0000_0000);
    simple_command(OP_SA_WRITE, 8'hFF, SA_TX);
    simple_command(OP_SA_RESET, 8'hFF, SA_RX);
    reset_close_edges(edges_test);
    wait_cycles(4);
    @(negedge core_clk);
    test_mode = 1'b0;
    note($sformatf("a core reset closes the inputs after %0d edges, %0d in test mode", edges_functional, edges_test));
    if (edges_test != edges_functional - 2)
      fail($sformatf("in test mode a core reset closed the inputs after %0d edges, %0d without it, so the synchronizer was not bypassed",
                     edges_test, edges_functional));
    wait_core_ready();
    start(0);
    check_tables(8'hFF);
    check_sequence(8'hFF, SA_RX, 0);
    queue_traffic(2);
    drain();
    check_counters(8'hFF);

    // a core reset inside BIST
    stop();
    ahb_access(1, REG_CMD, {16'h0000, 8'hFF, 4'h0, 4'(OP_BIST)}, 3'd2, rdata, error);
    wait_cycles(BIST_CUT);
    core_reset_pulse(16);
    wait_core_ready();
    check_status(ST_CMD_ERROR, 1, "cmd_error after BIST cut short by a core reset");
    sa_reset(8'hFF, SA_CUT, sa_word(1, 1, ID_CUT, SLOT_CUT, 1, 16'h0000, 0, 0), 64'h0000_0000_0000_0900);
    start(0);
    for (int p = 0; p < port_count; p++) begin
      frame_item sent;
      frame_item expected;
      sent = tx_frame(p, SA_CUT, p % 8, 10);
      sent.vector = 1;
      queue_item(sent);
      expected = new;
      expected.id = frame_serial++;
      expected.port = p;
      expected.number = sent.number;
      expected.vector = 1;
      expected.versions = 1;
      expected.version_bytes[0] = tag_frame_midstates(sent.bytes, parse_frame(sent.bytes), ID_CUT, 32'h900, '1, '1);
      expected.version_code[0] = PASS;
      expect_queue[2 * p].push_back(expected);
    end
    drain();
    check_counters(8'hFF);
  endtask

  // Two cores complete a two-block message every 97.5 cycles, so a stream that has both cores
  // to itself passes about 150 messages in 15,000 cycles. The floor of 100 leaves room for the
  // first message's latency and for one core still holding a result of the held stream.
  localparam int HOLD_CYCLES = 15000;
  localparam int HOLD_FLOOR = 100;
  localparam int HOLD_FLOWING = 200;
  localparam int HOLD_BLOCKED = 40;

  // one output held low on every port while both inputs stay full
  task automatic hold_output(input bit held_rx);
    longint from;
    int moved;
    int flowing;
    int blocked;
    frame_item f;
    keep_done = 1;
    for (int p = 0; p < port_count; p++) begin
      flowing = 2 * p + !held_rx;
      blocked = 2 * p + held_rx;
      ready_low[blocked] = 1;
      for (int i = 0; i < HOLD_FLOWING + HOLD_BLOCKED; i++) begin
        if ((i < HOLD_FLOWING) == held_rx) begin
          f = tx_frame(p, SA_TX, (p + i) % 8, 20 + (i % 4) * 8);
        end else begin
          rx_number[p]++;
          f = rx_frame(p, SA_RX, (i % 2) ? ID_B : ID_A, rx_number[p], (i % 2) ? key_b : key_a, (p + i + 3) % 8,
                       20 + (i % 4) * 8);
        end
        queue_item(f);
      end
    end
    wait_cycles(2);
    from = cycle;
    wait_cycles(HOLD_CYCLES);

    for (int p = 0; p < port_count; p++) begin
      flowing = 2 * p + !held_rx;
      blocked = 2 * p + held_rx;
      moved = 0;
      foreach (done_frames[flowing][i])
        if (done_frames[flowing][i].out_eop_cycle >= from && done_frames[flowing][i].out_eop_cycle < from + HOLD_CYCLES)
          moved++;
      note($sformatf("%s: %0d frames in %0d cycles with %s held low", stream_name(flowing, 1), moved, HOLD_CYCLES,
                     stream_name(blocked, 1)));
      if (moved < HOLD_FLOOR)
        fail($sformatf("%s: %0d frames left in %0d cycles while %s_ready was held low, at least %0d expected",
                       stream_name(flowing, 1), moved, HOLD_CYCLES, stream_name(blocked, 1), HOLD_FLOOR));
      if (send_queue[flowing].size() == 0 || send_queue[blocked].size() == 0)
        fail($sformatf("bench: port %0d ran out of input frames during the hold", p));
    end

    for (int p = 0; p < port_count; p++) ready_low[2 * p + held_rx] = 0;
    drain(60000);
    keep_done = 0;
    for (int s = 0; s < stream_count; s++) done_frames[s].delete();
  endtask

  task automatic run_stream_hold();
    rx_number = '{default: 0};
    hold_output(0);
    hold_output(1);
    check_sequence(8'hFF, SA_RX, 0);
    check_sequence(8'hFF, SA_TX, 1);
    check_counters(8'hFF);
  endtask

  // STATUS read in every fabric cycle until it shows the new key phase with tx_old_phase clear
  task automatic status_trace(input bit new_phase, input frame_item watched [$], input int limit, output bit found);
    logic [31:0] status;
    int reads;
    found = 0;
    reads = 0;
    while (op_busy) @(op_finished);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_STATUS;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    while (!found && reads < limit) begin
      // read data sampled in the middle of its data phase, while the next address phase runs
      @(negedge fabric_clk);
      status = ahb_hrdata;
      reads++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("back-to-back STATUS read %0d: hreadyout %b hresp %b", reads, ahb_hreadyout, ahb_hresp));
      if (status[ST_KEY_PHASE] === new_phase && status[ST_TX_OLD] === 1'b0) begin
        found = 1;
        note($sformatf("STATUS reads 0x%08x at read %0d, %0d cycles after cycle 0 of the switch", status, reads,
                       switch_origin.size() > 0 ? cycle - switch_origin[$] : -1));
        foreach (watched[i])
          if (watched[i].taken && watched[i].phase != new_phase && watched[i].eop_cycle < 0)
            fail($sformatf("STATUS reads 0x%08x (key_phase %0d, tx_old_phase clear) while %s frame %0d of phase %0d, first beat in cycle %0d, is still arriving",
                           status, new_phase, stream_name(2 * watched[i].port, 0), watched[i].number,
                           watched[i].phase, watched[i].sop_cycle));
      end
      @(posedge fabric_clk);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge fabric_clk);
    if (!found) fail($sformatf("STATUS never showed key_phase %0d with tx_old_phase clear in %0d reads", new_phase, reads));
  endtask

  // an association of its own whose retired reference moves on to a fresh key ID and slot
  localparam int SA_ROLL = 66;
  localparam int SLOT_ROLL = 50;
  localparam int ROLL_ROUNDS = 12;

  task automatic run_status_pair();
    logic [15:0] ref_id [2];
    int ref_slot [2];
    logic [511:0] ref_key [2];
    int spare_slot;
    logic [511:0] spare_key;
    int freed;
    logic [15:0] fresh_id;
    logic [511:0] fresh_key;
    int offset [PORTS];
    frame_item watched [$];
    frame_item f;
    parse_t parsed;
    logic [77:0] when;
    longint origin;
    bit old;
    bit found;
    for (int k = 0; k < 2; k++) begin
      ref_id[k] = 16'h2000 + 16'(k);
      ref_slot[k] = SLOT_ROLL + k;
      ref_key[k] = make_key(700 + k, 32 + 16 * k);
      key_write(8'hFF, ref_slot[k], ref_key[k]);
    end
    spare_slot = SLOT_ROLL + 2;
    spare_key = make_key(702, 40);
    key_write(8'hFF, spare_slot, spare_key);
    sa_reset(8'hFF, SA_ROLL, sa_word(1, 1, ref_id[0], ref_slot[0], 1, ref_id[1], ref_slot[1], 1), 64'h0000_0000_0000_1000);
    for (int p = 0; p < port_count; p++) begin
      beat_gap_min[2 * p] = 4;
      beat_gap_max[2 * p] = 15;
    end

    for (int round = 0; round < ROLL_ROUNDS; round++) begin
      // fabric_clk stepped by seven twelfths of its period, so the switches meet twelve phases
      fabric_step = fabric_period * 7.0 / 12.0;
      old = model_phase;
      watched.delete();
      keep_done = 1;
      for (int p = 0; p < port_count; p++) begin
        offset[p] = 1 + (p + round) % 3;
        f = tx_frame(p, SA_ROLL, p % 8, 40);
        f.align = 1;
        queue_item(f);
        watched.push_back(f);
      end
      when = time_advance(time_now, 200000);
      arm(when);
      fork
        place_switch(when, offset, origin);
        status_trace(!old, watched, 3000, found);
      join

      // rollover as soon as STATUS allows it: the retired reference names the spare slot
      fresh_id = 16'h2000 + 16'(round + 2);
      fresh_key = make_key(710 + round, 64);
      if (found) begin
        sa_write(8'hFF, SA_ROLL, old ? sa_word(1, 1, ref_id[0], ref_slot[0], 1, fresh_id, spare_slot, 1)
                                      : sa_word(1, 1, fresh_id, spare_slot, 1, ref_id[1], ref_slot[1], 1));
        key_write(8'hFF, ref_slot[old], fresh_key);
      end
      drain();
      keep_done = 0;
      foreach (watched[i]) begin
        f = watched[i];
        parsed = parse_frame(f.seen);
        if (f.phase != old || f.code != PASS || parsed.code != -1) begin
          fail($sformatf("%s frame %0d: phase %0d, outcome %s, phase %0d and PASS expected", stream_name(2 * f.port, 1),
                         f.number, f.phase, code_name(f.code), old));
        end else if (parsed.key_id != {16'h0000, ref_id[old]} ||
                     icv_of(f.seen, parsed.ptp, parsed.length, ref_key[old]) != icv_field(f.seen, parsed.tlv)) begin
          fail($sformatf("%s frame %0d of phase %0d (first beat in cycle %0d of the switch) left with key ID 0x%04x, key ID 0x%04x and its key expected",
                         stream_name(2 * f.port, 1), f.number, old, f.sop_cycle - origin, parsed.key_id[15:0],
                         ref_id[old]));
        end
      end
      for (int s = 0; s < stream_count; s++) done_frames[s].delete();

      // the rewritten reference takes the spare slot, and the retired slot becomes the spare
      if (found) begin
        freed = ref_slot[old];
        ref_id[old] = fresh_id;
        ref_slot[old] = spare_slot;
        ref_key[old] = spare_key;
        spare_slot = freed;
        spare_key = fresh_key;
      end
    end
    for (int p = 0; p < port_count; p++) beat_gap_max[2 * p] = 0;
    check_counters(8'hFF);
  endtask

  // first cycle in which port 0 takes beats again after a START
  bit ready_watch;
  longint ready_rise;

  always @(posedge core_clk)
    if (ready_watch && ready_rise < 0 && in_ready[0] === 1'b1) ready_rise = cycle;

  // STATUS.key_phase against status word 9 of every partition and the reference of transmit frames
  task automatic check_phase_pair(input string when);
    logic [31:0] status;
    logic [63:0] value;
    read_status(status);
    for (int p = 0; p < port_count; p++) begin
      read_result(OP_READ_STAT, p, 9, value);
      if (value[1] !== status[ST_KEY_PHASE])
        fail($sformatf("%s: STATUS.key_phase is %b, port %0d status word 9 gives key phase %b", when,
                       status[ST_KEY_PHASE], p, value[1]));
      else if (value[1] !== model_phase)
        fail($sformatf("%s: port %0d is in key phase %b, phase %b expected", when, p, value[1], model_phase));
    end
    for (int p = 0; p < port_count; p++) queue_item(tx_frame(p, SA_TX, p % 8, 20));
    drain();
  endtask

  // START of phase value placed so that cfg_switch comes order cycles after the START beat
  // reaches the partitions' pins, and the order as it came
  localparam int START_TO_READY = 3;

  task automatic start_against_switch(input bit value, input int order, input int adjust, output int seen_order);
    logic [77:0] when;
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    bit expected;
    longint pins_start;
    longint pins_switch;
    when = time_advance(time_now, 200000);
    arm(when);
    stop();
    wait_idle(status);
    reg_write(REG_DATA0_LO, {31'd0, value});
    repeat (10) @(posedge fabric_clk);
    for (int p = 0; p < port_count; p++)
      if (in_ready[2 * p] !== 1'b0) fail($sformatf("bench: %s ready after STOP, so START cannot be placed by it",
                                                  stream_name(2 * p, 0)));
    ready_rise = -1;
    ready_watch = 1;

    // The stopped partitions raise txi_ready three cycles after the START beat on their pins,
    // which the bench cannot see. The request rises one fabric_clk cycle after the CMD write,
    // and its synchronizer makes the START beat a fixed number of core cycles after the first
    // core_clk edge that follows.
    ahb_access(1, REG_CMD, {24'h0000FF, 4'h0, 4'(OP_START)}, 3'd2, rdata, error);
    @(posedge fabric_clk);
    @(posedge core_clk);
    time_jump_value = when;
    time_jump_cycle = cycle + 3 + order + adjust;
    wait_cycles(20);
    ready_watch = 0;
    time_clamp = 0;
    if (error) fail("START answered ERROR");
    wait_idle(status);
    if (ready_rise < 0 || switch_origin.size() == 0 || switch_origin[$] != time_jump_cycle) begin
      fail($sformatf("bench: txi_ready rose in cycle %0d, the switch time reached in cycle %0d, planned %0d",
                     ready_rise, switch_origin.size() ? switch_origin[$] : -1, time_jump_cycle));
      seen_order = 99;
      return;
    end
    pins_start = ready_rise - START_TO_READY;
    pins_switch = switch_origin[$] + 3;
    seen_order = int'(pins_switch - pins_start);

    // a START acts one cycle after it reaches the pins and wins over a switch in that cycle
    expected = (pins_switch <= pins_start + 1) ? value : !value;
    model_phase = expected;
    check_phase_pair($sformatf("START of phase %0d with cfg_switch %0d cycles after its beat", value, seen_order));

    // a later switch
    when = time_advance(time_now, 200000);
    arm(when);
    time_jump_value = when;
    time_jump_cycle = cycle + 2;
    wait_cycles(12);
    time_clamp = 0;
    check_phase_pair($sformatf("switch after a START of phase %0d with cfg_switch %0d cycles after its beat", value,
                               seen_order));
  endtask

  task automatic run_start_switch();
    int adjust;
    int seen_order;
    bit covered;
    adjust = 0;
    for (int order = -1; order <= 2; order++)
      for (int value = 0; value < 2; value++) begin
        covered = 0;
        for (int attempt = 0; attempt < 6 && !covered; attempt++) begin
          start_against_switch(value[0], order, adjust, seen_order);
          note($sformatf("START of phase %0d: cfg_switch %0d cycles after the START beat, %0d planned", value,
                         seen_order, order));
          if (seen_order == order) covered = 1;
          else if (seen_order != 99) adjust += order - seen_order;
        end
        if (!covered) fail($sformatf("bench: no START of phase %0d placed %0d cycles before cfg_switch", value, order));
      end
    check_counters(8'hFF);
  endtask

  // test selection
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      align_waiting[p] = 0;
      rx_number[p] = 0;
    end
    @(posedge core_clk);
    power_up();
    case (test_name)
      "latency": run_case("three_block");
      "replay": begin
        run_case("replay");
        run_case("model_back_to_back");
        run_case("model_verdict_order");
        run_case("model_rewrite");
        run_case("model_restart");
      end
      "errors": begin
        run_case("basic");
        run_case("errors");
      end
      "keys": run_case("keys");
      default: ;
    endcase
    if (test_name != "workload") setup_standard(test_name == "reset_both");
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "replay": run_replay();
      "errors": run_errors();
      "keys": run_keys();
      "review": run_review();
      "bist": run_bist();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "stream_hold": run_stream_hold();
      "key_status": begin
        run_status_pair();
        run_start_switch();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(50);
    finish_run();
  end

endmodule

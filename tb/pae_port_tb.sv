`timescale 1ns / 1ps

module pae_port_tb;
  import pae_tb_pkg::*;

  localparam int SA_TX = 60;
  localparam int SLOT_A = 40;
  localparam logic [15:0] ID_A = 16'h0A01;
  localparam logic [31:0] FIRST_NUMBER = 32'h0000_0100;
  localparam int COMMAND_LIMIT = 200;

  // enough tagged frames to set bit 14 of the 32-bit counters
  localparam int TAGGED_FRAMES = 16384;
  localparam int ENTRY_RESETS = 8;

  string test_name;
  int seed;
  int frames;
  int errors;
  real core_period;
  longint cycle;
  longint watchdog_ns;

  logic core_clk;
  logic core_rst_n;

  logic txi_valid;
  logic txi_ready;
  logic [127:0] txi_data;
  logic txi_sop;
  logic txi_eop;
  logic [3:0] txi_empty;
  logic txo_valid;
  logic txo_ready;
  logic [127:0] txo_data;
  logic txo_sop;
  logic txo_eop;
  logic [3:0] txo_empty;
  logic [3:0] txo_status;
  logic rxi_ready;
  logic rxo_valid;
  logic [127:0] rxo_data;
  logic rxo_sop;
  logic rxo_eop;
  logic [3:0] rxo_empty;
  logic [3:0] rxo_verdict;

  logic cfg_valid;
  logic [3:0] cfg_cmd;
  logic [2:0] cfg_index;
  logic [7:0] cfg_addr;
  logic [63:0] cfg_data;
  logic sts_busy;
  logic sts_rvalid;
  logic [63:0] sts_rdata;
  logic sts_tx_old;
  logic [7:0] scan_out;

  pae_port dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .txi_valid   (txi_valid),
    .txi_ready   (txi_ready),
    .txi_data    (txi_data),
    .txi_sop     (txi_sop),
    .txi_eop     (txi_eop),
    .txi_empty   (txi_empty),
    .txo_valid   (txo_valid),
    .txo_ready   (txo_ready),
    .txo_data    (txo_data),
    .txo_sop     (txo_sop),
    .txo_eop     (txo_eop),
    .txo_empty   (txo_empty),
    .txo_status  (txo_status),
    .rxi_valid   (1'b0),
    .rxi_ready   (rxi_ready),
    .rxi_data    (128'd0),
    .rxi_sop     (1'b0),
    .rxi_eop     (1'b0),
    .rxi_empty   (4'd0),
    .rxo_valid   (rxo_valid),
    .rxo_ready   (1'b1),
    .rxo_data    (rxo_data),
    .rxo_sop     (rxo_sop),
    .rxo_eop     (rxo_eop),
    .rxo_empty   (rxo_empty),
    .rxo_verdict (rxo_verdict),
    .cfg_valid   (cfg_valid),
    .cfg_cmd     (cfg_cmd),
    .cfg_index   (cfg_index),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_switch  (1'b0),
    .sts_busy    (sts_busy),
    .sts_rvalid  (sts_rvalid),
    .sts_rdata   (sts_rdata),
    .sts_tx_old  (sts_tx_old)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clock and watchdog
  initial begin
    core_clk = 1'b0;
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "tx_tagged";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("frames=%d", frames)) frames = TAGGED_FRAMES;
    void'($urandom(seed));
    $display("bench: test %s seed %0d core %0.3f ns, %0d frames", test_name, seed, core_period, frames);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) watchdog_ns = 2000000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: still running after %0d ns", watchdog_ns));
    finish_run();
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // configuration beats and status
  // The pins are driven and sampled on the falling edge, because Verilator
  // runs a task's nonblocking assignments as blocking ones.
  task automatic command(input int op, input int address, input logic [63:0] beats [$], output logic [63:0] value);
    bit reading;
    int busy_cycles;
    bit read_done;
    reading = (op == OP_READ_SA) || (op == OP_READ_SEQ) || (op == OP_READ_STAT);
    foreach (beats[i]) begin
      @(negedge core_clk);
      cfg_valid = 1'b1;
      cfg_cmd = 4'(op);
      cfg_index = 3'(i);
      cfg_addr = 8'(address);
      cfg_data = beats[i];
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_data = {2{$urandom}};
    busy_cycles = 0;
    read_done = 0;
    value = '0;

    // a read's data comes in the last busy cycle or the one after it
    for (int i = 0; i < COMMAND_LIMIT; i++) begin
      if (sts_rvalid === 1'b1) begin
        if (!reading || read_done) fail($sformatf("command %0d: unexpected sts_rvalid", op));
        value = sts_rdata;
        read_done = 1;
      end else if (sts_rdata !== 64'd0) begin
        fail($sformatf("command %0d: sts_rdata is 0x%016x while sts_rvalid is low", op, sts_rdata));
      end
      if (sts_busy === 1'b1) begin
        busy_cycles++;
      end else if (busy_cycles > 0) begin
        if (busy_cycles < 2) fail($sformatf("command %0d: sts_busy held for one cycle", op));
        if (reading && !read_done) fail($sformatf("command %0d: no sts_rvalid by the cycle after sts_busy fell", op));
        return;
      end
      @(negedge core_clk);
    end
    fail($sformatf("command %0d: sts_busy did not rise and fall within %0d cycles", op, COMMAND_LIMIT));
  endtask

  task automatic read_word(input int op, input int address, output logic [63:0] value);
    logic [63:0] beats [$];
    beats = {64'd0};
    command(op, address, beats, value);
  endtask

  // midstates as the key derivation core writes them
  task automatic key_write(input int slot, input logic [511:0] key);
    logic [255:0] inner;
    logic [255:0] outer;
    logic [63:0] beats [$];
    logic [63:0] unused;
    inner = sha256_compress(SHA_INIT, key ^ {64{8'h36}});
    outer = sha256_compress(SHA_INIT, key ^ {64{8'h5C}});
    for (int i = 0; i < 4; i++) beats.push_back(inner[255 - 64 * i -: 64]);
    for (int i = 0; i < 4; i++) beats.push_back(outer[255 - 64 * i -: 64]);
    command(OP_KEY_WRITE, slot, beats, unused);
  endtask

  // transmit input and output
  bit closed;
  bit running_input;
  logic [511:0] key_a;
  bytes_t expected [$];
  int sent;
  int received;
  frame_item current;
  bit loaded;
  int beat;

  // A flag of its own tells whether a frame is loaded, because Verilator 5.046
  // drops the null test of this handle from a longer condition.
  always @(posedge core_clk) begin
    if (closed && cycle > 2 && txi_ready !== 1'b0) fail("txi: ready in reset or before START");
    if (txi_valid === 1'b1 && txi_ready === 1'b1) begin
      beat++;
      if (beat == current.beat_data.size()) begin
        loaded = 0;
        beat = 0;
        sent++;
      end
    end
    if (!loaded && running_input && sent < frames) begin
      current = make_frame(sent);
      loaded = 1;
      beat = 0;
    end
    if (loaded) begin
      txi_valid <= 1'b1;
      txi_data <= current.beat_data[beat];
      txi_sop <= current.beat_sop[beat];
      txi_eop <= current.beat_eop[beat];
      txi_empty <= current.beat_empty[beat];
    end else begin
      txi_valid <= 1'b0;
      txi_sop <= 1'b0;
      txi_eop <= 1'b0;
      txi_empty <= 4'd0;
    end
  end

  // the shortest message with the TLV (messageLength 64) in an untagged
  // Ethernet frame of 78 bytes, which takes one inner and one outer block
  function automatic frame_item make_frame(int number);
    frame_item f;
    bytes_t message;
    bytes_t bytes;
    message = ptp_message(number % 16, 0, SA_TX, 32'h5A5A_0000 ^ number, ~number, 32'(number) * 7 + 1);
    bytes = l2_frame(message, 0, 0, 32'(number));
    f = new;
    f.number = number;
    f.set_bytes(bytes);
    expected.push_back(tag_frame(bytes, parse_frame(bytes), ID_A, FIRST_NUMBER + 32'(number), key_a));
    return f;
  endfunction

  bytes_t seen;
  bit in_frame;
  bit held;
  logic [136:0] held_beat;
  bit compare;
  int left;

  always @(posedge core_clk) begin
    logic [136:0] now;
    now = {txo_sop, txo_eop, txo_empty, txo_status, txo_data};
    if (core_rst_n === 1'b1 && running_input) begin
      if (held && (txo_valid !== 1'b1 || now !== held_beat)) fail("txo: beat changed while ready was low");
      held = 0;
      if (txo_valid === 1'b1 && txo_ready === 1'b1 && txo_eop === 1'b1) left++;
      if (txo_valid === 1'b1 && txo_ready === 1'b1) begin
        if (compare) begin
          if (txo_sop === 1'b1) begin
            if (in_frame) fail("txo: sop inside a frame");
            in_frame = 1;
            seen.delete();
          end else if (!in_frame) begin
            fail("txo: beat outside a frame");
          end
          if (txo_status !== 4'(PASS)) fail($sformatf("txo: frame %0d leaves with outcome %0d", received, txo_status));
          for (int i = 0; i < 16 - (txo_eop === 1'b1 ? txo_empty : 0); i++) seen.push_back(txo_data[127 - 8 * i -: 8]);
          if (txo_eop === 1'b1) begin
            in_frame = 0;
            if (expected.size() == 0) fail("txo: a frame with none expected");
            else if (seen != expected.pop_front()) fail($sformatf("txo: frame %0d differs from the model", received));
            received++;
          end
        end
      end else if (txo_valid === 1'b1) begin
        held = 1;
        held_beat = now;
      end
    end else begin
      held = 0;
    end
    if (cycle > 2 && !running_input && txo_valid !== 1'b0) fail("txo: valid in reset or before START");
    if (cycle > 2 && rxo_valid !== 1'b0) fail("rxo: valid with no receive input");
    txo_ready <= ($urandom_range(3) != 0);
  end

  // nothing passes in a cycle in which the reset input is low
  always @(posedge core_clk)
    if (cycle > 2 && core_rst_n === 1'b0) begin
      if (txi_valid === 1'b1 && txi_ready === 1'b1) fail("txi: beat taken while core_rst_n is low");
      if (txo_valid === 1'b1) fail("txo: valid while core_rst_n is low");
      if (rxo_valid === 1'b1) fail("rxo: valid while core_rst_n is low");
    end

  // test
  initial begin
    logic [63:0] beats [$];
    logic [63:0] value;
    longint quiet;
    core_rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_cmd = 4'd0;
    cfg_index = 3'd0;
    cfg_addr = 8'd0;
    cfg_data = 64'd0;
    txi_valid = 1'b0;
    txi_data = '0;
    txi_sop = 1'b0;
    txi_eop = 1'b0;
    txi_empty = 4'd0;
    txo_ready = 1'b1;
    closed = 1;
    running_input = 0;
    current = null;
    loaded = 0;
    beat = 0;
    sent = 0;
    received = 0;
    in_frame = 0;
    held = 0;
    compare = (test_name == "tx_tagged");
    left = 0;
    key_a = make_key(101, 32);
    if (test_name != "tx_tagged" && test_name != "reset_entry") begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // one transmit association, key in slot 40, reference 0
    key_write(SLOT_A, key_a);
    beats = {sa_word(1, 1, ID_A, SLOT_A, 1, 16'h0000, 0, 0), 64'(FIRST_NUMBER)};
    command(OP_SA_RESET, SA_TX, beats, value);
    beats = {64'd0};
    closed = 0;
    command(OP_START, 0, beats, value);
    running_input = 1;

    // Resets in mid-traffic, with the beat on txi kept presented. The tables are kept, so
    // START alone resumes, and the frames cut by a reset are not compared.
    if (test_name == "reset_entry") begin
      // even resets fall while the empty buffer still takes beats, odd ones under backpressure
      for (int round = 0; round < ENTRY_RESETS; round++) begin
        repeat (round % 2 ? 300 + $urandom_range(400) : 20 + $urandom_range(100)) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        beats = {64'd0};
        command(OP_START, 0, beats, value);
      end
      quiet = left;
      repeat (2000) @(posedge core_clk);
      if (left == quiet) fail("no frame left txo in 2,000 cycles after the last START");
      finish_run();
    end

    // frames until every one has left
    quiet = 0;
    while (received < frames && quiet < 2000) begin
      @(posedge core_clk);
      quiet = (txo_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (received != frames) fail($sformatf("%0d of %0d frames left txo", received, frames));

    // counters and the next transmit number
    read_word(OP_READ_STAT, 0, value);
    if (value[31:0] != 32'(received)) fail($sformatf("tx_frames reads %0d, %0d frames left txo", value[31:0], received));
    read_word(OP_READ_STAT, 1, value);
    if (value[31:0] != 32'(received))
      fail($sformatf("tx_tagged reads %0d, %0d frames left txo with PASS", value[31:0], received));
    read_word(OP_READ_STAT, 7, value);
    if (value[31:0] != 32'd0) fail($sformatf("errors reads %0d", value[31:0]));
    read_word(OP_READ_SEQ, SA_TX, value);
    if (value[31:0] != FIRST_NUMBER + 32'(received))
      fail($sformatf("association %0d: next number 0x%08x, expected 0x%08x", SA_TX, value[31:0],
                     FIRST_NUMBER + 32'(received)));
    finish_run();
  end

endmodule


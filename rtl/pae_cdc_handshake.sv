module pae_cdc_handshake (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_busy,
  output logic         fabric_done,
  output logic         fabric_core_reset,
  input  logic [3:0]   fabric_op,
  input  logic [7:0]   fabric_ports,
  input  logic [7:0]   fabric_addr,
  input  logic [63:0]  fabric_data0,
  input  logic [63:0]  fabric_data1,
  input  logic [47:0]  fabric_switch_sec,
  input  logic [29:0]  fabric_switch_nsec,
  input  logic [511:0] fabric_key,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_idle,
  input  logic         core_done,
  output logic         core_start,
  output logic [3:0]   core_op,
  output logic [7:0]   core_ports,
  output logic [7:0]   core_addr,
  output logic [63:0]  core_data0,
  output logic [63:0]  core_data1,
  output logic [47:0]  core_switch_sec,
  output logic [29:0]  core_switch_nsec,
  output logic [511:0] core_key
);

  logic request;
  logic acknowledge;

  // fabric side
  logic core_rst_seen_n;
  logic acknowledge_seen;
  logic fabric_clear;

  pae_sync_bit u_core_rst_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  pae_sync_bit u_ack_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign fabric_core_reset = ~core_rst_seen_n;
  assign fabric_clear = ~fabric_rst_n | ~core_rst_seen_n;
  assign fabric_done = request & acknowledge_seen & ~fabric_clear;

  // The acknowledge of an earlier command can still be high after either reset, so a new
  // request waits until it is seen low.
  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      request <= 1'b0;
    end else if (fabric_done) begin
      request <= 1'b0;
    end else if (fabric_busy & ~acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // core side
  logic fabric_rst_seen_n;
  logic request_seen;
  logic core_clear;
  logic taken;
  logic accept;

  pae_sync_bit u_fabric_rst_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_seen_n)
  );

  pae_sync_bit u_req_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_clear = ~core_rst_n | ~fabric_rst_seen_n;
  assign accept = request_seen & ~acknowledge & ~taken & ~core_start & core_idle & ~core_clear;

  // A fabric reset drops taken, so a command already running ends without an acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (accept) begin
        taken <= 1'b1;
      end else if (taken & core_done) begin
        taken <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge & ~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_start <= 1'b0;
    end else begin
      core_start <= accept;
    end
  end

  // whole command, taken once in the accept cycle
  always_ff @(posedge core_clk) begin
    if (accept) begin
      core_op <= fabric_op;
      core_ports <= fabric_ports;
      core_addr <= fabric_addr;
      core_data0 <= fabric_data0;
      core_data1 <= fabric_data1;
      core_switch_sec <= fabric_switch_sec;
      core_switch_nsec <= fabric_switch_nsec;
      core_key <= fabric_key;
    end
  end

endmodule

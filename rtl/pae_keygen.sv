module pae_keygen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [511:0] key,
  output logic         busy,
  output logic         done,
  output logic [255:0] inner_mid,
  output logic [255:0] outer_mid
);

  localparam logic [255:0] SHA256_IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };
  localparam logic [511:0] IPAD = {64{8'h36}};
  localparam logic [511:0] OPAD = {64{8'h5c}};

  logic         core_valid;
  logic         core_ready;
  logic [511:0] core_data;
  logic         digest_valid;
  logic [255:0] digest;

  logic         launch;
  logic         opad_pending;
  logic         inner_seen;
  logic [511:0] key_held;

  // K xor ipad goes straight from the input in the start cycle, K xor opad from the held key
  assign launch = start & ~busy & core_ready;
  assign core_valid = launch | opad_pending;
  assign core_data = opad_pending ? (key_held ^ OPAD) : (key ^ IPAD);

  pae_sha_core u_sha_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_valid  (core_valid),
    .block_ready  (core_ready),
    .block_first  (1'b1),
    .block_outer  (1'b0),
    .init_state   (SHA256_IV),
    .block_data   (core_data),
    .digest_valid (digest_valid),
    .digest       (digest)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      opad_pending <= 1'b0;
      inner_seen <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      opad_pending <= 1'b1;
      inner_seen <= 1'b0;
    end else begin
      if (opad_pending & core_ready) begin
        opad_pending <= 1'b0;
      end
      if (busy & digest_valid) begin
        inner_seen <= 1'b1;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // key and inner midstate. The held key follows the input while the derivation is idle, so
  // that it holds the key of the launch cycle once busy rises. It is read only while the outer
  // block is pending, which is inside busy. Its 512 enables come straight from busy, not
  // through the hash core's ready, which cost 113 ps of setup at SS in the sign-off of run 13.
  always_ff @(posedge clk) begin
    if (!busy) begin
      key_held <= key;
    end
    if (busy & digest_valid & ~inner_seen) begin
      inner_mid <= digest;
    end
  end

  // The outer midstate is the core's own chaining register, which holds until the edge after
  // the next key's first block is taken.
  assign done = busy & inner_seen & digest_valid;
  assign outer_mid = digest;

endmodule

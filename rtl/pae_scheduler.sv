module pae_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] ptp_time_sec,
  input  logic [29:0] ptp_time_nsec,
  input  logic        arm,
  input  logic        disarm,
  input  logic [47:0] switch_sec,
  input  logic [29:0] switch_nsec,
  output logic        switch_pulse,
  output logic        armed
);

  logic [47:0] time_sec;
  logic [29:0] time_nsec;
  logic [47:0] armed_sec;
  logic [29:0] armed_nsec;
  logic        reached;
  logic        fire;

  // time bus, registered at the pins
  always_ff @(posedge clk) begin
    time_sec <= ptp_time_sec;
    time_nsec <= ptp_time_nsec;
  end

  // armed switch time
  always_ff @(posedge clk) begin
    if (arm) begin
      armed_sec <= switch_sec;
      armed_nsec <= switch_nsec;
    end
  end

  // seconds first, then nanoseconds
  assign reached = (time_sec > armed_sec) | ((time_sec == armed_sec) & (time_nsec >= armed_nsec));

  // A new ARM or a DISARM in the same cycle wins over a pending fire of the old time.
  assign fire = armed & reached & ~arm & ~disarm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      switch_pulse <= 1'b0;
    end else begin
      switch_pulse <= fire;
      if (arm) begin
        armed <= 1'b1;
      end else if (disarm | fire) begin
        armed <= 1'b0;
      end
    end
  end

endmodule

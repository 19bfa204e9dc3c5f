module pae_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 1 << DEPTH_LOG;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [DEPTH_LOG-1:0] write_pointer;
  logic [DEPTH_LOG-1:0] read_pointer;
  logic [DEPTH_LOG:0]   count;
  logic                 push;
  logic                 pop;

  assign in_ready = ~count[DEPTH_LOG];
  assign out_valid = (count != '0);
  assign out_data = entry[read_pointer];
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule

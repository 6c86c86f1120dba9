// Prints the most words that each frame writer's queue held in a run.
module fcrx_write_queue_peak #(
  parameter int COUNT_BITS = 4
) (
  input logic                       clk,
  input logic [1:0][COUNT_BITS-1:0] write_count
);

  int peak [2] = '{0, 0};

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (int'(write_count[port]) > peak[port]) peak[port] = int'(write_count[port]);
    end
  end

  final $display("WRITE QUEUE PEAK port 0 %0d, port 1 %0d", peak[0], peak[1]);

endmodule

bind fcrx_rob fcrx_write_queue_peak #(.COUNT_BITS(WRITE_COUNT_BITS)) u_write_queue_peak (
  .clk         (clk),
  .write_count (write_count)
);

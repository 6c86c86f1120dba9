// Writes the frame writers' beats, the reader's banks and the queue counts of every cycle.
module fcrx_write_trace
  import fcrx_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       beat_valid,
  input fcrx_beat_t [1:0] beat,
  input logic [1:0]       in_frame,
  input logic [1:0]       dropping,
  input logic [1:0]       abort_ring,
  input logic [3:0]       bank_wanted,
  input logic [1:0][3:0]  write_count
);

  int trace_file = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("write_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
    end
  end

  // BEAT KINDS
  // The kinds of the search in tests/rate/write_bound.cpp: none, SOF, middle word, last
  // word, abort, and a middle or last word that finds the ring full.
  function automatic int beat_kind(int p);
    if (!beat_valid[p]) return 0;
    if (beat[p].first && !beat[p].abort) return 1;
    if (!in_frame[p]) return 0;
    if (beat[p].abort) return 4;
    if (abort_ring[p] && !dropping[p]) return beat[p].last ? 6 : 5;
    return beat[p].last ? 3 : 2;
  endfunction

  // A line for every cycle out of reset, and a reset mark where the reset falls.
  always @(posedge clk or negedge rst_n) begin
    if (trace_file != 0) begin
      if (!rst_n) begin
        $fdisplay(trace_file, "reset");
      end else begin
        $fdisplay(trace_file, "%0d %0d %0d %0d %0d", beat_kind(0), beat_kind(1), bank_wanted, write_count[0],
                  write_count[1]);
      end
    end
  end

endmodule

bind fcrx_rob fcrx_write_trace u_write_trace (.*);

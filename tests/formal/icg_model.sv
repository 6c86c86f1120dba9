// Behavioral model of the integrated clock gate cell, for the mutant proofs only.
// The enable (GATE or SCE) is latched while CLK is low and gates the next high phase.
// The proofs replace the gated clock by a clock enable on the core clock, so that
// every register of a level runs on one clock.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule

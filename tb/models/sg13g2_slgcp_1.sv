// ============================================================================
// sg13g2_slgcp_1.sv
// Simulation model of the kit clock gate
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Enable latch, open while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

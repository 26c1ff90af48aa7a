// ============================================================================
// sg13g2_or2_2.sv
// Simulation model of the kit two-input OR gate
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_or2_2 (
  output logic X,
  input  logic A,
  input  logic B
);

  assign X = A | B;

endmodule

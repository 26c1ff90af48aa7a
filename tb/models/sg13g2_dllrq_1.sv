// ============================================================================
// sg13g2_dllrq_1.sv
// Simulation model of the kit low-transparent latch
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;

endmodule

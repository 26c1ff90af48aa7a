// ============================================================================
// snare_clock_or.sv
// Clock combining OR cell
// ============================================================================

module snare_clock_or
  import snare_pkg::*;
(
  input  logic a,
  input  logic b,
  output logic clk
);

  sg13g2_or2_2 u_or (
    .A (a),
    .B (b),
    .X (clk)
  );

endmodule

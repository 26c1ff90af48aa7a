// ============================================================================
// snare_clock_mux.sv
// Static clock select cell
// ============================================================================

module snare_clock_mux
  import snare_pkg::*;
(
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule

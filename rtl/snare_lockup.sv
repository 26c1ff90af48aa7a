// ============================================================================
// snare_lockup.sv
// Scan lockup latch between clock domains
// ============================================================================

module snare_lockup
  import snare_pkg::*;
(
  input  logic d,
  input  logic gate_n,
  output logic q
);

  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (gate_n),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule

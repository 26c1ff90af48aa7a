// ============================================================================
// snare_sram_512x64_cut.sv
// L0 SRAM wrapper cut at its read data
// ============================================================================

// The array stays a box whose write pins are compared and whose read value
// is free in each cycle but shared by both designs. The output register
// takes that value on a read and holds through writes, as the macro does,
// so an extra read shows as a different register and not as different pins.

module snare_sram_512x64_array (
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] value
);
endmodule

module snare_sram_512x64
  import snare_pkg::*;
(
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] value;

  snare_sram_512x64_array u_array (
    .write (select & write),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .value (value)
  );

  always_ff @(posedge clk) begin
    if (select && !write) begin
      rdata <= value;
    end
  end

endmodule

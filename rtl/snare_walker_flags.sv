// ============================================================================
// snare_walker_flags.sv
// Threshold flags of the eight children of a word
// ============================================================================

module snare_walker_flags
  import snare_pkg::*;
(
  input  logic [127:0]    word,
  input  logic [7:0]      present,  // child starts before the record end
  input  logic [7:0]      low,
  input  logic [7:0]      high,
  output logic [7:0][3:0] flags     // per child {below, above, hi, lo}
);

  for (genvar child = 0; child < 8; child++) begin : g_child
    logic [7:0] minimum;
    logic [7:0] maximum;

    assign minimum = word[16*child +: 8];
    assign maximum = word[16*child + 8 +: 8];

    assign flags[child][0] = present[child] & (minimum <= low);
    assign flags[child][1] = present[child] & (maximum >= high);
    assign flags[child][2] = present[child] & (maximum > low);
    assign flags[child][3] = present[child] & (minimum < high);
  end

endmodule

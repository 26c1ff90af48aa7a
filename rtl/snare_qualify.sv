// ============================================================================
// snare_qualify.sv
// Qualifying children of one node word
// ============================================================================

module snare_qualify
  import snare_pkg::*;
(
  input  logic [7:0][3:0] flags,        // per child {below, above, hi, lo}
  input  logic [3:0]      right_flags,  // right neighbour of child 7
  input  logic [3:0]      kinds,
  output logic [7:0]      qualify
);

  for (genvar child = 0; child < 8; child++) begin : g_child
    logic [3:0] own;
    logic [3:0] right;

    assign own = flags[child];

    if (child == 7) begin : g_edge
      assign right = right_flags;
    end else begin : g_inner
      assign right = flags[child + 1];
    end

    // Rising, falling, positive runt, negative runt
    assign qualify[child] = (kinds[0] & own[0] & (own[1] | right[1]))
                          | (kinds[1] & own[1] & (own[0] | right[0]))
                          | (kinds[2] & own[0] & (own[2] | right[2]))
                          | (kinds[3] & own[1] & (own[3] | right[3]));
  end

endmodule

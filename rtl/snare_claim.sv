// ============================================================================
// snare_claim.sv
// Claim register handing out root children
// ============================================================================

module snare_claim
  import snare_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [7:0]   cfg_low,
  input  logic [7:0]   cfg_high,
  input  logic [3:0]   cfg_kinds,
  input  logic [127:0] root_word,
  input  logic [2:0]   last_child,   // last root child before the record end
  input  logic         claim,
  output logic         ready,
  output logic         available,
  output logic [2:0]   child,
  output logic [3:0]   right_flags
);

  // --------------------------------------------------------------------------
  // Root qualification, one cycle after start
  // --------------------------------------------------------------------------

  logic            loading;
  logic [7:0]      present;
  logic [7:0][3:0] flags;
  logic [7:0]      qualify;

  assign present = 8'hFF >> (3'd7 - last_child);

  snare_walker_flags u_flags (
    .word    (root_word),
    .present (present),
    .low     (cfg_low),
    .high    (cfg_high),
    .flags   (flags)
  );

  snare_qualify u_qualify (
    .flags       (flags),
    .right_flags (4'b0000),
    .kinds       (cfg_kinds),
    .qualify     (qualify)
  );

  // --------------------------------------------------------------------------
  // Unclaimed children and their flags
  // --------------------------------------------------------------------------

  logic [7:0]      pending;
  logic [7:1][3:0] root_flags;
  logic [7:0]      lowest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      ready   <= 1'b0;
      pending <= '0;
    end else if (start || abort) begin
      loading <= start;
      ready   <= 1'b0;
      pending <= '0;
    end else if (loading) begin
      loading <= 1'b0;
      ready   <= 1'b1;
      pending <= qualify;
    end else if (claim) begin
      pending <= pending & ~lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      root_flags <= flags[7:1];
    end
  end

  // --------------------------------------------------------------------------
  // Next candidate, lowest first
  // --------------------------------------------------------------------------

  logic [7:0][3:0] right_table;

  assign lowest    = pending & ~(pending - 8'd1);
  assign available = ready & (|pending);

  always_comb begin
    child = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (pending[index]) begin
        child = 3'(index);
      end
    end
  end

  // Root child 7 has no right neighbour
  assign right_table = {4'b0000, root_flags};
  assign right_flags = right_table[child];

endmodule

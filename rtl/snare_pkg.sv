// ============================================================================
// snare_pkg.sv
// Shared sizes and codes
// ============================================================================

package snare_pkg;

  // Sizing
  parameter int WALKERS = 4;

  // Record geometry
  parameter int INDEX_BITS   = 21;
  parameter int BEAT_BITS    = 18;
  parameter int SEGMENT_BITS = 12;
  parameter int LENGTH_BITS  = 19;
  parameter int MARK_BITS    = 22;

  // Memory port
  parameter int ADDR_BITS     = 24;
  parameter int TAG_BITS      = 8;
  parameter int CHAN_TAG_BITS = 6;

  // Tree levels on the read port
  parameter logic [1:0] LEVEL_L0 = 2'd0;
  parameter logic [1:0] LEVEL_L1 = 2'd1;
  parameter logic [1:0] LEVEL_L2 = 2'd2;

  // Channel states
  parameter logic [2:0] STATE_IDLE      = 3'd0;
  parameter logic [2:0] STATE_ARMED     = 3'd1;
  parameter logic [2:0] STATE_BUILDING  = 3'd2;
  parameter logic [2:0] STATE_READY     = 3'd3;
  parameter logic [2:0] STATE_SEARCHING = 3'd4;

  // Channels whose relay register stands before the partition. They take
  // every beat, and so every command, one cycle after the others.
  parameter logic [3:0] RELAY_BEFORE = 4'b1010;

  // Channel commands
  parameter logic [1:0] OP_ARM     = 2'd0;
  parameter logic [1:0] OP_SEARCH  = 2'd1;
  parameter logic [1:0] OP_ABORT   = 2'd2;
  parameter logic [1:0] OP_RELEASE = 2'd3;

  // Event kinds
  parameter logic [1:0] KIND_RISE     = 2'd0;
  parameter logic [1:0] KIND_FALL     = 2'd1;
  parameter logic [1:0] KIND_POS_RUNT = 2'd2;
  parameter logic [1:0] KIND_NEG_RUNT = 2'd3;

  // Hit stream word types
  parameter logic [1:0] WORD_HIT  = 2'b00;
  parameter logic [1:0] WORD_EOS0 = 2'b10;
  parameter logic [1:0] WORD_EOS1 = 2'b11;

endpackage

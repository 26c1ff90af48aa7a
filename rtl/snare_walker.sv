// ============================================================================
// snare_walker.sv
// One depth-first tree walker with its leaf drain
// ============================================================================

module snare_walker
  import snare_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            abort,
  input  logic            searching,
  input  logic [3:0]      cfg_kinds,

  // Select cycle and slot
  input  logic            decide,
  output logic            request,
  input  logic            issue,
  output logic [1:0]      issue_level,
  output logic [8:0]      issue_addr,

  // Word read three cycles before the select cycle
  input  logic [7:0][3:0] fresh_flags,

  // Claim register
  input  logic            claim_ready,
  input  logic            claim_available,
  input  logic [2:0]      claim_child,
  input  logic [3:0]      claim_right_flags,
  output logic            claim,

  // Leaf queue
  output logic            leaf_valid,
  input  logic            leaf_ready,
  output logic [11:0]     leaf_segment,

  output logic [21:0]     mark,
  output logic            reading   // further tree reads can follow
);

  function automatic logic [7:0] lowest_bit(input logic [7:0] mask);
    return mask & ~(mask - 8'd1);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index[0] = |(onehot & 8'b1010_1010);
    index[1] = |(onehot & 8'b1100_1100);
    index[2] = |(onehot & 8'b1111_0000);
    return index;
  endfunction

  // Right neighbour of each child, child 7 taking the word's carried flags
  function automatic logic [3:0] right_of(input logic [7:0][3:0] flags,
                                          input logic [3:0]      carried,
                                          input logic [7:0]      onehot);
    logic [3:0] right;
    right = onehot[7] ? carried : 4'b0000;
    for (int index = 0; index < 7; index++) begin
      right = right | (onehot[index] ? flags[index + 1] : 4'b0000);
    end
    return right;
  endfunction

  // --------------------------------------------------------------------------
  // Walker state
  // --------------------------------------------------------------------------

  logic            busy;          // word in flight, its flags due at decide
  logic [1:0]      busy_level;
  logic [2:0]      word2;         // L2 word (claimed root child)
  logic [2:0]      word1;         // L1 word within it
  logic [2:0]      word0;         // L0 word within that
  logic [7:0]      pending2;
  logic [7:0]      pending1;
  logic [7:0][3:0] flags2;
  logic [7:0][3:0] flags1;
  logic [3:0]      right2;
  logic [3:0]      right1;
  logic [3:0]      right0;
  logic [7:0]      drain;
  logic [8:0]      drain_word;
  logic [7:0]      held;

  // --------------------------------------------------------------------------
  // Qualify the fresh word
  // --------------------------------------------------------------------------

  logic       fresh;
  logic [3:0] fresh_right;
  logic [7:0] qualify;
  logic       fresh_node;
  logic       fresh_leaves;
  logic       descend;
  logic [7:0] fresh_pick;
  logic [2:0] fresh_child;

  assign fresh = decide & busy;

  always_comb begin
    case (busy_level)
      LEVEL_L2: fresh_right = right2;
      LEVEL_L1: fresh_right = right1;
      default:  fresh_right = right0;
    endcase
  end

  snare_qualify u_qualify (
    .flags       (fresh_flags),
    .right_flags (fresh_right),
    .kinds       (cfg_kinds),
    .qualify     (qualify)
  );

  assign fresh_node   = fresh & (busy_level != LEVEL_L0);
  assign fresh_leaves = fresh & (busy_level == LEVEL_L0) & (|qualify);
  assign descend      = fresh_node & (|qualify);
  assign fresh_pick   = lowest_bit(qualify);
  assign fresh_child  = encode(fresh_pick);

  // --------------------------------------------------------------------------
  // Leaf drain
  // --------------------------------------------------------------------------

  logic [7:0] drain_pick;
  logic [7:0] drain_after;
  logic       drain_free;
  logic       push;

  assign drain_pick   = lowest_bit(drain);
  assign leaf_valid   = (|drain) & ~abort;
  assign leaf_segment = {drain_word, encode(drain_pick)};
  assign push         = leaf_valid & leaf_ready;
  assign drain_after  = push ? (drain & ~drain_pick) : drain;
  assign drain_free   = ~(|drain_after);

  // --------------------------------------------------------------------------
  // Select the next read
  // --------------------------------------------------------------------------

  // A stored choice is known early in the cycle; only the fresh word's
  // lowest qualifying child arrives late and overrides it.

  logic [7:0] pick1;
  logic [7:0] pick2;
  logic [2:0] child1;
  logic [2:0] child2;
  logic       stall;
  logic       stored_ready;
  logic [1:0] stored_level;
  logic [8:0] stored_addr;

  assign pick1  = lowest_bit(pending1);
  assign pick2  = lowest_bit(pending2);
  assign child1 = encode(pick1);
  assign child2 = encode(pick2);

  always_comb begin
    if (|pending1) begin
      stored_level = LEVEL_L0;
      stored_addr  = {word2, word1, child1};
    end else if (|pending2) begin
      stored_level = LEVEL_L1;
      stored_addr  = {3'b000, word2, child2};
    end else begin
      stored_level = LEVEL_L2;
      stored_addr  = {6'b000000, claim_child};
    end
  end

  // Leaves that find the drain busy wait in held, and the walker stays put
  // until they move on, so held always belongs to the current L0 word.
  assign stall        = (|held) | (fresh_leaves & ~drain_free);
  assign stored_ready = (|pending1) | (|pending2) | claim_available;
  assign request      = decide & ~stall & (descend | stored_ready);
  assign claim        = issue & ~descend & ~(|pending1) & ~(|pending2);

  always_comb begin
    if (descend) begin
      if (busy_level == LEVEL_L2) begin
        issue_level = LEVEL_L1;
        issue_addr  = {3'b000, word2, fresh_child};
      end else begin
        issue_level = LEVEL_L0;
        issue_addr  = {word2, word1, fresh_child};
      end
    end else begin
      issue_level = stored_level;
      issue_addr  = stored_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [7:0] kept;
  logic       into_drain;
  logic       from_held;

  assign kept       = qualify & ~(issue ? fresh_pick : 8'h00);
  assign into_drain = fresh_leaves & drain_free;
  assign from_held  = (|held) & drain_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      pending2 <= '0;
      pending1 <= '0;
      drain    <= '0;
      held     <= '0;
    end else if (start || abort) begin
      busy     <= 1'b0;
      pending2 <= '0;
      pending1 <= '0;
      drain    <= '0;
      held     <= '0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
      end else if (fresh) begin
        busy <= 1'b0;
      end

      if (fresh_node && busy_level == LEVEL_L2) begin
        pending2 <= kept;
      end else if (issue && !descend && (|pending2) && !(|pending1)) begin
        pending2 <= pending2 & ~pick2;
      end

      if (fresh_node && busy_level == LEVEL_L1) begin
        pending1 <= kept;
      end else if (issue && !descend && (|pending1)) begin
        pending1 <= pending1 & ~pick1;
      end

      if (into_drain) begin
        drain <= qualify;
      end else if (from_held) begin
        drain <= held;
      end else begin
        drain <= drain_after;
      end

      if (fresh_leaves && !drain_free) begin
        held <= qualify;
      end else if (from_held) begin
        held <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      busy_level <= issue_level;
    end

    if (fresh_node && busy_level == LEVEL_L2) begin
      flags2 <= fresh_flags;
    end

    if (fresh_node && busy_level == LEVEL_L1) begin
      flags1 <= fresh_flags;
    end

    if (issue) begin
      if (descend && busy_level == LEVEL_L2) begin
        word1  <= fresh_child;
        right1 <= right_of(fresh_flags, right2, fresh_pick);
      end else if (descend) begin
        word0  <= fresh_child;
        right0 <= right_of(fresh_flags, right1, fresh_pick);
      end else if (|pending1) begin
        word0  <= child1;
        right0 <= right_of(flags1, right1, pick1);
      end else if (|pending2) begin
        word1  <= child2;
        right1 <= right_of(flags2, right2, pick2);
      end else begin
        word2  <= claim_child;
        right2 <= claim_right_flags;
      end
    end

    if (into_drain || from_held) begin
      drain_word <= {word2, word1, word0};
    end
  end

  // --------------------------------------------------------------------------
  // Mark: lowest index still to be pushed
  // --------------------------------------------------------------------------

  // Work is held in sample order (drain, held, word in flight, pending L0
  // words, pending L1 words, claim register), so the first source that is
  // not empty gives the lowest segment. The registered mark lags the state by
  // one cycle, which only makes it lower.

  logic [7:0]  held_pick;
  logic [11:0] next_segment;
  logic        finished;
  logic        unknown;

  assign held_pick = lowest_bit(held);

  always_comb begin
    next_segment = 12'd0;
    finished     = 1'b0;
    unknown      = 1'b0;
    if (|drain) begin
      next_segment = {drain_word, encode(drain_pick)};
    end else if (|held) begin
      next_segment = {word2, word1, word0, encode(held_pick)};
    end else if (busy) begin
      case (busy_level)
        LEVEL_L2: next_segment = {word2, 9'd0};
        LEVEL_L1: next_segment = {word2, word1, 6'd0};
        default:  next_segment = {word2, word1, word0, 3'd0};
      endcase
    end else if (|pending1) begin
      next_segment = {word2, word1, child1, 3'd0};
    end else if (|pending2) begin
      next_segment = {word2, child2, 6'd0};
    end else if (!claim_ready) begin
      unknown = 1'b1;
    end else if (claim_available) begin
      next_segment = {claim_child, 9'd0};
    end else begin
      finished = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 22'h200000;
    end else if (start) begin
      mark <= '0;
    end else if (abort || !searching || finished) begin
      mark <= 22'h200000;
    end else if (unknown) begin
      mark <= '0;
    end else begin
      mark <= {1'b0, next_segment, 9'd0};
    end
  end

  assign reading = (|pending1) | (|pending2) | (busy & (busy_level != LEVEL_L0));

endmodule

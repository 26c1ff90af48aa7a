// ============================================================================
// snare_channel_ctrl.sv
// Channel state machine and search counters
// ============================================================================

module snare_channel_ctrl
  import snare_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cmd_valid,
  input  logic [1:0]         cmd_op,
  input  logic               record_start,
  input  logic               record_done,

  input  logic               tree_read,
  input  logic               node_read,
  input  logic [WALKERS-1:0] leaf_push,
  input  logic               hit_push,
  input  logic               walk_done,
  input  logic               pushes_done,
  input  logic               scan_idle,

  output logic               arm,
  output logic               armed,
  output logic               start,
  output logic               abort,

  output logic [2:0]         stat_state,
  output logic               stat_done,
  output logic [11:0]        stat_node_words,
  output logic [13:0]        stat_leaves,
  output logic [24:0]        stat_hits,
  output logic [25:0]        stat_walk_cycles,
  output logic [25:0]        stat_search_cycles
);

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  logic [2:0] state;
  logic [2:0] state_next;
  logic       search;
  logic       abort_next;
  logic       searching;
  logic       running;

  // An arm or a release is ignored while a search runs (SEARCHING with
  // stat_done low), so that the builder never writes the tree while the
  // walkers read it. A search outside READY and an abort outside SEARCHING
  // are ignored too.
  assign running    = searching & ~stat_done;
  assign arm        = cmd_valid & (cmd_op == OP_ARM) & ~running;
  assign search     = cmd_valid & (cmd_op == OP_SEARCH) & (state == STATE_READY);
  assign abort_next = cmd_valid & (cmd_op == OP_ABORT) & (state == STATE_SEARCHING);
  assign armed      = (state == STATE_ARMED);
  assign searching  = (state == STATE_SEARCHING);

  always_comb begin
    state_next = state;
    if (arm) begin
      state_next = STATE_ARMED;
    end else begin
      case (state)
        STATE_ARMED: begin
          if (record_start) begin
            state_next = STATE_BUILDING;
          end
        end
        STATE_BUILDING: begin
          if (record_done) begin
            state_next = STATE_READY;
          end
        end
        STATE_READY: begin
          if (search) begin
            state_next = STATE_SEARCHING;
          end
        end
        STATE_SEARCHING: begin
          if (cmd_valid && cmd_op == OP_RELEASE && !running) begin
            state_next = STATE_READY;
          end
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  // The done flag is cleared on entry and exit, so it is never seen in the
  // start cycle, when walk_done still belongs to the previous search. The
  // walkers raise walk_done after their last read but push the leaves of that
  // word a few cycles later, so done also waits for every walker mark to show
  // that no push is left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      start     <= 1'b0;
      abort     <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      state     <= state_next;
      start     <= search;
      abort     <= abort_next;
      stat_done <= searching & (state_next == STATE_SEARCHING) & ~start & walk_done & pushes_done & scan_idle;
    end
  end

  assign stat_state = state;

  // --------------------------------------------------------------------------
  // Search counters
  // --------------------------------------------------------------------------

  logic [25:0]        search_count;
  logic [WALKERS-1:0] leaf_push_q;
  logic               hit_push_q;
  logic [2:0]         leaf_count;

  assign search_count = (&stat_search_cycles) ? stat_search_cycles : stat_search_cycles + 1'b1;

  // Handshakes are registered first to keep the adders off the port paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_push_q <= '0;
      hit_push_q  <= 1'b0;
    end else begin
      leaf_push_q <= leaf_push;
      hit_push_q  <= hit_push;
    end
  end

  always_comb begin
    leaf_count = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      leaf_count = leaf_count + 3'(leaf_push_q[walker]);
    end
  end

  // Counters clear on an accepted search and saturate at all ones. Walk
  // cycles take the search count at each tree read, because walk_done can
  // rise a few cycles after the last read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_node_words    <= '0;
      stat_leaves        <= '0;
      stat_hits          <= '0;
      stat_walk_cycles   <= '0;
      stat_search_cycles <= '0;
    end else if (search) begin
      stat_node_words    <= '0;
      stat_leaves        <= '0;
      stat_hits          <= '0;
      stat_walk_cycles   <= '0;
      stat_search_cycles <= '0;
    end else begin
      if (node_read && !(&stat_node_words)) begin
        stat_node_words <= stat_node_words + 1'b1;
      end

      if (stat_leaves > 14'(14'h3fff - leaf_count)) begin
        stat_leaves <= 14'h3fff;
      end else begin
        stat_leaves <= stat_leaves + 14'(leaf_count);
      end

      if (hit_push_q && !(&stat_hits)) begin
        stat_hits <= stat_hits + 1'b1;
      end

      if (tree_read) begin
        stat_walk_cycles <= search_count;
      end

      if (running) begin
        stat_search_cycles <= search_count;
      end
    end
  end

endmodule

// ============================================================================
// snare_walkers.sv
// Tree walkers, claim register and tree read port
// ============================================================================

module snare_walkers
  import snare_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     abort,
  input  logic [7:0]               cfg_low,
  input  logic [7:0]               cfg_high,
  input  logic [3:0]               cfg_kinds,
  input  logic [18:0]              length_beats,
  input  logic [127:0]             root_word,
  output logic                     tree_rd_en,
  output logic [1:0]               tree_rd_level,
  output logic [8:0]               tree_rd_addr,
  input  logic [127:0]             tree_rd_data,
  output logic [WALKERS-1:0]       leaf_valid,
  input  logic [WALKERS-1:0]       leaf_ready,
  output logic [WALKERS-1:0][11:0] leaf_segment,
  output logic [WALKERS-1:0][21:0] walker_mark,
  output logic                     node_read,
  output logic                     walk_done
);

  // --------------------------------------------------------------------------
  // Slot frame and search state
  // --------------------------------------------------------------------------

  logic [1:0]  frame;
  logic        searching;
  logic        walking;
  logic [11:0] last_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end else if (abort) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_segment <= 12'((length_beats - 19'd1) >> 6);
    end
  end

  // --------------------------------------------------------------------------
  // Claim register
  // --------------------------------------------------------------------------

  logic       claim_ready;
  logic       claim_available;
  logic [2:0] claim_child;
  logic [3:0] claim_right_flags;
  logic       claim_any;

  snare_claim u_claim (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .abort       (abort),
    .cfg_low     (cfg_low),
    .cfg_high    (cfg_high),
    .cfg_kinds   (cfg_kinds),
    .root_word   (root_word),
    .last_child  (last_segment[11:9]),
    .claim       (claim_any),
    .ready       (claim_ready),
    .available   (claim_available),
    .child       (claim_child),
    .right_flags (claim_right_flags)
  );

  // --------------------------------------------------------------------------
  // Children present in the word being read
  // --------------------------------------------------------------------------

  logic [8:0]      read_word;
  logic [8:0]      last_word;
  logic [2:0]      last_child;
  logic [7:0]      present;
  logic [7:0]      present_q;
  logic [7:0]      present_qq;
  logic [7:0][3:0] data_flags;
  logic [7:0][3:0] fresh_flags;

  always_comb begin
    case (tree_rd_level)
      LEVEL_L0: begin
        read_word  = tree_rd_addr;
        last_word  = last_segment[11:3];
        last_child = last_segment[2:0];
      end
      LEVEL_L1: begin
        read_word  = {3'b000, tree_rd_addr[5:0]};
        last_word  = {3'b000, last_segment[11:6]};
        last_child = last_segment[5:3];
      end
      default: begin
        read_word  = {6'b000000, tree_rd_addr[2:0]};
        last_word  = {6'b000000, last_segment[11:9]};
        last_child = last_segment[8:6];
      end
    endcase
  end

  always_comb begin
    if (read_word < last_word) begin
      present = 8'hFF;
    end else if (read_word == last_word) begin
      present = 8'hFF >> (3'd7 - last_child);
    end else begin
      present = 8'h00;
    end
  end

  // --------------------------------------------------------------------------
  // Fan-out register
  // --------------------------------------------------------------------------

  // Flags are formed as the word arrives and registered once for all
  // walkers, which keeps the comparators out of the select cycle.

  snare_walker_flags u_flags (
    .word    (tree_rd_data),
    .present (present_qq),
    .low     (cfg_low),
    .high    (cfg_high),
    .flags   (data_flags)
  );

  always_ff @(posedge clk) begin
    present_q   <= present;
    present_qq  <= present_q;
    fresh_flags <= data_flags;
  end

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------

  logic [WALKERS-1:0]       decide;
  logic [WALKERS-1:0]       grant;
  logic [WALKERS-1:0]       request;
  logic [WALKERS-1:0]       issue;
  logic [WALKERS-1:0][1:0]  issue_level;
  logic [WALKERS-1:0][8:0]  issue_addr;
  logic [WALKERS-1:0]       claim;
  logic [WALKERS-1:0]       reading;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    // Select cycle is the one before the walker's read slot
    assign decide[walker] = searching & claim_ready & ~abort & (frame == 2'((walker + 3) % 4));

    snare_walker u_walker (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (start),
      .abort             (abort),
      .searching         (searching),
      .cfg_kinds         (cfg_kinds),
      .decide            (decide[walker]),
      .request           (request[walker]),
      .issue             (issue[walker]),
      .issue_level       (issue_level[walker]),
      .issue_addr        (issue_addr[walker]),
      .fresh_flags       (fresh_flags),
      .claim_ready       (claim_ready),
      .claim_available   (claim_available),
      .claim_child       (claim_child),
      .claim_right_flags (claim_right_flags),
      .claim             (claim[walker]),
      .leaf_valid        (leaf_valid[walker]),
      .leaf_ready        (leaf_ready[walker]),
      .leaf_segment      (leaf_segment[walker]),
      .mark              (walker_mark[walker]),
      .reading           (reading[walker])
    );
  end

  assign issue     = request & grant;
  assign claim_any = |claim;

  // --------------------------------------------------------------------------
  // Slot 0 sharing
  // --------------------------------------------------------------------------

  // With a fifth walker, walkers 0 and 4 take turns in slot 0 when both are
  // ready, so that one walker reads and claims there per frame.

  if (WALKERS == 5) begin : g_shared_slot
    logic prefer_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefer_last <= 1'b0;
      end else if (request[0] && request[4]) begin
        prefer_last <= ~prefer_last;
      end
    end

    assign grant[0]   = ~request[4] | ~prefer_last;
    assign grant[3:1] = 3'b111;
    assign grant[4]   = ~request[0] | prefer_last;
  end else begin : g_own_slots
    assign grant = '1;
  end

  // --------------------------------------------------------------------------
  // Tree read port
  // --------------------------------------------------------------------------

  logic       issue_any;
  logic [1:0] next_level;
  logic [8:0] next_addr;

  always_comb begin
    issue_any  = |issue;
    next_level = '0;
    next_addr  = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      next_level = next_level | (issue[walker] ? issue_level[walker] : 2'b00);
      next_addr  = next_addr | (issue[walker] ? issue_addr[walker] : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_rd_en <= 1'b0;
      node_read  <= 1'b0;
    end else begin
      tree_rd_en <= issue_any;
      node_read  <= issue_any & (next_level != LEVEL_L2);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      tree_rd_level <= next_level;
      tree_rd_addr  <= next_addr;
    end
  end

  // --------------------------------------------------------------------------
  // End of walk
  // --------------------------------------------------------------------------

  // A word in flight above L0 can still lead to reads, so the end is seen up
  // to three cycles after the last read when that word has no qualifying
  // child, and in the cycle after it otherwise.

  logic more;

  assign more = ~claim_ready | claim_available | (|reading);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end else if (abort || !more) begin
      walking <= 1'b0;
    end
  end

  assign walk_done = ~walking & ~start;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) $onehot0(issue));
  assert property (@(posedge clk) $onehot0(claim));
  assert property (@(posedge clk) claim_any |-> claim_available);

endmodule

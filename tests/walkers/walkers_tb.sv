// ============================================================================
// walkers_tb.sv
// Unit testbench of the walkers with a fifth walker
// ============================================================================

`timescale 1ns / 1ps

module walkers_tb;

  import snare_pkg::*;

  localparam int SEARCHES      = 1000;
  localparam int WALK_TIMEOUT  = 20000;
  localparam int MAX_DENIALS   = 1;
  localparam int QUIET_CYCLES  = 12;
  localparam int SEGMENTS      = 4096;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     start = 1'b0;
  logic                     abort = 1'b0;
  logic [7:0]               cfg_low;
  logic [7:0]               cfg_high;
  logic [3:0]               cfg_kinds;
  logic [18:0]              length_beats;
  logic [127:0]             root_word;
  wire                      tree_rd_en;
  wire  [1:0]               tree_rd_level;
  wire  [8:0]               tree_rd_addr;
  logic [127:0]             tree_rd_data;
  wire  [WALKERS-1:0]       leaf_valid;
  logic [WALKERS-1:0]       leaf_ready = '0;
  wire  [WALKERS-1:0][11:0] leaf_segment;
  wire  [WALKERS-1:0][21:0] walker_mark;
  wire                      node_read;
  wire                      walk_done;

  snare_walkers dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .abort         (abort),
    .cfg_low       (cfg_low),
    .cfg_high      (cfg_high),
    .cfg_kinds     (cfg_kinds),
    .length_beats  (length_beats),
    .root_word     (root_word),
    .tree_rd_en    (tree_rd_en),
    .tree_rd_level (tree_rd_level),
    .tree_rd_addr  (tree_rd_addr),
    .tree_rd_data  (tree_rd_data),
    .leaf_valid    (leaf_valid),
    .leaf_ready    (leaf_ready),
    .leaf_segment  (leaf_segment),
    .walker_mark   (walker_mark),
    .node_read     (node_read),
    .walk_done     (walk_done)
  );

  // ==========================================================================
  // Error log
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Tree storage
  // ==========================================================================

  // Words past the record end keep whatever they hold, as the macros do.
  bit [127:0] l0_words [512];
  bit [127:0] l1_words [64];
  bit [127:0] l2_words [8];

  // Read data comes two cycles after the address, as from the tree's
  // macros and read registers.
  bit [127:0] read_word;
  bit [127:0] read_word_q;

  always_comb begin
    case (tree_rd_level)
      LEVEL_L0: read_word = l0_words[tree_rd_addr];
      LEVEL_L1: read_word = l1_words[tree_rd_addr[5:0]];
      default:  read_word = l2_words[tree_rd_addr[2:0]];
    endcase
  end

  always @(posedge clk) begin
    read_word_q  <= read_word;
    tree_rd_data <= read_word_q;
  end

  function automatic bit [15:0] random_pair(int flat_percent, bit [7:0] low, bit [7:0] high);
    bit [7:0] first;
    bit [7:0] second;
    if (int'($urandom_range(99)) < flat_percent && high > low + 1) begin
      first  = 8'($urandom_range(int'(high) - 1, int'(low) + 1));
      second = 8'($urandom_range(int'(high) - 1, int'(low) + 1));
    end else begin
      first  = 8'($urandom);
      second = 8'($urandom);
    end
    return (first < second) ? {second, first} : {first, second};
  endfunction

  function automatic bit [127:0] random_word(int flat_percent, bit [7:0] low, bit [7:0] high);
    bit [127:0] word;
    for (int child = 0; child < 8; child++)
      word[16*child +: 16] = random_pair(flat_percent, low, high);
    return word;
  endfunction

  // ==========================================================================
  // Reference walk
  // ==========================================================================

  bit expected_leaf [SEGMENTS];
  int expected_leaves;
  int expected_nodes;
  int last_segment;

  // Flags {below, above, hi, lo} of a child whose first segment is
  // first_segment, from its pair in the parent word
  function automatic bit [3:0] child_flags(bit [15:0] pair, int first_segment);
    bit [3:0] flags;
    if (first_segment > last_segment)
      return 4'b0000;
    flags[0] = pair[7:0] <= cfg_low;
    flags[1] = pair[15:8] >= cfg_high;
    flags[2] = pair[15:8] > cfg_low;
    flags[3] = pair[7:0] < cfg_high;
    return flags;
  endfunction

  function automatic bit qualifies(bit [3:0] child, bit [3:0] right);
    return (cfg_kinds[0] && child[0] && (child[1] || right[1])) ||
           (cfg_kinds[1] && child[1] && (child[0] || right[0])) ||
           (cfg_kinds[2] && child[0] && (child[2] || right[2])) ||
           (cfg_kinds[3] && child[1] && (child[3] || right[3]));
  endfunction

  // Word index of a level (3 for an L2 word, 2 for L1, 1 for L0), with the
  // flags of its right neighbour carried down from the parent
  function automatic void walk_word(int level, int index, bit [3:0] right);
    bit [127:0] word;
    bit [3:0]   flags [9];
    int         span;
    int         child_index;
    case (level)
      3:       word = l2_words[index];
      2:       word = l1_words[index];
      default: word = l0_words[index];
    endcase
    if (level < 3)
      expected_nodes++;
    span = 1 << (3 * (level - 1));
    for (int child = 0; child < 8; child++)
      flags[child] = child_flags(word[16*child +: 16], (index * 8 + child) * span);
    flags[8] = right;
    for (int child = 0; child < 8; child++) begin
      child_index = index * 8 + child;
      if (qualifies(flags[child], flags[child + 1])) begin
        if (level == 1) begin
          expected_leaf[child_index] = 1;
          expected_leaves++;
        end else begin
          walk_word(level - 1, child_index, flags[child + 1]);
        end
      end
    end
  endfunction

  function automatic void predict();
    bit [3:0] flags [9];
    foreach (expected_leaf[segment])
      expected_leaf[segment] = 0;
    expected_leaves = 0;
    expected_nodes  = 0;
    for (int child = 0; child < 8; child++)
      flags[child] = child_flags(root_word[16*child +: 16], child * 512);
    flags[8] = 4'b0000;
    for (int child = 0; child < 8; child++)
      if (qualifies(flags[child], flags[child + 1]))
        walk_word(3, child, flags[child + 1]);
  endfunction

  // ==========================================================================
  // Cycle checks
  // ==========================================================================

  int  seen_leaf [SEGMENTS];
  int  seen_leaves   = 0;
  int  seen_nodes    = 0;
  int  denials [WALKERS];
  int  most_denials  = 0;
  int  contended     = 0;
  int  issues [WALKERS];
  longint checked_cycles = 0;
  int  leaf_ready_percent = 50;

  // One walker reads and one claims in any cycle, and a walker that asks
  // for a slot is refused at most MAX_DENIALS times in a row.
  always @(posedge clk) begin
    if (rst_n) begin
      checked_cycles++;
      if (!$onehot0(dut.issue))
        fail($sformatf("cycle %0d: walkers %b read in one slot", cycle, dut.issue));
      if (!$onehot0(dut.claim))
        fail($sformatf("cycle %0d: walkers %b claim at once", cycle, dut.claim));
      if (dut.request[0] && dut.request[WALKERS - 1])
        contended++;
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (dut.issue[walker])
          issues[walker]++;
        if (dut.request[walker] && !dut.issue[walker]) begin
          denials[walker]++;
          if (denials[walker] > most_denials)
            most_denials = denials[walker];
          if (denials[walker] > MAX_DENIALS)
            fail($sformatf("cycle %0d: walker %0d refused %0d times in a row", cycle, walker,
                           denials[walker]));
        end else if (dut.issue[walker]) begin
          denials[walker] = 0;
        end
      end

      if (node_read)
        seen_nodes++;
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (leaf_valid[walker] && leaf_ready[walker]) begin
          seen_leaves++;
          seen_leaf[leaf_segment[walker]]++;
        end
      end
    end
  end

  always @(negedge clk)
    for (int walker = 0; walker < WALKERS; walker++)
      leaf_ready[walker] = int'($urandom_range(99)) < leaf_ready_percent;

  // ==========================================================================
  // Searches
  // ==========================================================================

  task automatic new_search(int flat_percent);
    int choice;
    cfg_low  = 8'($urandom_range(200, 20));
    cfg_high = 8'($urandom_range(250, int'(cfg_low) + 1));
    do
      cfg_kinds = 4'($urandom);
    while (cfg_kinds == 4'b0000);

    choice = int'($urandom_range(9));
    case (choice)
      0:       length_beats = 19'd1;
      1:       length_beats = 19'd262144;
      2:       length_beats = 19'($urandom_range(262144, 200000));
      3:       length_beats = 19'(64 * $urandom_range(4096, 1));
      default: length_beats = 19'($urandom_range(262144, 1));
    endcase
    last_segment = (int'(length_beats) - 1) >> 6;

    foreach (l0_words[word])
      l0_words[word] = random_word(flat_percent, cfg_low, cfg_high);
    foreach (l1_words[word])
      l1_words[word] = random_word(flat_percent, cfg_low, cfg_high);
    foreach (l2_words[word])
      l2_words[word] = random_word(flat_percent, cfg_low, cfg_high);
    root_word = random_word(flat_percent / 2, cfg_low, cfg_high);
    predict();
  endtask

  task automatic run_search(int number, bit with_abort);
    int waited;
    int abort_at;
    int quiet;

    foreach (seen_leaf[segment])
      seen_leaf[segment] = 0;
    seen_leaves = 0;
    seen_nodes  = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // The walk ends with the last read above L0, so leaves of the last L0
    // words can still follow for a few cycles.
    abort_at = with_abort ? int'($urandom_range(300, 2)) : -1;
    waited   = 0;
    quiet    = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      waited++;
      quiet = (walk_done && leaf_valid == '0) ? quiet + 1 : 0;
      if (waited == abort_at) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
      end
      if (waited > WALK_TIMEOUT) begin
        fail($sformatf("search %0d: no end of walk after %0d cycles", number, WALK_TIMEOUT));
        return;
      end
    end
    if (abort_at >= 0 && waited >= abort_at) begin
      for (int segment = 0; segment < SEGMENTS; segment++)
        if (seen_leaf[segment] > 0 && !expected_leaf[segment])
          fail($sformatf("aborted search %0d: leaf %0d does not qualify", number, segment));
      return;
    end

    if (seen_nodes != expected_nodes)
      fail($sformatf("search %0d: %0d node words read, expected %0d", number, seen_nodes, expected_nodes));
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (seen_leaf[segment] != int'(expected_leaf[segment]))
        fail($sformatf("search %0d: leaf %0d pushed %0d times, expected %0d", number, segment,
                       seen_leaf[segment], expected_leaf[segment]));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int flat_percent;
    int leaves_total;
    int nodes_total;
    int aborted;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (denials[walker]) begin
      denials[walker] = 0;
      issues[walker]  = 0;
    end
    cfg_low      = 8'd0;
    cfg_high     = 8'd255;
    cfg_kinds    = 4'hF;
    length_beats = 19'd1;
    root_word    = '0;

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    leaves_total = 0;
    nodes_total  = 0;
    aborted      = 0;
    for (int number = 0; number < SEARCHES; number++) begin
      case (number % 4)
        0:       flat_percent = 0;
        1:       flat_percent = 50;
        2:       flat_percent = 80;
        default: flat_percent = 95;
      endcase
      leaf_ready_percent = (number % 3 == 0) ? 100 : int'($urandom_range(90, 10));
      new_search(flat_percent);
      leaves_total += expected_leaves;
      nodes_total  += expected_nodes;
      if (number % 10 == 9)
        aborted++;
      run_search(number, number % 10 == 9);
      repeat (int'($urandom_range(6)))
        @(negedge clk);
    end

    if (contended == 0)
      fail("walkers 0 and 4 never asked for slot 0 together");
    for (int walker = 0; walker < WALKERS; walker++)
      if (issues[walker] == 0)
        fail($sformatf("walker %0d never read", walker));

    $display("INFO %0d searches (%0d aborted), %0d cycles, %0d leaves and %0d node words predicted",
             SEARCHES, aborted, checked_cycles, leaves_total, nodes_total);
    $display("INFO slot 0 asked for by walkers 0 and 4 together in %0d cycles, longest refusal run %0d",
             contended, most_denials);
    if (error_count == 0)
      $display("WALKERS PASS");
    else begin
      $display("WALKERS FAIL (%0d errors)", error_count);
      $error("walkers bench failed");
    end
    $finish;
  end

endmodule

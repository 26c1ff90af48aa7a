// ============================================================================
// snare_channel.sv
// Channel partition: stream, tree builder and search
// ============================================================================

module snare_channel
  import snare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_seg_start,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_seg_start,

  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [23:0] fetch_req_addr,
  output logic [5:0]  fetch_req_tag,
  input  logic        fetch_ret_valid,
  input  logic [5:0]  fetch_ret_tag,
  input  logic [63:0] fetch_ret_data,

  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [20:0] hit_index,
  output logic [20:0] hit_arm_index,
  output logic [1:0]  hit_kind,
  output logic [7:0]  hit_value,
  output logic [21:0] hit_watermark,

  input  logic [7:0]  cfg_low,
  input  logic [7:0]  cfg_high,
  input  logic [3:0]  cfg_kinds,
  input  logic [23:0] cfg_base,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,

  output logic [2:0]  stat_state,
  output logic        stat_done,
  output logic [18:0] stat_length,
  output logic [11:0] stat_node_words,
  output logic [13:0] stat_leaves,
  output logic [24:0] stat_hits,
  output logic [25:0] stat_walk_cycles,
  output logic [25:0] stat_search_cycles
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic reset_n;

  snare_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // The chains are stitched in the layout, so scan_in and scan_en stay open
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  logic       beat_valid;
  logic       beat_seg_start;
  logic [7:0] beat_min;
  logic [7:0] beat_max;

  snare_stream u_stream (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_seg_start   (in_seg_start),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_seg_start  (out_seg_start),
    .beat_valid     (beat_valid),
    .beat_seg_start (beat_seg_start),
    .beat_min       (beat_min),
    .beat_max       (beat_max)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic               arm;
  logic               armed;
  logic               start;
  logic               abort;
  logic               record_start;
  logic               record_done;
  logic               tree_rd_en;
  logic               node_read;
  logic               walk_done;
  logic               pushes_done;
  logic               scan_idle;
  logic [WALKERS-1:0] leaf_valid;
  logic [WALKERS-1:0] leaf_ready;

  snare_channel_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (reset_n),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .record_start       (record_start),
    .record_done        (record_done),
    .tree_read          (tree_rd_en),
    .node_read          (node_read),
    .leaf_push          (leaf_valid & leaf_ready),
    .hit_push           (hit_valid & hit_ready),
    .walk_done          (walk_done),
    .pushes_done        (pushes_done),
    .scan_idle          (scan_idle),
    .arm                (arm),
    .armed              (armed),
    .start              (start),
    .abort              (abort),
    .stat_state         (stat_state),
    .stat_done          (stat_done),
    .stat_node_words    (stat_node_words),
    .stat_leaves        (stat_leaves),
    .stat_hits          (stat_hits),
    .stat_walk_cycles   (stat_walk_cycles),
    .stat_search_cycles (stat_search_cycles)
  );

  // --------------------------------------------------------------------------
  // Builder and tree
  // --------------------------------------------------------------------------

  logic        l0_write;
  logic [8:0]  l0_addr;
  logic [2:0]  l0_child;
  logic [15:0] l0_pair;
  logic        l1_write;
  logic [5:0]  l1_addr;
  logic [2:0]  l1_child;
  logic [15:0] l1_pair;
  logic        l2_write;
  logic [2:0]  l2_addr;
  logic [2:0]  l2_child;
  logic [15:0] l2_pair;
  logic        root_write;
  logic [2:0]  root_child;
  logic [15:0] root_pair;

  snare_builder u_builder (
    .clk            (clk),
    .rst_n          (reset_n),
    .arm            (arm),
    .armed          (armed),
    .beat_valid     (beat_valid),
    .beat_seg_start (beat_seg_start),
    .beat_min       (beat_min),
    .beat_max       (beat_max),
    .record_start   (record_start),
    .record_done    (record_done),
    .length_beats   (stat_length),
    .l0_write       (l0_write),
    .l0_addr        (l0_addr),
    .l0_child       (l0_child),
    .l0_pair        (l0_pair),
    .l1_write       (l1_write),
    .l1_addr        (l1_addr),
    .l1_child       (l1_child),
    .l1_pair        (l1_pair),
    .l2_write       (l2_write),
    .l2_addr        (l2_addr),
    .l2_child       (l2_child),
    .l2_pair        (l2_pair),
    .root_write     (root_write),
    .root_child     (root_child),
    .root_pair      (root_pair)
  );

  logic [1:0]   tree_rd_level;
  logic [8:0]   tree_rd_addr;
  logic [127:0] tree_rd_data;
  logic [127:0] root_word;

  snare_tree u_tree (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .l0_write   (l0_write),
    .l0_addr    (l0_addr),
    .l0_child   (l0_child),
    .l0_pair    (l0_pair),
    .l1_write   (l1_write),
    .l1_addr    (l1_addr),
    .l1_child   (l1_child),
    .l1_pair    (l1_pair),
    .l2_write   (l2_write),
    .l2_addr    (l2_addr),
    .l2_child   (l2_child),
    .l2_pair    (l2_pair),
    .root_write (root_write),
    .root_child (root_child),
    .root_pair  (root_pair),
    .rd_en      (tree_rd_en),
    .rd_level   (tree_rd_level),
    .rd_addr    (tree_rd_addr),
    .rd_data    (tree_rd_data),
    .root_word  (root_word)
  );

  // --------------------------------------------------------------------------
  // Search configuration
  // --------------------------------------------------------------------------

  // The top sets the configuration with the search command and holds it, so
  // one register stage here keeps the port delay out of the qualify paths.

  logic [7:0]  low_q;
  logic [7:0]  high_q;
  logic [3:0]  kinds_q;
  logic [23:0] base_q;

  always_ff @(posedge clk) begin
    low_q   <= cfg_low;
    high_q  <= cfg_high;
    kinds_q <= cfg_kinds;
    base_q  <= cfg_base;
  end

  // --------------------------------------------------------------------------
  // Walkers and scanners
  // --------------------------------------------------------------------------

  logic [WALKERS-1:0][11:0] leaf_segment;
  logic [WALKERS-1:0][21:0] walker_mark;
  logic [WALKERS-1:0]       walker_finished;

  // A mark of 2^21 means that walker will push no further leaf
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_finished
    assign walker_finished[walker] = walker_mark[walker][21];
  end

  assign pushes_done = &walker_finished;

  snare_walkers u_walkers (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .abort         (abort),
    .cfg_low       (low_q),
    .cfg_high      (high_q),
    .cfg_kinds     (kinds_q),
    .length_beats  (stat_length),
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

  snare_scanners u_scanners (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (start),
    .abort           (abort),
    .cfg_low         (low_q),
    .cfg_high        (high_q),
    .cfg_kinds       (kinds_q),
    .cfg_base        (base_q),
    .length_beats    (stat_length),
    .leaf_valid      (leaf_valid),
    .leaf_ready      (leaf_ready),
    .leaf_segment    (leaf_segment),
    .walker_mark     (walker_mark),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_ret_valid (fetch_ret_valid),
    .fetch_ret_tag   (fetch_ret_tag),
    .fetch_ret_data  (fetch_ret_data),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_index       (hit_index),
    .hit_arm_index   (hit_arm_index),
    .hit_kind        (hit_kind),
    .hit_value       (hit_value),
    .hit_watermark   (hit_watermark),
    .scan_idle       (scan_idle)
  );

endmodule

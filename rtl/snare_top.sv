// ============================================================================
// snare_top.sv
// Snare-PDS top level
// ============================================================================

module snare_top
  import snare_pkg::*;
(
  // Core clock and reset
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // West streams
  input  logic [63:0]          in0_data,
  input  logic                 in0_valid,
  input  logic                 in0_seg_start,
  input  logic [63:0]          in1_data,
  input  logic                 in1_valid,
  input  logic                 in1_seg_start,
  input  logic [63:0]          in2_data,
  input  logic                 in2_valid,
  input  logic                 in2_seg_start,
  input  logic [63:0]          in3_data,
  input  logic                 in3_valid,
  input  logic                 in3_seg_start,

  // East streams
  output logic [63:0]          out0_data,
  output logic                 out0_valid,
  output logic                 out0_seg_start,
  output logic [63:0]          out1_data,
  output logic                 out1_valid,
  output logic                 out1_seg_start,
  output logic [63:0]          out2_data,
  output logic                 out2_valid,
  output logic                 out2_seg_start,
  output logic [63:0]          out3_data,
  output logic                 out3_valid,
  output logic                 out3_seg_start,

  // Memory read port
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [ADDR_BITS-1:0] mem_req_addr,
  output logic [TAG_BITS-1:0]  mem_req_tag,
  input  logic                 mem_ret_valid,
  input  logic [TAG_BITS-1:0]  mem_ret_tag,
  input  logic [63:0]          mem_ret_data,

  // Hit stream
  output logic                 hit_valid,
  input  logic                 hit_ready,
  output logic [63:0]          hit_data,

  // Register ring
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_valid,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_valid,

  // Test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 scan_clk,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out,
  output logic                 scan_ph0
);

  // --------------------------------------------------------------------------
  // Clocks, test control and resets
  // --------------------------------------------------------------------------

  logic [3:0] channel_clock;
  logic       core_clock;
  logic       ring_clock;
  logic       scan_enable;
  logic       core_reset_n;
  logic       ring_reset_n;

  snare_test_ctrl u_test_ctrl (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .channel_clock (channel_clock),
    .core_clock    (core_clock),
    .ring_clock    (ring_clock),
    .scan_enable   (scan_enable),
    .scan_ph0      (scan_ph0)
  );

  snare_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  snare_reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Channel-side nets
  // --------------------------------------------------------------------------

  logic [3:0][63:0]                west_data;
  logic [3:0]                      west_valid;
  logic [3:0]                      west_seg_start;
  logic [3:0][63:0]                east_data;
  logic [3:0]                      east_valid;
  logic [3:0]                      east_seg_start;

  logic [3:0][63:0]                channel_in_data;
  logic [3:0]                      channel_in_valid;
  logic [3:0]                      channel_in_seg_start;
  logic [3:0][63:0]                channel_out_data;
  logic [3:0]                      channel_out_valid;
  logic [3:0]                      channel_out_seg_start;

  logic [3:0]                      fetch_req_valid;
  logic [3:0]                      fetch_req_ready;
  logic [3:0][ADDR_BITS-1:0]       fetch_req_addr;
  logic [3:0][CHAN_TAG_BITS-1:0]   fetch_req_tag;
  logic [3:0]                      fetch_ret_valid;
  logic [CHAN_TAG_BITS-1:0]        fetch_ret_tag;
  logic [63:0]                     fetch_ret_data;

  logic [3:0]                      channel_hit_valid;
  logic [3:0]                      channel_hit_ready;
  logic [3:0][INDEX_BITS-1:0]      channel_hit_index;
  logic [3:0][INDEX_BITS-1:0]      channel_hit_arm_index;
  logic [3:0][1:0]                 channel_hit_kind;
  logic [3:0][7:0]                 channel_hit_value;
  logic [3:0][MARK_BITS-1:0]       channel_hit_watermark;

  logic [3:0][7:0]                 cfg_low;
  logic [3:0][7:0]                 cfg_high;
  logic [3:0][3:0]                 cfg_kinds;
  logic [3:0][ADDR_BITS-1:0]       cfg_base;
  logic [3:0]                      cmd_valid;
  logic [3:0][1:0]                 cmd_op;

  logic [3:0][2:0]                 stat_state;
  logic [3:0]                      stat_done;
  logic [3:0][LENGTH_BITS-1:0]     stat_length;
  logic [3:0][11:0]                stat_node_words;
  logic [3:0][13:0]                stat_leaves;
  logic [3:0][24:0]                stat_hits;
  logic [3:0][25:0]                stat_walk_cycles;
  logic [3:0][25:0]                stat_search_cycles;

  logic [3:0][7:0]                 chain_in;
  logic [3:0][7:0]                 chain_out;

  // Stream pins
  assign west_data      = {in3_data, in2_data, in1_data, in0_data};
  assign west_valid     = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign west_seg_start = {in3_seg_start, in2_seg_start, in1_seg_start, in0_seg_start};

  assign out0_data      = east_data[0];
  assign out1_data      = east_data[1];
  assign out2_data      = east_data[2];
  assign out3_data      = east_data[3];
  assign out0_valid     = east_valid[0];
  assign out1_valid     = east_valid[1];
  assign out2_valid     = east_valid[2];
  assign out3_valid     = east_valid[3];
  assign out0_seg_start = east_seg_start[0];
  assign out1_seg_start = east_seg_start[1];
  assign out2_seg_start = east_seg_start[2];
  assign out3_seg_start = east_seg_start[3];

  // --------------------------------------------------------------------------
  // Channels and their stream registers
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_channel
    snare_stream_relay #(
      .RELAY_AFTER (!RELAY_BEFORE[k])
    ) u_relay (
      .clk                   (core_clock),
      .rst_n                 (core_reset_n),
      .in_data               (west_data[k]),
      .in_valid              (west_valid[k]),
      .in_seg_start          (west_seg_start[k]),
      .channel_in_data       (channel_in_data[k]),
      .channel_in_valid      (channel_in_valid[k]),
      .channel_in_seg_start  (channel_in_seg_start[k]),
      .channel_out_data      (channel_out_data[k]),
      .channel_out_valid     (channel_out_valid[k]),
      .channel_out_seg_start (channel_out_seg_start[k]),
      .out_data              (east_data[k]),
      .out_valid             (east_valid[k]),
      .out_seg_start         (east_seg_start[k])
    );
  end

  snare_channel u_channel0 (
    .clk                (channel_clock[0]),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_enable),
    .scan_in            (chain_in[0]),
    .scan_out           (chain_out[0]),
    .in_data            (channel_in_data[0]),
    .in_valid           (channel_in_valid[0]),
    .in_seg_start       (channel_in_seg_start[0]),
    .out_data           (channel_out_data[0]),
    .out_valid          (channel_out_valid[0]),
    .out_seg_start      (channel_out_seg_start[0]),
    .fetch_req_valid    (fetch_req_valid[0]),
    .fetch_req_ready    (fetch_req_ready[0]),
    .fetch_req_addr     (fetch_req_addr[0]),
    .fetch_req_tag      (fetch_req_tag[0]),
    .fetch_ret_valid    (fetch_ret_valid[0]),
    .fetch_ret_tag      (fetch_ret_tag),
    .fetch_ret_data     (fetch_ret_data),
    .hit_valid          (channel_hit_valid[0]),
    .hit_ready          (channel_hit_ready[0]),
    .hit_index          (channel_hit_index[0]),
    .hit_arm_index      (channel_hit_arm_index[0]),
    .hit_kind           (channel_hit_kind[0]),
    .hit_value          (channel_hit_value[0]),
    .hit_watermark      (channel_hit_watermark[0]),
    .cfg_low            (cfg_low[0]),
    .cfg_high           (cfg_high[0]),
    .cfg_kinds          (cfg_kinds[0]),
    .cfg_base           (cfg_base[0]),
    .cmd_valid          (cmd_valid[0]),
    .cmd_op             (cmd_op[0]),
    .stat_state         (stat_state[0]),
    .stat_done          (stat_done[0]),
    .stat_length        (stat_length[0]),
    .stat_node_words    (stat_node_words[0]),
    .stat_leaves        (stat_leaves[0]),
    .stat_hits          (stat_hits[0]),
    .stat_walk_cycles   (stat_walk_cycles[0]),
    .stat_search_cycles (stat_search_cycles[0])
  );

  snare_channel u_channel1 (
    .clk                (channel_clock[1]),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_enable),
    .scan_in            (chain_in[1]),
    .scan_out           (chain_out[1]),
    .in_data            (channel_in_data[1]),
    .in_valid           (channel_in_valid[1]),
    .in_seg_start       (channel_in_seg_start[1]),
    .out_data           (channel_out_data[1]),
    .out_valid          (channel_out_valid[1]),
    .out_seg_start      (channel_out_seg_start[1]),
    .fetch_req_valid    (fetch_req_valid[1]),
    .fetch_req_ready    (fetch_req_ready[1]),
    .fetch_req_addr     (fetch_req_addr[1]),
    .fetch_req_tag      (fetch_req_tag[1]),
    .fetch_ret_valid    (fetch_ret_valid[1]),
    .fetch_ret_tag      (fetch_ret_tag),
    .fetch_ret_data     (fetch_ret_data),
    .hit_valid          (channel_hit_valid[1]),
    .hit_ready          (channel_hit_ready[1]),
    .hit_index          (channel_hit_index[1]),
    .hit_arm_index      (channel_hit_arm_index[1]),
    .hit_kind           (channel_hit_kind[1]),
    .hit_value          (channel_hit_value[1]),
    .hit_watermark      (channel_hit_watermark[1]),
    .cfg_low            (cfg_low[1]),
    .cfg_high           (cfg_high[1]),
    .cfg_kinds          (cfg_kinds[1]),
    .cfg_base           (cfg_base[1]),
    .cmd_valid          (cmd_valid[1]),
    .cmd_op             (cmd_op[1]),
    .stat_state         (stat_state[1]),
    .stat_done          (stat_done[1]),
    .stat_length        (stat_length[1]),
    .stat_node_words    (stat_node_words[1]),
    .stat_leaves        (stat_leaves[1]),
    .stat_hits          (stat_hits[1]),
    .stat_walk_cycles   (stat_walk_cycles[1]),
    .stat_search_cycles (stat_search_cycles[1])
  );

  snare_channel u_channel2 (
    .clk                (channel_clock[2]),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_enable),
    .scan_in            (chain_in[2]),
    .scan_out           (chain_out[2]),
    .in_data            (channel_in_data[2]),
    .in_valid           (channel_in_valid[2]),
    .in_seg_start       (channel_in_seg_start[2]),
    .out_data           (channel_out_data[2]),
    .out_valid          (channel_out_valid[2]),
    .out_seg_start      (channel_out_seg_start[2]),
    .fetch_req_valid    (fetch_req_valid[2]),
    .fetch_req_ready    (fetch_req_ready[2]),
    .fetch_req_addr     (fetch_req_addr[2]),
    .fetch_req_tag      (fetch_req_tag[2]),
    .fetch_ret_valid    (fetch_ret_valid[2]),
    .fetch_ret_tag      (fetch_ret_tag),
    .fetch_ret_data     (fetch_ret_data),
    .hit_valid          (channel_hit_valid[2]),
    .hit_ready          (channel_hit_ready[2]),
    .hit_index          (channel_hit_index[2]),
    .hit_arm_index      (channel_hit_arm_index[2]),
    .hit_kind           (channel_hit_kind[2]),
    .hit_value          (channel_hit_value[2]),
    .hit_watermark      (channel_hit_watermark[2]),
    .cfg_low            (cfg_low[2]),
    .cfg_high           (cfg_high[2]),
    .cfg_kinds          (cfg_kinds[2]),
    .cfg_base           (cfg_base[2]),
    .cmd_valid          (cmd_valid[2]),
    .cmd_op             (cmd_op[2]),
    .stat_state         (stat_state[2]),
    .stat_done          (stat_done[2]),
    .stat_length        (stat_length[2]),
    .stat_node_words    (stat_node_words[2]),
    .stat_leaves        (stat_leaves[2]),
    .stat_hits          (stat_hits[2]),
    .stat_walk_cycles   (stat_walk_cycles[2]),
    .stat_search_cycles (stat_search_cycles[2])
  );

  snare_channel u_channel3 (
    .clk                (channel_clock[3]),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_enable),
    .scan_in            (chain_in[3]),
    .scan_out           (chain_out[3]),
    .in_data            (channel_in_data[3]),
    .in_valid           (channel_in_valid[3]),
    .in_seg_start       (channel_in_seg_start[3]),
    .out_data           (channel_out_data[3]),
    .out_valid          (channel_out_valid[3]),
    .out_seg_start      (channel_out_seg_start[3]),
    .fetch_req_valid    (fetch_req_valid[3]),
    .fetch_req_ready    (fetch_req_ready[3]),
    .fetch_req_addr     (fetch_req_addr[3]),
    .fetch_req_tag      (fetch_req_tag[3]),
    .fetch_ret_valid    (fetch_ret_valid[3]),
    .fetch_ret_tag      (fetch_ret_tag),
    .fetch_ret_data     (fetch_ret_data),
    .hit_valid          (channel_hit_valid[3]),
    .hit_ready          (channel_hit_ready[3]),
    .hit_index          (channel_hit_index[3]),
    .hit_arm_index      (channel_hit_arm_index[3]),
    .hit_kind           (channel_hit_kind[3]),
    .hit_value          (channel_hit_value[3]),
    .hit_watermark      (channel_hit_watermark[3]),
    .cfg_low            (cfg_low[3]),
    .cfg_high           (cfg_high[3]),
    .cfg_kinds          (cfg_kinds[3]),
    .cfg_base           (cfg_base[3]),
    .cmd_valid          (cmd_valid[3]),
    .cmd_op             (cmd_op[3]),
    .stat_state         (stat_state[3]),
    .stat_done          (stat_done[3]),
    .stat_length        (stat_length[3]),
    .stat_node_words    (stat_node_words[3]),
    .stat_leaves        (stat_leaves[3]),
    .stat_hits          (stat_hits[3]),
    .stat_walk_cycles   (stat_walk_cycles[3]),
    .stat_search_cycles (stat_search_cycles[3])
  );

  // --------------------------------------------------------------------------
  // Scan chains through the partitions
  // --------------------------------------------------------------------------

  // Each hop holds the bit launched by the earlier phase until that phase
  // falls, so the next partition can sample it on its own phase.
  assign chain_in[0] = scan_in[7:0];

  for (genvar k = 0; k < 3; k++) begin : g_hop
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
      snare_lockup u_lockup (
        .d      (chain_out[k][chain]),
        .gate_n (channel_clock[k]),
        .q      (chain_in[k+1][chain])
      );
    end
  end

  // Chains 8 to 11 are stitched in the top during synthesis.
  assign scan_out = {4'b0000, chain_out[3]};

  // --------------------------------------------------------------------------
  // Memory read port
  // --------------------------------------------------------------------------

  snare_fetch_arbiter u_fetch_arbiter (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_ret_valid (fetch_ret_valid),
    .fetch_ret_tag   (fetch_ret_tag),
    .fetch_ret_data  (fetch_ret_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_ret_valid   (mem_ret_valid),
    .mem_ret_tag     (mem_ret_tag),
    .mem_ret_data    (mem_ret_data)
  );

  // --------------------------------------------------------------------------
  // Command control and ring
  // --------------------------------------------------------------------------

  logic       search_active;
  logic [3:0] search_enables;
  logic [7:0] search_number;
  logic       search_aborted;
  logic       eos_sent;

  snare_command u_command (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .chan_cmd_valid (cmd_valid),
    .chan_cmd_op    (cmd_op),
    .cfg_low        (cfg_low),
    .cfg_high       (cfg_high),
    .cfg_kinds      (cfg_kinds),
    .cfg_base       (cfg_base),
    .chan_state     (stat_state),
    .chan_done      (stat_done),
    .search_active  (search_active),
    .search_enables (search_enables),
    .search_number  (search_number),
    .search_aborted (search_aborted),
    .eos_sent       (eos_sent)
  );

  // --------------------------------------------------------------------------
  // Hit stream
  // --------------------------------------------------------------------------

  snare_hit_merger u_hit_merger (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .channel_hit_valid     (channel_hit_valid),
    .channel_hit_ready     (channel_hit_ready),
    .channel_hit_index     (channel_hit_index),
    .channel_hit_arm_index (channel_hit_arm_index),
    .channel_hit_kind      (channel_hit_kind),
    .channel_hit_value     (channel_hit_value),
    .channel_hit_watermark (channel_hit_watermark),
    .stat_done             (stat_done),
    .stat_node_words       (stat_node_words),
    .stat_leaves           (stat_leaves),
    .stat_hits             (stat_hits),
    .stat_walk_cycles      (stat_walk_cycles),
    .stat_search_cycles    (stat_search_cycles),
    .search_active         (search_active),
    .search_enables        (search_enables),
    .search_number         (search_number),
    .search_aborted        (search_aborted),
    .eos_sent              (eos_sent),
    .hit_valid             (hit_valid),
    .hit_ready             (hit_ready),
    .hit_data              (hit_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A channel takes an arm or a release while searching only once it shows
  // stat_done, because the partition does not hold its tree against a new
  // record while the walkers read. The check starts at the first edge that
  // sees the core reset and is off in test mode, as the tree's is.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clock) begin
    if (core_reset_n === 1'b0) reset_seen <= 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_command_check
    command_order: assert property (@(posedge channel_clock[k])
      disable iff (core_reset_n !== 1'b1 || !reset_seen || test_mode)
      !(cmd_valid[k] && (cmd_op[k] == OP_ARM || cmd_op[k] == OP_RELEASE) &&
        stat_state[k] == STATE_SEARCHING && !stat_done[k]));
  end

endmodule

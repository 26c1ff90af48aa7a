// ============================================================================
// snare_channel_commanded.sv
// Partition under the top's command order
// ============================================================================

// The top's control ends a channel's search with an arm or a release only
// when every enabled channel has finished or been aborted, and the channel
// then shows stat_done. An arm or release in SEARCHING before that is
// dropped here, so that the check sees only command orders of the top.

module snare_channel_commanded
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

  logic early_end;

  assign early_end = (cmd_op == OP_ARM || cmd_op == OP_RELEASE) && stat_state == STATE_SEARCHING && !stat_done;

  snare_channel u_channel (
    .cmd_valid (cmd_valid && !early_end),
    .*
  );

endmodule

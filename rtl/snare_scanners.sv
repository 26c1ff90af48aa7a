// ============================================================================
// snare_scanners.sv
// Leaf queues, scanners, fetch mux and hit collector
// ============================================================================

module snare_scanners
  import snare_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  input  logic                                abort,
  input  logic [7:0]                          cfg_low,
  input  logic [7:0]                          cfg_high,
  input  logic [3:0]                          cfg_kinds,
  input  logic [23:0]                         cfg_base,
  input  logic [18:0]                         length_beats,
  input  logic [WALKERS-1:0]                  leaf_valid,
  output logic [WALKERS-1:0]                  leaf_ready,
  input  logic [WALKERS-1:0][11:0]            leaf_segment,
  input  logic [WALKERS-1:0][21:0]            walker_mark,
  output logic                                fetch_req_valid,
  input  logic                                fetch_req_ready,
  output logic [23:0]                         fetch_req_addr,
  output logic [5:0]                          fetch_req_tag,
  input  logic                                fetch_ret_valid,
  input  logic [5:0]                          fetch_ret_tag,
  input  logic [63:0]                         fetch_ret_data,
  output logic                                hit_valid,
  input  logic                                hit_ready,
  output logic [20:0]                         hit_index,
  output logic [20:0]                         hit_arm_index,
  output logic [1:0]                          hit_kind,
  output logic [7:0]                          hit_value,
  output logic [21:0]                         hit_watermark,
  output logic                                scan_idle
);

  logic [WALKERS-1:0]                   head_valid;
  logic [WALKERS-1:0][11:0]             head_segment;
  logic [WALKERS-1:0]                   head_pop;
  logic [WALKERS-1:0]                   req_valid;
  logic [WALKERS-1:0]                   req_grant;
  logic [WALKERS-1:0][23:0]             req_addr;
  logic [WALKERS-1:0][1:0]              req_slot;
  logic [WALKERS-1:0]                   cancel_valid;
  logic [1:0]                           cancel_slot;
  logic [WALKERS-1:0]                   ret_valid;
  logic [1:0]                           ret_slot;
  logic [WALKERS-1:0]                   walker_hit_valid;
  logic                                 collector_busy;
  logic [WALKERS-1:0]                   walker_hit_take;
  logic [WALKERS-1:0][20:0]             walker_hit_index;
  logic [WALKERS-1:0][20:0]             walker_hit_arm_index;
  logic [WALKERS-1:0][1:0]              walker_hit_kind;
  logic [WALKERS-1:0][7:0]              walker_hit_value;
  logic [WALKERS-1:0][21:0]             walker_watermark;
  logic [WALKERS-1:0]                   walker_idle;

  // Per walker
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    snare_leaf_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .flush        (abort),
      .push_valid   (leaf_valid[walker]),
      .push_ready   (leaf_ready[walker]),
      .push_segment (leaf_segment[walker]),
      .head_valid   (head_valid[walker]),
      .head_segment (head_segment[walker]),
      .pop          (head_pop[walker])
    );

    snare_leaf_scanner u_scanner (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start),
      .abort         (abort),
      .cfg_low       (cfg_low),
      .cfg_high      (cfg_high),
      .cfg_kinds     (cfg_kinds),
      .cfg_base      (cfg_base),
      .length_beats  (length_beats),
      .head_valid    (head_valid[walker]),
      .head_segment  (head_segment[walker]),
      .head_pop      (head_pop[walker]),
      .walker_mark   (walker_mark[walker]),
      .req_valid     (req_valid[walker]),
      .req_grant     (req_grant[walker]),
      .req_addr      (req_addr[walker]),
      .req_slot      (req_slot[walker]),
      .cancel_valid  (cancel_valid[walker]),
      .cancel_slot   (cancel_slot),
      .ret_valid     (ret_valid[walker]),
      .ret_slot      (ret_slot),
      .ret_data      (fetch_ret_data),
      .hit_valid     (walker_hit_valid[walker]),
      .hit_take      (walker_hit_take[walker]),
      .hit_index     (walker_hit_index[walker]),
      .hit_arm_index (walker_hit_arm_index[walker]),
      .hit_kind      (walker_hit_kind[walker]),
      .hit_value     (walker_hit_value[walker]),
      .watermark     (walker_watermark[walker]),
      .idle          (walker_idle[walker])
    );
  end

  // Memory requests
  snare_fetch_mux u_fetch_mux (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .req_valid       (req_valid),
    .req_grant       (req_grant),
    .req_addr        (req_addr),
    .req_slot        (req_slot),
    .cancel_valid    (cancel_valid),
    .cancel_slot     (cancel_slot),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_ret_valid (fetch_ret_valid),
    .fetch_ret_tag   (fetch_ret_tag),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot)
  );

  // Hit merge
  snare_hit_collector u_hit_collector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .abort                (abort),
    .walker_hit_valid     (walker_hit_valid),
    .walker_hit_take      (walker_hit_take),
    .walker_hit_index     (walker_hit_index),
    .walker_hit_arm_index (walker_hit_arm_index),
    .walker_hit_kind      (walker_hit_kind),
    .walker_hit_value     (walker_hit_value),
    .walker_watermark     (walker_watermark),
    .hit_valid            (hit_valid),
    .busy                 (collector_busy),
    .hit_ready            (hit_ready),
    .hit_index            (hit_index),
    .hit_arm_index        (hit_arm_index),
    .hit_kind             (hit_kind),
    .hit_value            (hit_value),
    .hit_watermark        (hit_watermark)
  );

  assign scan_idle = walker_idle == '1 && !fetch_req_valid && !collector_busy;

endmodule

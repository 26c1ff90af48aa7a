// ============================================================================
// reset_channel_tb.sv
// Control outputs of the partition known after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_channel_tb;

  localparam int CHECK_CYCLES = 400;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  initial begin
    #1.301;
    forever begin
      clk = ~clk;
      #3.906;
    end
  end

  logic [7:0]  scan_out;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_seg_start;
  logic        fetch_req_valid;
  logic [23:0] fetch_req_addr;
  logic [5:0]  fetch_req_tag;
  logic        hit_valid;
  logic [20:0] hit_index;
  logic [20:0] hit_arm_index;
  logic [1:0]  hit_kind;
  logic [7:0]  hit_value;
  logic [21:0] hit_watermark;
  logic [2:0]  stat_state;
  logic        stat_done;
  logic [18:0] stat_length;
  logic [11:0] stat_node_words;
  logic [13:0] stat_leaves;
  logic [24:0] stat_hits;
  logic [25:0] stat_walk_cycles;
  logic [25:0] stat_search_cycles;

  snare_channel dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .in_data            (64'd0),
    .in_valid           (1'b0),
    .in_seg_start       (1'b0),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_seg_start      (out_seg_start),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (1'b1),
    .fetch_req_addr     (fetch_req_addr),
    .fetch_req_tag      (fetch_req_tag),
    .fetch_ret_valid    (1'b0),
    .fetch_ret_tag      (6'd0),
    .fetch_ret_data     (64'd0),
    .hit_valid          (hit_valid),
    .hit_ready          (1'b1),
    .hit_index          (hit_index),
    .hit_arm_index      (hit_arm_index),
    .hit_kind           (hit_kind),
    .hit_value          (hit_value),
    .hit_watermark      (hit_watermark),
    .cfg_low            (8'd0),
    .cfg_high           (8'hff),
    .cfg_kinds          (4'hf),
    .cfg_base           (24'd0),
    .cmd_valid          (1'b0),
    .cmd_op             (2'd0),
    .stat_state         (stat_state),
    .stat_done          (stat_done),
    .stat_length        (stat_length),
    .stat_node_words    (stat_node_words),
    .stat_leaves        (stat_leaves),
    .stat_hits          (stat_hits),
    .stat_walk_cycles   (stat_walk_cycles),
    .stat_search_cycles (stat_search_cycles)
  );

  logic [6:0] controls;

  assign controls = {out_valid, fetch_req_valid, hit_valid, stat_state, stat_done};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  bit watch = 1'b0;
  int cycles = 0;

  always @(posedge clk) begin
    if (watch) begin
      cycles++;
      if ($isunknown(controls)) begin
        errors++;
        $error("cycle %0d after reset: out_valid, fetch_req_valid, hit_valid, stat_state, stat_done = %b",
               cycles, controls);
      end
    end
  end

  initial begin
    #0.2;
    rst_n = 1'b0;
    #0.2;
    if (controls !== 7'd0) begin
      errors++;
      $error("outputs in reset: out_valid, fetch_req_valid, hit_valid, stat_state, stat_done = %b", controls);
    end

    #100.0;
    rst_n = 1'b1;
    @(negedge clk);
    watch = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    if (errors == 0) begin
      $display("reset_channel_tb: PASS, %0d cycles after reset", cycles);
    end else begin
      $display("reset_channel_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

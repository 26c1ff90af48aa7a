// ============================================================================
// reset_top_tb.sv
// Control outputs of the top known after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_top_tb;

  import snare_pkg::*;

  localparam int CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  // The clocks start at odd picoseconds, so no two of them share an edge.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode;

  initial begin
    #1.301;
    forever begin
      core_clk = ~core_clk;
      #3.906;
    end
  end

  initial begin
    #0.777;
    forever begin
      ring_clk = ~ring_clk;
      #20.0;
    end
  end

  initial begin
    #0.5;
    forever begin
      scan_clk = ~scan_clk;
      #2.5;
    end
  end

  logic [63:0]          out_data [4];
  logic [3:0]           out_valid;
  logic [3:0]           out_seg_start;
  logic                 mem_req_valid;
  logic [ADDR_BITS-1:0] mem_req_addr;
  logic [TAG_BITS-1:0]  mem_req_tag;
  logic                 hit_valid;
  logic [63:0]          hit_data;
  logic [7:0]           ring_out_data;
  logic                 ring_out_valid;
  logic [11:0]          scan_out;
  logic                 scan_ph0;

  snare_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in0_data       (64'd0),
    .in0_valid      (1'b0),
    .in0_seg_start  (1'b0),
    .in1_data       (64'd0),
    .in1_valid      (1'b0),
    .in1_seg_start  (1'b0),
    .in2_data       (64'd0),
    .in2_valid      (1'b0),
    .in2_seg_start  (1'b0),
    .in3_data       (64'd0),
    .in3_valid      (1'b0),
    .in3_seg_start  (1'b0),
    .out0_data      (out_data[0]),
    .out0_valid     (out_valid[0]),
    .out0_seg_start (out_seg_start[0]),
    .out1_data      (out_data[1]),
    .out1_valid     (out_valid[1]),
    .out1_seg_start (out_seg_start[1]),
    .out2_data      (out_data[2]),
    .out2_valid     (out_valid[2]),
    .out2_seg_start (out_seg_start[2]),
    .out3_data      (out_data[3]),
    .out3_valid     (out_valid[3]),
    .out3_seg_start (out_seg_start[3]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (1'b1),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_ret_valid  (1'b0),
    .mem_ret_tag    (8'd0),
    .mem_ret_data   (64'd0),
    .hit_valid      (hit_valid),
    .hit_ready      (1'b1),
    .hit_data       (hit_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_clk       (scan_clk),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .scan_ph0       (scan_ph0)
  );

  logic [5:0] core_controls;

  assign core_controls = {hit_valid, mem_req_valid, out_valid};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors = 0;
  bit  core_watch = 1'b0;
  bit  ring_watch = 1'b0;
  bit  phase_watch = 1'b0;
  int  core_cycles = 0;
  int  ring_cycles = 0;

  // Each domain is checked just before every edge of its clock, from the
  // first edge after its reset is released.
  always @(posedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      if ($isunknown(core_controls)) begin
        errors++;
        $error("core cycle %0d after reset: hit_valid, mem_req_valid, out_valid = %b", core_cycles, core_controls);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_watch) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $error("ring cycle %0d after reset: ring_out_valid %b", ring_cycles, ring_out_valid);
      end
    end
  end

  always @(scan_ph0 or posedge scan_clk) begin
    if (phase_watch && $isunknown(scan_ph0)) begin
      errors++;
      $error("scan_ph0 unknown at %0.3f ns in test mode", $realtime);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #0.1;
    test_mode = 1'b0;

    // Reset
    // Both resets fall before the first clock edge, and the outputs must be
    // low at once.
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.2;
    if (core_controls !== '0 || ring_out_valid !== 1'b0) begin
      errors++;
      $error("outputs in reset: hit_valid, mem_req_valid, out_valid = %b, ring_out_valid %b",
             core_controls, ring_out_valid);
    end

    #200.0;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_watch = 1'b1;
    #13.0;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    core_watch = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);

    // Test mode
    @(negedge scan_clk);
    test_mode = 1'b1;
    phase_watch = 1'b1;
    repeat (100) @(posedge scan_clk);

    if (errors == 0) begin
      $display("reset_top_tb: PASS, %0d core and %0d ring cycles after reset", core_cycles, ring_cycles);
    end else begin
      $display("reset_top_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

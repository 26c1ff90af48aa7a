// ============================================================================
// shift_capture_tb.sv
// Shift to capture at the clock roots of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module shift_capture_tb;

  localparam real CORE_HALF      = 3.906;
  localparam real SCAN_PERIOD    = 5.0;
  localparam real PHASE_PERIOD   = 20.0;
  localparam real CAPTURE_MARGIN = 8 * CORE_HALF;
  localparam int  SHIFT_PERIODS  = 6;
  localparam int  OFFSETS        = 5;
  localparam real OFFSET_STEP    = 4.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk  = 1'b0;
  logic ring_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode;
  logic scan_en   = 1'b0;

  // core_clk starts at an odd picosecond and has an even half period, so
  // its edges never meet an edge of scan_clk and every edge at a root has
  // exactly one source.
  initial begin
    #1.301;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #0.777;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [11:0] scan_out;
  logic        scan_ph0;

  snare_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .scan_ph0      (scan_ph0)
  );

  // Root and scan-enable nets, as found in the netlist
  `include "shift_capture_probes.svh"

  // The flops' scan enable is high once every leaf is high, and low once
  // every leaf is low.
  logic enable_all;
  logic enable_any;

  assign enable_all = &enables;
  assign enable_any = |enables;

  // ==========================================================================
  // Edge log
  // ==========================================================================

  int  errors = 0;
  bit  powered = 1'b0;
  bit  in_test = 1'b0;
  bit  capturing = 1'b0;
  real scan_rise_time = -1.0;
  real core_rise_time = -1.0;
  real enable_fall_time = -1.0;

  int  shift_edges   [ROOTS];
  int  capture_edges [ROOTS];
  int  stray_edges   [ROOTS];
  real first_capture [ROOTS];

  always @(posedge scan_clk) scan_rise_time = $realtime;
  always @(posedge core_clk) core_rise_time = $realtime;
  always @(negedge enable_any) enable_fall_time = $realtime;

  task automatic clear_log();
    for (int root = 0; root < ROOTS; root++) begin
      shift_edges[root]   = 0;
      capture_edges[root] = 0;
      stray_edges[root]   = 0;
      first_capture[root] = -1.0;
    end
  endtask

  for (genvar root = 0; root < ROOTS; root++) begin : g_log
    always @(posedge roots[root]) begin
      if (in_test) begin
        if ($realtime == scan_rise_time) begin
          if (capturing) begin
            stray_edges[root]++;
          end else begin
            shift_edges[root]++;
          end
          if (enable_all !== 1'b1) begin
            errors++;
            $error("root %s: phase edge at %0.3f ns with the scan enable low", root_names[root], $realtime);
          end
        end else if ($realtime == core_rise_time) begin
          if (capturing) begin
            capture_edges[root]++;
            if (first_capture[root] < 0.0) begin
              first_capture[root] = $realtime;
            end
          end else begin
            stray_edges[root]++;
          end
          if (enable_any !== 1'b0) begin
            errors++;
            $error("root %s: core edge at %0.3f ns with the scan enable high", root_names[root], $realtime);
          end
        end else begin
          errors++;
          $error("root %s: edge at %0.3f ns from neither clock", root_names[root], $realtime);
        end
      end
    end
  end

  // Unknown values
  // The gates of phases 2 and 3 load their enable only when their phase
  // first falls after test_mode rises, so the roots are checked from the
  // first window on.
  always @(scan_ph0) begin
    if (powered && $isunknown(scan_ph0)) begin
      errors++;
      $error("scan_ph0 unknown at %0.3f ns", $realtime);
    end
  end

  always @(roots or enable_any or enable_all) begin
    if (in_test && $isunknown({roots, enable_any, enable_all})) begin
      errors++;
      $error("unknown root or scan enable at %0.3f ns: roots %b, scan enable %b/%b", $realtime, roots,
             enable_all, enable_any);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Divider start after test_mode rises 1.3 ns after a scan_clk rising edge
  task automatic check_start();
    int scan_edges = 0;

    @(posedge scan_clk);
    #1.3;
    test_mode = 1'b1;
    while (scan_ph0 !== 1'b1 && scan_edges < 8) begin
      @(posedge scan_clk);
      scan_edges++;
      #0.1;
    end
    if (scan_edges != 3) begin
      errors++;
      $error("scan_ph0 first rises on scan_clk edge %0d after test_mode, expected 3", scan_edges);
    end
  endtask

  // One shift window and its capture, with scan_en rising and falling at
  // the given offsets from a rising edge of scan_ph0
  task automatic check_window(real rise_offset, real fall_offset);
    clear_log();
    @(posedge scan_ph0);
    #(rise_offset);
    scan_en = 1'b1;

    repeat (SHIFT_PERIODS) @(posedge scan_ph0);
    #(fall_offset);
    scan_en = 1'b0;
    wait (enable_any === 1'b0);
    capturing = 1'b1;

    // Capture ends about 12 core cycles after scan_en falls.
    #(12 * PHASE_PERIOD);
    capturing = 1'b0;

    for (int root = 0; root < ROOTS; root++) begin
      if (shift_edges[root] != shift_edges[0] || shift_edges[root] < SHIFT_PERIODS - 2) begin
        errors++;
        $error("scan_en %0.1f/%0.1f ns: root %s got %0d shift edges, %s got %0d", rise_offset, fall_offset,
               root_names[root], shift_edges[root], root_names[0], shift_edges[0]);
      end
      if (capture_edges[root] != 2 || stray_edges[root] != 0) begin
        errors++;
        $error("scan_en %0.1f/%0.1f ns: root %s got %0d core edges in capture and %0d others",
               rise_offset, fall_offset, root_names[root], capture_edges[root], stray_edges[root]);
      end
      capture_after_enable: assert (first_capture[root] < 0.0 ||
                                    first_capture[root] - enable_fall_time >= CAPTURE_MARGIN)
        else begin
          errors++;
          $error("scan_en %0.1f/%0.1f ns: root %s captures %0.3f ns after the scan enable falls",
                 rise_offset, fall_offset, root_names[root], first_capture[root] - enable_fall_time);
        end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int  windows = 0;
  real closest = 1.0e9;

  // Power-up
  // test_mode is driven low shortly after time zero, so that the divider
  // sees the edge of its asynchronous clear.
  initial begin
    clear_log();
    #0.5;
    test_mode = 1'b0;
    #0.5;
    powered = 1'b1;
    #100.0;

    check_start();

    // The tester waits one full period of scan_ph0 before raising scan_en.
    @(posedge scan_ph0);
    in_test = 1'b1;
    for (int rise_step = 0; rise_step < OFFSETS; rise_step++) begin
      for (int fall_step = 0; fall_step < OFFSETS; fall_step++) begin
        check_window(0.5 + rise_step * OFFSET_STEP, 0.5 + fall_step * OFFSET_STEP);
        for (int root = 0; root < ROOTS; root++) begin
          if (first_capture[root] >= 0.0 && first_capture[root] - enable_fall_time < closest) begin
            closest = first_capture[root] - enable_fall_time;
          end
        end
        windows++;
      end
    end
    in_test = 1'b0;

    if (errors == 0) begin
      $display("shift_capture_tb: PASS, %0d windows at %0d roots, %0d shift edges in the last, first capture %0.3f ns after the scan enable falls at the closest",
               windows, ROOTS, shift_edges[0], closest);
    end else begin
      $display("shift_capture_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

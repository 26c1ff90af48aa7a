// ============================================================================
// test_ctrl_tb.sv
// Unit testbench of the test control
// ============================================================================

`timescale 1ns / 1ps

module test_ctrl_tb;

  import snare_pkg::*;

  localparam real CORE_HALF      = 3.906;
  localparam real SCAN_PERIOD    = 5.0;
  localparam real PHASE_PERIOD   = 20.0;
  localparam real CAPTURE_MARGIN = 8 * CORE_HALF;
  localparam real ENABLE_TAIL    = 1.5 * SCAN_PERIOD;
  localparam int  ROOTS          = 6;
  localparam int  SHIFT_PERIODS  = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk  = 1'b0;
  logic ring_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode;
  logic scan_en   = 1'b0;

  // core_clk starts at an odd picosecond and has an even half period, so
  // its edges never meet an edge of scan_clk and every edge of a clock root
  // has exactly one source.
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

  logic [3:0] channel_clock;
  logic       core_clock;
  logic       ring_clock;
  logic       scan_enable;
  logic       scan_ph0;

  snare_test_ctrl dut (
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

  // Roots 0 to 3 are the channels, 4 the top's core logic and 5 the ring
  // logic, which shifts on phase 0 with the top.
  logic [ROOTS-1:0] roots;

  assign roots = {ring_clock, core_clock, channel_clock};

  // ==========================================================================
  // Edge log
  // ==========================================================================

  int  errors = 0;
  bit  powered = 1'b0;
  bit  in_test = 1'b0;
  real scan_rise_time = -1.0;
  real core_rise_time = -1.0;
  real enable_rise_time = -1.0;
  real enable_fall_time = -1.0;

  int  shift_edges   [ROOTS];
  int  capture_edges [ROOTS];
  real first_capture [ROOTS];
  real last_shift    [ROOTS];

  always @(posedge scan_clk) scan_rise_time = $realtime;
  always @(posedge core_clk) core_rise_time = $realtime;
  always @(posedge scan_enable) enable_rise_time = $realtime;
  always @(negedge scan_enable) enable_fall_time = $realtime;

  task automatic clear_log();
    for (int root = 0; root < ROOTS; root++) begin
      shift_edges[root]   = 0;
      capture_edges[root] = 0;
      first_capture[root] = -1.0;
      last_shift[root]    = -1.0;
    end
  endtask

  for (genvar root = 0; root < ROOTS; root++) begin : g_log
    always @(posedge roots[root]) begin
      if (in_test) begin
        if ($realtime == scan_rise_time) begin
          shift_edges[root]++;
          last_shift[root] = $realtime;
          if (scan_enable !== 1'b1) begin
            errors++;
            $error("root %0d: shift edge at %0.3f ns with scan enable %b", root, $realtime, scan_enable);
          end
          // The scan enable must reach every flop a whole shift period
          // before the first shift edge.
          enable_leads_shift: assert ($realtime - enable_rise_time >= PHASE_PERIOD)
            else begin
              errors++;
              $error("root %0d: shift edge %0.3f ns after the scan enable rises", root,
                     $realtime - enable_rise_time);
            end
        end else if ($realtime == core_rise_time) begin
          capture_edges[root]++;
          if (first_capture[root] < 0.0) begin
            first_capture[root] = $realtime;
          end
          if (scan_enable !== 1'b0) begin
            errors++;
            $error("root %0d: core edge at %0.3f ns during shift", root, $realtime);
          end
        end else begin
          errors++;
          $error("root %0d: edge at %0.3f ns from neither clock", root, $realtime);
        end
      end
    end
  end

  // scan_en is taken only on the falling scan_clk edge of divider state 00,
  // 17.5 ns after scan_ph0 rises. The layout's multicycle on scan_en rests
  // on this.
  real ph0_rise_time = -1.0;

  always @(posedge scan_ph0) ph0_rise_time = $realtime;

  always @(dut.shift_on or dut.phase_enable) begin
    if (in_test) begin
      enable_taken_in_state_00: assert ($realtime - ph0_rise_time > 17.499 &&
                                        $realtime - ph0_rise_time < 17.501)
        else begin
          errors++;
          $error("scan_en taken %0.3f ns after scan_ph0 rises", $realtime - ph0_rise_time);
        end
    end
  end

  // Unknown outputs
  // The gates of phases 2 and 3 load their enable only when their phase
  // first falls after test_mode rises, so the roots are checked from the
  // first shift window on.
  always @(scan_ph0 or scan_enable) begin
    if (powered && $isunknown({scan_ph0, scan_enable})) begin
      errors++;
      $error("unknown output at %0.3f ns: scan_ph0 %b, scan enable %b", $realtime, scan_ph0, scan_enable);
    end
  end

  always @(roots) begin
    if (in_test && $isunknown(roots)) begin
      errors++;
      $error("unknown clock root at %0.3f ns: %b", $realtime, roots);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Functional mode
  task automatic check_functional();
    repeat (40) begin
      @(negedge core_clk or posedge core_clk or ring_clk);
      #0.05;
      if (channel_clock !== {4{core_clk}} || core_clock !== core_clk || ring_clock !== ring_clk) begin
        errors++;
        $error("functional roots %b do not follow core_clk %b, ring_clk %b", roots, core_clk, ring_clk);
      end
      if (scan_ph0 !== 1'b0 || scan_enable !== 1'b0) begin
        errors++;
        $error("functional mode with scan_ph0 %b, scan enable %b", scan_ph0, scan_enable);
      end
    end
  endtask

  // Divider start after test_mode rises at the given offset from a scan_clk
  // rising edge
  task automatic check_start(real offset);
    test_mode = 1'b0;
    repeat (3) @(posedge scan_clk);
    #(offset);
    test_mode = 1'b1;

    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge scan_clk);
      #0.1;
      if (edge_number < 3 && (dut.divider !== 2'b00 || scan_ph0 !== 1'b0)) begin
        errors++;
        $error("offset %0.1f ns: divider %b after edge %0d, expected 00", offset, dut.divider, edge_number);
      end
      if (edge_number == 3 && (dut.divider !== 2'b01 || scan_ph0 !== 1'b1)) begin
        errors++;
        $error("offset %0.1f ns: divider %b after edge 3, expected 01", offset, dut.divider);
      end
      if (edge_number == 4 && dut.divider !== 2'b11) begin
        errors++;
        $error("offset %0.1f ns: divider %b after edge 4, expected 11", offset, dut.divider);
      end
    end
  endtask

  // One shift window and its capture, with scan_en rising and falling at
  // the given offsets from a rising edge of scan_ph0
  task automatic check_window(real rise_offset, real fall_offset);
    int enable_periods;

    clear_log();
    @(posedge scan_ph0);
    #(rise_offset);
    scan_en = 1'b1;

    repeat (SHIFT_PERIODS) @(posedge scan_ph0);
    #(fall_offset);
    scan_en = 1'b0;

    // Capture ends about 12 core cycles after scan_en falls.
    #(12 * PHASE_PERIOD);

    for (int root = 0; root < ROOTS; root++) begin
      if (shift_edges[root] != shift_edges[0] || shift_edges[root] < SHIFT_PERIODS - 2) begin
        errors++;
        $error("scan_en %0.1f/%0.1f ns: root %0d got %0d shift edges, root 0 got %0d",
               rise_offset, fall_offset, root, shift_edges[root], shift_edges[0]);
      end
      if (capture_edges[root] != 2) begin
        errors++;
        $error("scan_en %0.1f/%0.1f ns: root %0d got %0d capture edges",
               rise_offset, fall_offset, root, capture_edges[root]);
      end
      capture_after_enable: assert (first_capture[root] < 0.0 ||
                                    first_capture[root] - enable_fall_time >= CAPTURE_MARGIN)
        else begin
          errors++;
          $error("scan_en %0.1f/%0.1f ns: root %0d captures %0.3f ns after the scan enable falls",
                 rise_offset, fall_offset, root, first_capture[root] - enable_fall_time);
        end
    end

    // The gates open on the second high sample, so the scan enable stays
    // high for one shift period and one scan_clk period beyond the shift.
    enable_periods = $rtoi((enable_fall_time - enable_rise_time - SCAN_PERIOD) / PHASE_PERIOD + 0.5);
    if (shift_edges[0] != enable_periods - 1) begin
      errors++;
      $error("scan_en %0.1f/%0.1f ns: %0d shift edges while the scan enable is high for %0.3f ns",
             rise_offset, fall_offset, shift_edges[0], enable_fall_time - enable_rise_time);
    end

    // The flip-flops' scan enable falls one and a half scan_clk periods
    // after phase 3's last shift edge, once every phase gate has closed.
    if (enable_fall_time - last_shift[3] < ENABLE_TAIL - 0.001 ||
        enable_fall_time - last_shift[3] > ENABLE_TAIL + 0.001) begin
      errors++;
      $error("scan_en %0.1f/%0.1f ns: scan enable falls %0.3f ns after phase 3's last shift edge",
             rise_offset, fall_offset, enable_fall_time - last_shift[3]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int windows = 0;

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
    check_functional();

    for (int step = 1; step < 10; step++) begin
      check_start(step * 0.5);
    end

    repeat (8) @(posedge scan_clk);
    in_test = 1'b1;
    for (int rise_step = 0; rise_step < 40; rise_step++) begin
      for (int fall_step = 0; fall_step < 40; fall_step++) begin
        check_window(rise_step * 0.5, fall_step * 0.5);
        windows++;
      end
    end
    in_test = 1'b0;

    test_mode = 1'b0;
    #100.0;
    check_functional();

    if (errors == 0) begin
      $display("test_ctrl_tb: PASS, %0d shift windows, %0d shift edges in the last", windows, shift_edges[0]);
    end else begin
      $display("test_ctrl_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

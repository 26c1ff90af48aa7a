// ============================================================================
// snare_test_ctrl.sv
// Mode decoder, shift phases, capture pulses, clock roots
// ============================================================================

module snare_test_ctrl
  import snare_pkg::*;
(
  // Clock and mode pins
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,

  // Clock roots
  output logic [3:0] channel_clock,
  output logic       core_clock,
  output logic       ring_clock,

  // Scan controls
  output logic       scan_enable,
  output logic       scan_ph0
);

  // --------------------------------------------------------------------------
  // Shift-phase divider
  // --------------------------------------------------------------------------

  // test_mode low holds the divider in state 00, so the phase that a given
  // scan_clk edge raises is known from the start of test.
  logic       divider_run;
  logic [1:0] divider;
  logic [3:0] phase;

  snare_sync #(.WIDTH(1)) u_mode_sync (
    .clk   (scan_clk),
    .rst_n (test_mode),
    .d     (test_mode),
    .q     (divider_run)
  );

  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      divider <= 2'b00;
    end else if (divider_run) begin
      divider <= {divider[0], ~divider[1]};
    end
  end

  assign phase[0] = divider[0];
  assign phase[1] = divider[1];
  assign phase[2] = ~divider[0];
  assign phase[3] = ~divider[1];
  assign scan_ph0 = phase[0];

  // --------------------------------------------------------------------------
  // Scan-enable retiming
  // --------------------------------------------------------------------------

  // scan_en is taken once per shift period, on the falling scan_clk edge in
  // state 00 (after phase 3 rises, before phase 0 rises). Every phase gate
  // then sees the new value before its next rising edge, so all phases get
  // the same number of shift edges.
  //
  // The phase gates open only on the second high sample and close on the
  // first low one, while the flip-flops' scan enable follows the first. The
  // scan enable therefore rises a whole shift period ahead of the first
  // shift edge, and its buffer tree to the scan flops has that period to
  // settle.
  logic shift_on;
  logic shift_on_delayed;
  logic phase_enable;

  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      shift_on     <= 1'b0;
      phase_enable <= 1'b0;
    end else if (divider == 2'b00) begin
      shift_on     <= scan_en;
      phase_enable <= scan_en & shift_on;
    end
  end

  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      shift_on_delayed <= 1'b0;
    end else begin
      shift_on_delayed <= shift_on;
    end
  end

  // The flip-flops keep their scan enable for one more scan_clk period, past
  // the last shift edge of phase 3. test_mode keeps it low in functional mode
  // even while scan_clk is stopped.
  assign scan_enable = test_mode & (shift_on | shift_on_delayed);

  // Phase gates
  logic [3:0] shift_clock;

  for (genvar k = 0; k < 4; k++) begin : g_phase_gate
    snare_clock_gate u_gate (
      .clk       (phase[k]),
      .enable    (phase_enable),
      .test_mode (1'b0),
      .gclk      (shift_clock[k])
    );
  end

  // --------------------------------------------------------------------------
  // Capture pulses
  // --------------------------------------------------------------------------

  // After the synchronized fall of scan_enable the gate opens for exactly two
  // core_clk cycles, the first pulse at least four cycles after the fall.
  // The count rests at 4 until scan_enable rises again.
  logic       scan_enable_core;
  logic [2:0] capture_count;
  logic       capture_on;
  logic       capture_clock;

  snare_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (core_clk),
    .rst_n (test_mode),
    .d     (scan_enable),
    .q     (scan_enable_core)
  );

  always_ff @(posedge core_clk or negedge test_mode) begin
    if (!test_mode) begin
      capture_count <= 3'd4;
      capture_on    <= 1'b0;
    end else if (scan_enable_core) begin
      capture_count <= 3'd0;
      capture_on    <= 1'b0;
    end else begin
      if (capture_count != 3'd4) begin
        capture_count <= capture_count + 3'd1;
      end
      capture_on <= (capture_count == 3'd1) | (capture_count == 3'd2);
    end
  end

  snare_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture_on),
    .test_mode (1'b0),
    .gclk      (capture_clock)
  );

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic [3:0] test_clock;

  for (genvar k = 0; k < 4; k++) begin : g_root
    snare_clock_or u_or (
      .a   (shift_clock[k]),
      .b   (capture_clock),
      .clk (test_clock[k])
    );

    snare_clock_mux u_mux (
      .clk0   (core_clk),
      .clk1   (test_clock[k]),
      .select (test_mode),
      .clk    (channel_clock[k])
    );
  end

  snare_clock_mux u_core_mux (
    .clk0   (core_clk),
    .clk1   (test_clock[0]),
    .select (test_mode),
    .clk    (core_clock)
  );

  snare_clock_mux u_ring_mux (
    .clk0   (ring_clk),
    .clk1   (test_clock[0]),
    .select (test_mode),
    .clk    (ring_clock)
  );

endmodule

// ============================================================================
// scan_shift_top_tb.sv
// Shift through every chain of the top on the phases
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int  PATTERN_BITS     = 256;
  localparam int  PARTITION_CHAINS = 8;
  localparam real PERIOD           = 20.0;
  localparam real PHASE_3_DELAY    = 15.0;
  localparam real APPLY_DELAY      = 4.0;
  localparam real VALID_DELAY      = 8.0;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // With +copies=N the lengths are those of one partition, and chains 0 to
  // 7 pass through N copies of it. Otherwise they are the top's own.
  int chains = 12;
  int copies = 1;
  int lengths [12];
  int longest = 0;

  initial begin
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("copies=%d", copies));
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (chain < PARTITION_CHAINS) begin
        lengths[chain] *= copies;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // ==========================================================================
  // Top in shift
  // ==========================================================================

  logic        core_clk  = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        test_mode;
  logic        scan_en   = 1'b0;
  logic [11:0] scan_in   = '0;
  logic [11:0] scan_out;
  logic        scan_ph0;

  always #3.906 core_clk = ~core_clk;
  always #2.5 scan_clk = ~scan_clk;

  // Functional inputs stay open, because the flops take only their scan
  // inputs while scan_en is high.
  snare_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ph0      (scan_ph0)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit n enters APPLY_DELAY after rising edge n of scan_ph0 and is out
  // VALID_DELAY after edge n + length of the last phase of its chain, which
  // is phase 3 for chains 0 to 7 and lies in the next period. The chains are
  // filled with ones first, and bit 0 is zero.
  logic [11:0] pattern [PATTERN_BITS];
  int errors = 0;
  int compared = 0;

  task automatic compare(int chain, int shift);
    if (shift == lengths[chain] - 1 && scan_out[chain] !== 1'b1) begin
      errors++;
      $error("chain %0d: output %b at period %0d, where only the fill can be out", chain, scan_out[chain], shift);
    end
    if (shift >= lengths[chain] && shift < lengths[chain] + PATTERN_BITS) begin
      compared++;
      if (scan_out[chain] !== pattern[shift - lengths[chain]][chain]) begin
        errors++;
        if (errors <= 20) begin
          $error("chain %0d: bit %0d out as %b, sent as %b", chain, shift - lengths[chain],
                 scan_out[chain], pattern[shift - lengths[chain]][chain]);
        end
      end
    end
  endtask

  initial begin
    for (int bit_number = 0; bit_number < PATTERN_BITS; bit_number++) begin
      pattern[bit_number] = bit_number == 0 ? '0 : 12'($urandom);
    end

    // Power-up
    // test_mode is driven low shortly after time zero, so that the divider
    // sees the edge of its asynchronous clear. The tester then waits for
    // the divider to start and for one full period of scan_ph0.
    #0.5;
    test_mode = 1'b0;
    #10.0;
    test_mode = 1'b1;
    repeat (2) @(posedge scan_ph0);
    #(APPLY_DELAY);
    scan_en = 1'b1;
    repeat (4) @(posedge scan_ph0);

    for (int shift = -longest; shift <= longest + PATTERN_BITS; shift++) begin
      @(posedge scan_ph0);
      #(PHASE_3_DELAY + VALID_DELAY - PERIOD);
      for (int chain = 0; chain < PARTITION_CHAINS; chain++) begin
        compare(chain, shift - 1);
      end

      #(APPLY_DELAY - (PHASE_3_DELAY + VALID_DELAY - PERIOD));
      if (shift < 0) begin
        scan_in = '1;
      end else begin
        scan_in = shift < PATTERN_BITS ? pattern[shift] : '0;
      end

      #(VALID_DELAY - APPLY_DELAY);
      for (int chain = PARTITION_CHAINS; chain < chains; chain++) begin
        compare(chain, shift);
      end
    end

    if (errors == 0) begin
      $display("scan_shift_top_tb: PASS, %0d chains, longest %0d, %0d bits compared", chains, longest, compared);
    end else begin
      $display("scan_shift_top_tb: FAIL, %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end

endmodule

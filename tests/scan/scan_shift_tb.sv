// ============================================================================
// scan_shift_tb.sv
// Shift through every chain of the channel netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 256;
  localparam real PERIOD       = 20.0;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // ==========================================================================
  // Netlist in shift
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  // Functional inputs stay open, because the flops take only their scan
  // inputs while scan_en is high.
  snare_channel dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // The chains are first filled with ones. Bit n of the pattern then
  // enters before rising edge n and must appear at the scan output before
  // edge n + length. Bit 0 is zero on every chain, so the output before edge
  // length - 1 must still be the fill.
  logic [CHAINS-1:0] pattern [PATTERN_BITS];
  int errors = 0;
  int compared = 0;

  initial begin
    for (int bit_number = 0; bit_number < PATTERN_BITS; bit_number++) begin
      pattern[bit_number] = bit_number == 0 ? '0 : CHAINS'($urandom);
    end
    #1;

    for (int shift = -longest; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      if (shift < 0) begin
        scan_in = '1;
      end else begin
        scan_in = shift < PATTERN_BITS ? pattern[shift] : '0;
      end
      #(PERIOD / 2.0 - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift == lengths[chain] - 1 && scan_out[chain] !== 1'b1) begin
          errors++;
          $error("chain %0d: output %b before edge %0d, where only the fill can be out",
                 chain, scan_out[chain], shift);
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
      end
    end

    if (errors == 0) begin
      $display("scan_shift_tb: PASS, %0d chains, longest %0d, %0d bits compared", CHAINS, longest, compared);
    end else begin
      $display("scan_shift_tb: FAIL, %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end

endmodule

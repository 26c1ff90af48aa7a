// ============================================================================
// snare_hit_collector.sv
// Merge of walker hit streams by index
// ============================================================================

module snare_hit_collector
  import snare_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  input  logic                                  abort,
  input  logic [WALKERS-1:0]                    walker_hit_valid,
  output logic [WALKERS-1:0]                    walker_hit_take,
  input  logic [WALKERS-1:0][INDEX_BITS-1:0]    walker_hit_index,
  input  logic [WALKERS-1:0][INDEX_BITS-1:0]    walker_hit_arm_index,
  input  logic [WALKERS-1:0][1:0]               walker_hit_kind,
  input  logic [WALKERS-1:0][7:0]               walker_hit_value,
  input  logic [WALKERS-1:0][MARK_BITS-1:0]     walker_watermark,
  output logic                                  hit_valid,
  input  logic                                  hit_ready,
  output logic [INDEX_BITS-1:0]                 hit_index,
  output logic [INDEX_BITS-1:0]                 hit_arm_index,
  output logic [1:0]                            hit_kind,
  output logic [7:0]                            hit_value,
  output logic [MARK_BITS-1:0]                  hit_watermark
);

  localparam logic [MARK_BITS-1:0] MARK_NONE = MARK_BITS'(1) << INDEX_BITS;

  logic                                   searching;
  logic [WALKERS-1:0][MARK_BITS:0]        key;
  logic [WALKERS-1:0]                     lowest;
  logic [MARK_BITS-1:0]                   lowest_mark;
  logic                                   output_free;
  logic                                   take_any;
  logic [INDEX_BITS-1:0]                  take_index;
  logic [INDEX_BITS-1:0]                  take_arm_index;
  logic [1:0]                             take_kind;
  logic [7:0]                             take_value;

  // A held hit sorts ahead of a watermark of equal value, because a walker
  // only reports indexes strictly above its own watermark.
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (walker_hit_valid[walker]) begin
        key[walker] = {1'b0, walker_hit_index[walker], 1'b0};
      end else begin
        key[walker] = {walker_watermark[walker], 1'b1};
      end
    end
  end

  // Lowest key, ties to the lower walker
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      lowest[walker] = 1'b1;
      for (int other = 0; other < WALKERS; other++) begin
        if (other < walker && key[other] <= key[walker]) begin
          lowest[walker] = 1'b0;
        end
        if (other > walker && key[other] < key[walker]) begin
          lowest[walker] = 1'b0;
        end
      end
    end
  end

  assign output_free     = !hit_valid || hit_ready;
  assign walker_hit_take = (output_free && searching && !abort) ? (lowest & walker_hit_valid) : '0;
  assign take_any        = walker_hit_take != '0;

  always_comb begin
    lowest_mark    = '0;
    take_index     = '0;
    take_arm_index = '0;
    take_kind      = 2'd0;
    take_value     = 8'd0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (lowest[walker]) begin
        lowest_mark    = key[walker][MARK_BITS:1];
        take_index     = walker_hit_index[walker];
        take_arm_index = walker_hit_arm_index[walker];
        take_kind      = walker_hit_kind[walker];
        take_value     = walker_hit_value[walker];
      end
    end
  end

  // Search window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (abort) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid     <= 1'b0;
      hit_watermark <= MARK_NONE;
    end else begin
      if (abort) begin
        hit_valid <= 1'b0;
      end else if (output_free) begin
        hit_valid <= take_any;
      end

      // Marks are not yet valid in the start cycle, so nothing is ruled out
      if (abort) begin
        hit_watermark <= MARK_NONE;
      end else if (start) begin
        hit_watermark <= '0;
      end else if (searching) begin
        hit_watermark <= lowest_mark;
      end else begin
        hit_watermark <= MARK_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      hit_index     <= take_index;
      hit_arm_index <= take_arm_index;
      hit_kind      <= take_kind;
      hit_value     <= take_value;
    end
  end

endmodule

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
  output logic [MARK_BITS-1:0]                  hit_watermark,
  output logic                                  busy
);

  localparam logic [MARK_BITS-1:0] MARK_NONE = MARK_BITS'(1) << INDEX_BITS;

  logic                                   searching;
  logic                                   merged_valid;
  logic [INDEX_BITS-1:0]                  merged_index;
  logic [INDEX_BITS-1:0]                  merged_arm_index;
  logic [1:0]                             merged_kind;
  logic [7:0]                             merged_value;
  logic [MARK_BITS-1:0]                   merged_mark;
  logic [1:0]                             count;
  logic                                   push;
  logic                                   pop;
  logic [INDEX_BITS-1:0]                  second_index;
  logic [INDEX_BITS-1:0]                  second_arm_index;
  logic [1:0]                             second_kind;
  logic [7:0]                             second_value;
  logic [MARK_BITS-1:0]                   next_mark;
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

  assign output_free     = !merged_valid || push;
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

  // Merge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_mark  <= MARK_NONE;
    end else begin
      if (abort) begin
        merged_valid <= 1'b0;
      end else if (output_free) begin
        merged_valid <= take_any;
      end

      // Marks are not yet valid in the start cycle, so nothing is ruled out
      if (abort) begin
        merged_mark <= MARK_NONE;
      end else if (start) begin
        merged_mark <= '0;
      end else if (searching) begin
        merged_mark <= lowest_mark;
      end else begin
        merged_mark <= MARK_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      merged_index     <= take_index;
      merged_arm_index <= take_arm_index;
      merged_kind      <= take_kind;
      merged_value     <= take_value;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // Two entries, head first. A hit moves in only while the buffer holds
  // fewer than two, which depends on flip-flops alone, so hit_ready from the
  // top reaches nothing but the head select.
  assign push      = merged_valid && count != 2'd2;
  assign pop       = hit_valid && hit_ready;
  assign busy      = merged_valid || hit_valid;

  // hit_valid is a flop of its own beside the count, so the port is driven
  // straight from a register.
  logic [1:0] count_next;

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 2'd0;
      hit_valid <= 1'b0;
    end else if (abort) begin
      count     <= 2'd0;
      hit_valid <= 1'b0;
    end else begin
      count     <= count_next;
      hit_valid <= count_next != 2'd0;
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      hit_index     <= second_index;
      hit_arm_index <= second_arm_index;
      hit_kind      <= second_kind;
      hit_value     <= second_value;
    end else if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      hit_index     <= merged_index;
      hit_arm_index <= merged_arm_index;
      hit_kind      <= merged_kind;
      hit_value     <= merged_value;
    end
  end

  // Second entry
  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      second_index     <= merged_index;
      second_arm_index <= merged_arm_index;
      second_kind      <= merged_kind;
      second_value     <= merged_value;
    end
  end

  // The watermark bounds every hit after the head: the second entry, else
  // the merge register's hit or mark. It is registered, and one cycle late
  // it can only be lower, because the bound never falls during a search.
  always_comb begin
    if (count == 2'd2) begin
      next_mark = {1'b0, second_index};
    end else if (merged_valid) begin
      next_mark = {1'b0, merged_index};
    end else begin
      next_mark = merged_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_watermark <= MARK_NONE;
    end else if (abort) begin
      hit_watermark <= MARK_NONE;
    end else if (start) begin
      hit_watermark <= '0;
    end else begin
      hit_watermark <= next_mark;
    end
  end

endmodule

// ============================================================================
// snare_builder.sv
// Record capture and summary tree level folding
// ============================================================================

module snare_builder
  import snare_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   arm,
  input  logic                   armed,
  input  logic                   beat_valid,
  input  logic                   beat_seg_start,
  input  logic [7:0]             beat_min,
  input  logic [7:0]             beat_max,

  output logic                   record_start,
  output logic                   record_done,
  output logic [LENGTH_BITS-1:0] length_beats,

  output logic                   l0_write,
  output logic [8:0]             l0_addr,
  output logic [2:0]             l0_child,
  output logic [15:0]            l0_pair,
  output logic                   l1_write,
  output logic [5:0]             l1_addr,
  output logic [2:0]             l1_child,
  output logic [15:0]            l1_pair,
  output logic                   l2_write,
  output logic [2:0]             l2_addr,
  output logic [2:0]             l2_child,
  output logic [15:0]            l2_pair,
  output logic                   root_write,
  output logic [2:0]             root_child,
  output logic [15:0]            root_pair
);

  localparam int LEVELS = 4;

  // --------------------------------------------------------------------------
  // Record boundaries
  // --------------------------------------------------------------------------

  logic                   collecting;
  logic [LENGTH_BITS-1:0] beat_count;
  logic                   take;
  logic                   last_beat;
  logic                   end_by_segment;
  logic                   record_end;

  assign record_start   = armed & beat_valid & beat_seg_start;
  assign take           = record_start | (collecting & beat_valid & ~beat_seg_start);
  assign last_beat      = (beat_count == LENGTH_BITS'((1 << BEAT_BITS) - 1));
  assign end_by_segment = collecting & beat_valid & beat_seg_start;
  assign record_end     = end_by_segment | (take & last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      beat_count <= '0;
    end else if (arm) begin
      collecting <= 1'b0;
      beat_count <= '0;
    end else begin
      if (record_start) begin
        collecting <= 1'b1;
      end else if (record_end) begin
        collecting <= 1'b0;
      end

      if (take) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  assign length_beats = beat_count;

  // --------------------------------------------------------------------------
  // Level pipeline
  // --------------------------------------------------------------------------

  // Each level holds the running envelope of its current pair. A level raises
  // emit for one cycle when the pair is complete, and the pair is read by the
  // tree and the next level in that cycle. The flush token of a record end
  // follows the last pair down, one level a cycle, and closes every partial
  // pair on its way.

  logic [LEVELS-1:0]            partial;
  logic [LEVELS-1:0]            emit;
  logic [LEVELS-1:0]            flush;
  logic [LEVELS-1:0][7:0]       pair_min;
  logic [LEVELS-1:0][7:0]       pair_max;
  logic [11:0]                  l0_index;
  logic [8:0]                   l1_index;
  logic [5:0]                   l2_index;
  logic [2:0]                   root_index;
  logic [LEVELS-1:0]            closes;

  assign closes[0] = &beat_count[5:0];
  assign closes[1] = flush[0] | (&l0_index[2:0]);
  assign closes[2] = flush[1] | (&l1_index[2:0]);
  assign closes[3] = flush[2] | (&l2_index[2:0]);

  // Level control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      emit    <= '0;
      flush   <= '0;
    end else if (arm) begin
      partial <= '0;
      emit    <= '0;
      flush   <= '0;
    end else begin
      flush[0] <= record_end;
      emit[0]  <= (take & closes[0]) | (end_by_segment & partial[0]);
      if (take) begin
        partial[0] <= ~closes[0];
      end else if (end_by_segment) begin
        partial[0] <= 1'b0;
      end

      for (int level = 1; level < LEVELS; level++) begin
        flush[level] <= flush[level-1];
        if (emit[level-1]) begin
          emit[level]    <= closes[level];
          partial[level] <= ~closes[level];
        end else begin
          emit[level] <= flush[level-1] & partial[level];
          if (flush[level-1]) begin
            partial[level] <= 1'b0;
          end
        end
      end
    end
  end

  // Level envelopes
  always_ff @(posedge clk) begin
    if (take) begin
      pair_min[0] <= (partial[0] && pair_min[0] < beat_min) ? pair_min[0] : beat_min;
      pair_max[0] <= (partial[0] && pair_max[0] > beat_max) ? pair_max[0] : beat_max;
    end

    for (int level = 1; level < LEVELS; level++) begin
      if (emit[level-1]) begin
        pair_min[level] <= (partial[level] && pair_min[level] < pair_min[level-1]) ? pair_min[level] : pair_min[level-1];
        pair_max[level] <= (partial[level] && pair_max[level] > pair_max[level-1]) ? pair_max[level] : pair_max[level-1];
      end
    end
  end

  // Pair positions
  always_ff @(posedge clk) begin
    if (take) begin
      l0_index <= beat_count[BEAT_BITS-1:6];
    end
    if (emit[0]) begin
      l1_index <= l0_index[11:3];
    end
    if (emit[1]) begin
      l2_index <= l1_index[8:3];
    end
    if (emit[2]) begin
      root_index <= l2_index[5:3];
    end
  end

  // The root write lands at the same edge, so READY follows every write
  assign record_done = flush[LEVELS-1];

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------

  assign l0_write   = emit[0];
  assign l0_addr    = l0_index[11:3];
  assign l0_child   = l0_index[2:0];
  assign l0_pair    = {pair_max[0], pair_min[0]};

  assign l1_write   = emit[1];
  assign l1_addr    = l1_index[8:3];
  assign l1_child   = l1_index[2:0];
  assign l1_pair    = {pair_max[1], pair_min[1]};

  assign l2_write   = emit[2];
  assign l2_addr    = l2_index[5:3];
  assign l2_child   = l2_index[2:0];
  assign l2_pair    = {pair_max[2], pair_min[2]};

  assign root_write = emit[3];
  assign root_child = root_index;
  assign root_pair  = {pair_max[3], pair_min[3]};

endmodule

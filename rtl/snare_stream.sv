// ============================================================================
// snare_stream.sv
// Sample pass-through and per-beat min/max ingest
// ============================================================================

module snare_stream
  import snare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_seg_start,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_seg_start,

  output logic        beat_valid,
  output logic        beat_seg_start,
  output logic [7:0]  beat_min,
  output logic [7:0]  beat_max
);

  // --------------------------------------------------------------------------
  // Input and output registers
  // --------------------------------------------------------------------------

  logic [63:0] data_q;
  logic        valid_q;
  logic        seg_start_q;

  always_ff @(posedge clk) begin
    data_q   <= in_data;
    out_data <= data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q       <= 1'b0;
      seg_start_q   <= 1'b0;
      out_valid     <= 1'b0;
      out_seg_start <= 1'b0;
    end else begin
      valid_q       <= in_valid;
      seg_start_q   <= in_seg_start;
      out_valid     <= valid_q;
      out_seg_start <= seg_start_q;
    end
  end

  // --------------------------------------------------------------------------
  // Ingest stage 1: envelope of each half beat
  // --------------------------------------------------------------------------

  logic [1:0][7:0] half_min_d;
  logic [1:0][7:0] half_max_d;
  logic [1:0][7:0] half_min;
  logic [1:0][7:0] half_max;
  logic            half_valid;
  logic            half_seg_start;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0] s0;
      logic [7:0] s1;
      logic [7:0] s2;
      logic [7:0] s3;
      logic [7:0] min01;
      logic [7:0] min23;
      logic [7:0] max01;
      logic [7:0] max23;

      s0 = data_q[32*half +: 8];
      s1 = data_q[32*half + 8 +: 8];
      s2 = data_q[32*half + 16 +: 8];
      s3 = data_q[32*half + 24 +: 8];

      min01 = (s0 < s1) ? s0 : s1;
      min23 = (s2 < s3) ? s2 : s3;
      max01 = (s0 > s1) ? s0 : s1;
      max23 = (s2 > s3) ? s2 : s3;

      half_min_d[half] = (min01 < min23) ? min01 : min23;
      half_max_d[half] = (max01 > max23) ? max01 : max23;
    end
  end

  always_ff @(posedge clk) begin
    half_min <= half_min_d;
    half_max <= half_max_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid     <= 1'b0;
      half_seg_start <= 1'b0;
    end else begin
      half_valid     <= valid_q;
      half_seg_start <= valid_q & seg_start_q;
    end
  end

  // --------------------------------------------------------------------------
  // Ingest stage 2: envelope of the beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    beat_min <= (half_min[0] < half_min[1]) ? half_min[0] : half_min[1];
    beat_max <= (half_max[0] > half_max[1]) ? half_max[0] : half_max[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_seg_start <= 1'b0;
    end else begin
      beat_valid     <= half_valid;
      beat_seg_start <= half_seg_start;
    end
  end

endmodule

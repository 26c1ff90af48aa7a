// ============================================================================
// snare_stream_relay.sv
// Top-level registers of one west-east stream
// ============================================================================

module snare_stream_relay
  import snare_pkg::*;
#(
  parameter bit RELAY_AFTER = 1'b1
)
(
  input  logic        clk,
  input  logic        rst_n,

  // West pins
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_seg_start,

  // Partition input side
  output logic [63:0] channel_in_data,
  output logic        channel_in_valid,
  output logic        channel_in_seg_start,

  // Partition output side
  input  logic [63:0] channel_out_data,
  input  logic        channel_out_valid,
  input  logic        channel_out_seg_start,

  // East pins
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_seg_start
);

  // --------------------------------------------------------------------------
  // West input register
  // --------------------------------------------------------------------------

  logic        west_open;
  logic [63:0] west_data;
  logic        west_valid;
  logic        west_seg_start;

  // The partition releases its own reset two edges after this one, so beats
  // are let in from the second edge after release to avoid feeding a
  // partition that is still in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_open      <= 1'b0;
      west_valid     <= 1'b0;
      west_seg_start <= 1'b0;
    end else begin
      west_open      <= 1'b1;
      west_valid     <= in_valid & west_open;
      west_seg_start <= in_seg_start & west_open;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Relay register in the strip
  // --------------------------------------------------------------------------

  logic [63:0] relay_in_data;
  logic        relay_in_valid;
  logic        relay_in_seg_start;
  logic [63:0] relay_data;
  logic        relay_valid;
  logic        relay_seg_start;

  assign relay_in_data      = RELAY_AFTER ? channel_out_data      : west_data;
  assign relay_in_valid     = RELAY_AFTER ? channel_out_valid     : west_valid;
  assign relay_in_seg_start = RELAY_AFTER ? channel_out_seg_start : west_seg_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_valid     <= 1'b0;
      relay_seg_start <= 1'b0;
    end else begin
      relay_valid     <= relay_in_valid;
      relay_seg_start <= relay_in_seg_start;
    end
  end

  always_ff @(posedge clk) begin
    relay_data <= relay_in_data;
  end

  // Partition input
  assign channel_in_data      = RELAY_AFTER ? west_data      : relay_data;
  assign channel_in_valid     = RELAY_AFTER ? west_valid     : relay_valid;
  assign channel_in_seg_start = RELAY_AFTER ? west_seg_start : relay_seg_start;

  // --------------------------------------------------------------------------
  // East output register
  // --------------------------------------------------------------------------

  logic [63:0] east_in_data;
  logic        east_in_valid;
  logic        east_in_seg_start;

  assign east_in_data      = RELAY_AFTER ? relay_data      : channel_out_data;
  assign east_in_valid     = RELAY_AFTER ? relay_valid     : channel_out_valid;
  assign east_in_seg_start = RELAY_AFTER ? relay_seg_start : channel_out_seg_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_seg_start <= 1'b0;
    end else begin
      out_valid     <= east_in_valid;
      out_seg_start <= east_in_seg_start;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= east_in_data;
  end

endmodule

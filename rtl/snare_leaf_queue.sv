// ============================================================================
// snare_leaf_queue.sv
// Eight-entry queue of leaf segments
// ============================================================================

module snare_leaf_queue
  import snare_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    push_valid,
  output logic                    push_ready,
  input  logic [SEGMENT_BITS-1:0] push_segment,
  output logic                    head_valid,
  output logic [SEGMENT_BITS-1:0] head_segment,
  input  logic                    pop
);

  logic [7:0][SEGMENT_BITS-1:0] entry;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [3:0]                   count;
  logic                         push;

  assign push_ready   = !count[3];
  assign head_valid   = count != 4'd0;
  assign head_segment = entry[read_pointer];
  assign push         = push_valid && push_ready && !flush;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_segment;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else if (flush) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

endmodule

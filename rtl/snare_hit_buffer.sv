// ============================================================================
// snare_hit_buffer.sv
// Hit stream FIFO with empty bypass
// ============================================================================

module snare_hit_buffer
  import snare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Merged words
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,

  // Hit stream pins
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [63:0] hit_data
);

  // --------------------------------------------------------------------------
  // Port schedule
  // --------------------------------------------------------------------------

  logic [8:0]  count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        held;
  logic        empty;
  logic        full;
  logic        out_free;
  logic        read_now;
  logic        bypass;
  logic        write_now;
  logic [63:0] read_data;

  assign empty    = (count == 9'd0);
  assign full     = count[8];
  assign out_free = ~hit_valid | hit_ready;

  // A read takes the single port whenever words wait and none is held on the
  // macro outputs, and pushes wait for the next cycle. push_ready therefore
  // depends on flip-flops only.
  assign read_now   = ~empty & ~held;
  assign push_ready = (empty | held) & ~full;
  assign bypass     = push_valid & empty & ~held & out_free;
  assign write_now  = push_valid & push_ready & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= 1'b0;
    end else begin
      count <= count + 9'(write_now) - 9'(read_now);
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      held <= read_now | (held & ~out_free);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // A read word may wait on the macro outputs for several cycles. This relies
  // on the outputs holding through writes, which keep A_REN low.
  logic       select;
  logic [7:0] address;

  assign select  = read_now | write_now;
  assign address = read_now ? read_pointer : write_pointer;

  snare_sram_256x32 u_sram_low (
    .clk    (clk),
    .select (select),
    .write  (write_now),
    .addr   (address),
    .wdata  (push_data[31:0]),
    .rdata  (read_data[31:0])
  );

  snare_sram_256x32 u_sram_high (
    .clk    (clk),
    .select (select),
    .write  (write_now),
    .addr   (address),
    .wdata  (push_data[63:32]),
    .rdata  (read_data[63:32])
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (out_free) begin
      hit_valid <= bypass | held;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (bypass || held)) begin
      hit_data <= held ? read_data : push_data;
    end
  end

endmodule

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
  logic        fetched;
  logic        held;
  logic        empty;
  logic        full;
  logic        out_free;
  logic        read_now;
  logic        bypass;
  logic        write_now;
  logic [63:0] read_data;
  logic [63:0] read_word;

  assign empty    = (count == 9'd0);
  assign full     = count[8];
  assign out_free = ~hit_valid | hit_ready;

  // A read word reaches the macro outputs one cycle after the read (fetched)
  // and the read register one cycle later (held). The next read may go while
  // a word is held only if the output register is empty, because that word
  // then leaves in the same cycle. Reads and push_ready depend on
  // flip-flops only.
  assign read_now   = ~empty & ~fetched & (~held | ~hit_valid);
  assign push_ready = ~read_now & ~full;
  assign bypass     = push_valid & empty & ~fetched & ~held & out_free;
  assign write_now  = push_valid & push_ready & ~bypass;

  // hit_ready arrives late from the port, so the count is formed for both of
  // its values and hit_ready only selects one.
  logic [8:0] count_stalled;
  logic [8:0] count_free;
  logic       write_free;

  assign write_free    = push_valid & push_ready & ~(empty & ~fetched & ~held);
  assign count_stalled = count + 9'(push_valid & push_ready) - 9'(read_now);
  assign count_free    = count + 9'(write_free) - 9'(read_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fetched       <= 1'b0;
      held          <= 1'b0;
    end else begin
      count <= out_free ? count_free : count_stalled;
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      fetched <= read_now;
      held    <= fetched | (held & ~out_free);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // A held word stays on the macro outputs, and so in the read register,
  // until the next read. This relies on the outputs holding through writes,
  // which keep A_REN low.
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
  // Read and output registers
  // --------------------------------------------------------------------------

  // The macro outputs go straight into the read register, with no logic
  // between them.
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (out_free) begin
      hit_valid <= bypass | held;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (bypass || held)) begin
      hit_data <= held ? read_word : push_data;
    end
  end

endmodule

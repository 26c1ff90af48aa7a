// ============================================================================
// snare_ring_driver.sv
// Register ring driver and byte checker
// ============================================================================

`timescale 1ns / 1ps

module snare_ring_driver
  import snare_bench_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam bit [7:0] COMMAND_READ  = 8'h30;
  localparam bit [7:0] COMMAND_WRITE = 8'h31;

  // Marks the byte being driven as the data byte of a read frame to this
  // segment, whose value the ring replaces.
  logic in_read_slot;
  bit   trace = 0;
  bit   checking = 1;

  initial trace = $test$plusargs("ring_trace");

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 0;
    in_read_slot  = 0;
  end

  // ==========================================================================
  // Byte checker
  // ==========================================================================

  bit       sent_valid [2];
  bit [7:0] sent_data  [2];
  bit       sent_read  [2];
  int       high_edges = 0;
  int       bytes_checked = 0;

  bit [7:0] read_value;
  bit       read_done = 0;

  // A start from random state has no reset edge, so nothing is judged before
  // the first edge in reset.
  bit       reset_acted = 0;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      reset_acted <= 1;

  always @(posedge ring_clk) begin
    bit expect_valid;

    // Byte sampled two edges ago
    expect_valid = sent_valid[1] && high_edges >= 4 && ring_rst_n;
    if (checking && reset_acted && ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
    end else if (checking && expect_valid) begin
      bytes_checked++;
      if (sent_read[1]) begin
        read_value = ring_out_data;
        read_done  = 1;
      end else if (ring_out_data !== sent_data[1]) begin
        fail($sformatf("ring byte %02h left as %02h", sent_data[1], ring_out_data));
      end
    end

    if (trace && (ring_in_valid || ring_out_valid))
      $display("RING %0.1f ns in %b %02h read %b, out %b %02h", $realtime, ring_in_valid, ring_in_data,
               in_read_slot, ring_out_valid, ring_out_data);

    // History
    sent_valid[1]     = sent_valid[0];
    sent_data[1]      = sent_data[0];
    sent_read[1]      = sent_read[0];
    sent_valid[0]     = ring_in_valid;
    sent_data[0]      = ring_in_data;
    sent_read[0]      = in_read_slot;
    high_edges        = ring_rst_n ? high_edges + 1 : 0;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  // One process sends every frame. Callers hand it their bytes, which keeps
  // the frame code in one place however many callers there are.
  byte_queue_t request_bytes;
  int          request_slot = -1;
  bit          request_busy = 0;
  bit [7:0]    request_result;
  int          answer_edges;
  int          request_sent = 0;

  // Bytes change on the falling edge, clear of the ring's sampling edge
  initial forever begin
    wait (request_busy);
    read_done    = 0;
    request_sent = 0;
    foreach (request_bytes[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = request_bytes[index];
      in_read_slot  = (index == request_slot);
      request_sent++;
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data  = 8'($urandom);
    in_read_slot  = 0;

    if (request_slot >= 0) begin
      answer_edges = 0;
      while (!read_done && answer_edges < 4) begin
        @(posedge ring_clk);
        answer_edges++;
      end
      request_result = read_done ? read_value : 8'hxx;
      if (trace)
        $display("RING %0.1f ns read %02h = %02h", $realtime, request_bytes[1], request_result);
    end else if (trace) begin
      $display("RING %0.1f ns frame %p", $realtime, request_bytes);
    end
    request_busy = 0;
  end

  task automatic transfer(input byte_queue_t bytes, input int read_slot, output bit [7:0] result);
    wait (!request_busy);
    request_bytes = bytes;
    request_slot  = read_slot;
    request_busy  = 1;
    wait (!request_busy);
    result = request_result;
  endtask

  // Split form, for a reset placed inside a frame
  task automatic start_transfer(input byte_queue_t bytes, input int read_slot);
    wait (!request_busy);
    request_bytes = bytes;
    request_slot  = read_slot;
    request_busy  = 1;
  endtask

  task automatic finish_transfer();
    wait (!request_busy);
  endtask

  task automatic write_register(input bit [7:0] address, input bit [7:0] data);
    bit [7:0] unused;
    transfer({COMMAND_WRITE, address, data}, -1, unused);
  endtask

  task automatic read_register(input bit [7:0] address, output bit [7:0] data);
    transfer({COMMAND_READ, address, 8'($urandom)}, 2, data);
    if (data === 8'hxx)
      fail($sformatf("no answer to the read of register %02h", address));
  endtask

  // Frame without a read slot (other segments, other lengths)
  task automatic send_frame(input byte_queue_t bytes);
    bit [7:0] unused;
    transfer(bytes, -1, unused);
  endtask

  // A lone valid byte, to be sampled on the next edge
  task automatic stray_byte(input bit [7:0] data);
    ring_in_valid = 1;
    ring_in_data  = data;
    in_read_slot  = 0;
    @(negedge ring_clk);
    ring_in_valid = 0;
  endtask

endmodule

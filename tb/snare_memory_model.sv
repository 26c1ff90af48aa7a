// ============================================================================
// snare_memory_model.sv
// Acquisition memory read port model
// ============================================================================

`timescale 1ns / 1ps

module snare_memory_model
  import snare_bench_pkg::*;
  import snare_model::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic [23:0] mem_req_addr,
  input  logic [7:0]  mem_req_tag,
  output logic        mem_ret_valid,
  output logic [7:0]  mem_ret_tag,
  output logic [63:0] mem_ret_data
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int ready_percent  = 100;
  int latency_min    = 2;
  int latency_max    = 6;
  bit any_order      = 1;
  bit checking       = 1;

  // Requests after an aborting arm has been executed are counted, and none
  // may follow the end-of-search words of the aborted search.
  bit aborting       = 0;
  bit closed         = 0;
  int late_requests  = 0;

  // Requests are checked against the record of each channel in the running
  // search. The window holds while search_active is set.
  bit        search_active = 0;
  bit [3:0]  search_enable = 0;
  bit [23:0] search_base [CHANNELS];
  int        search_beats[CHANNELS];

  // ==========================================================================
  // Statistics
  // ==========================================================================

  longint cycle            = 0;
  int     requests         = 0;
  int     returns          = 0;
  longint first_request [CHANNELS * 8];
  longint last_request  [CHANNELS * 8];
  realtime first_time   [CHANNELS * 8];
  realtime last_time    [CHANNELS * 8];

  function automatic void clear_statistics();
    requests = 0;
    returns  = 0;
    for (int index = 0; index < CHANNELS * 8; index++) begin
      first_request[index] = -1;
      last_request[index]  = -1;
      first_time[index]    = 0;
      last_time[index]     = 0;
    end
  endfunction

  initial clear_statistics();

  // ==========================================================================
  // Outstanding reads
  // ==========================================================================

  bit [7:0]  pending_tag  [$];
  bit [63:0] pending_data [$];
  longint    pending_due  [$];
  bit        tag_busy     [256];
  bit        next_valid = 0;
  bit        next_ready = 0;
  bit [7:0]  next_tag;
  bit [63:0] next_data;

  function automatic int outstanding();
    return pending_tag.size();
  endfunction

  initial begin
    mem_req_ready = 0;
    mem_ret_valid = 0;
    mem_ret_tag   = '0;
    mem_ret_data  = '0;
    foreach (tag_busy[tag])
      tag_busy[tag] = 0;
  end

  // ==========================================================================
  // Request, return and ready
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    int channel;
    int walker;
    bit [23:0] offset;
    int choice;
    int due_count;

    if (!rst_n) begin
      pending_tag.delete();
      pending_data.delete();
      pending_due.delete();
      foreach (tag_busy[tag])
        tag_busy[tag] = 0;
      next_valid = 0;
      next_ready = 0;
    end else begin
      cycle++;

      // Request
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        channel = mem_req_tag[7:6];
        walker  = mem_req_tag[7:3];
        requests++;
        if (first_request[walker] < 0) begin
          first_request[walker] = cycle;
          first_time[walker]    = $realtime;
        end
        last_request[walker] = cycle;
        last_time[walker]    = $realtime;

        if (!search_active || !search_enable[channel])
          fail($sformatf("memory request tag %02h address %06h with no search of channel %0d",
                         mem_req_tag, mem_req_addr, channel));
        else begin
          offset = mem_req_addr - search_base[channel];
          if (int'(offset) >= search_beats[channel])
            fail($sformatf("channel %0d reads word %0d of a record of %0d words (address %06h)",
                           channel, offset, search_beats[channel], mem_req_addr));
        end
        if (aborting)
          late_requests++;
        if (closed)
          fail($sformatf("memory request tag %02h address %06h after the end of an aborted search",
                         mem_req_tag, mem_req_addr));
        if (tag_busy[mem_req_tag])
          fail($sformatf("tag %02h issued again while outstanding", mem_req_tag));
        tag_busy[mem_req_tag] = 1;

        pending_tag.push_back(mem_req_tag);
        pending_data.push_back(memory_word(mem_req_addr));
        pending_due.push_back(cycle + random_range(latency_min, latency_max));
      end

      // Return
      due_count = 0;
      foreach (pending_due[index])
        if (pending_due[index] <= cycle)
          due_count++;
      if (due_count > 0) begin
        choice = any_order ? random_range(0, due_count - 1) : 0;
        foreach (pending_due[index]) begin
          if (pending_due[index] <= cycle) begin
            if (choice == 0) begin
              next_valid = 1;
              next_tag   = pending_tag[index];
              next_data  = pending_data[index];
              tag_busy[pending_tag[index]] = 0;
              pending_tag.delete(index);
              pending_data.delete(index);
              pending_due.delete(index);
              returns++;
              break;
            end
            choice--;
          end
        end
      end else begin
        next_valid = 0;
        next_tag   = 8'($urandom);
        next_data  = {$urandom, $urandom};
      end

      next_ready = chance(ready_percent);
    end
  end

  // Outputs change on the falling edge, clear of the design's sampling edge
  always @(negedge clk) begin
    mem_ret_valid = next_valid && rst_n;
    mem_ret_tag   = next_tag;
    mem_ret_data  = next_data;
    mem_req_ready = next_ready && rst_n;
  end

  // Request valid must stay low in reset, checked after the reset has acted.
  // A start from random state has no reset edge, so the first edge in reset
  // is where it acts.
  bit reset_acted = 0;

  always @(posedge clk) begin
    if (checking && reset_acted && !rst_n && mem_req_valid !== 1'b0)
      fail("mem_req_valid not low during core reset");
    if (!rst_n)
      reset_acted = 1;
  end

endmodule

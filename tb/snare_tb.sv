// ============================================================================
// snare_tb.sv
// Self-checking top-level testbench of Snare-PDS
// ============================================================================

`timescale 1ns / 1ps

module snare_tb;

  import snare_bench_pkg::*;
  import snare_model::*;

  localparam int IDLE      = 0;
  localparam int ARMED     = 1;
  localparam int BUILDING  = 2;
  localparam int READY     = 3;
  localparam int SEARCHING = 4;

  localparam int SERVICE_NONE    = 0;
  localparam int SERVICE_TREE    = 1;
  localparam int SERVICE_PREDICT = 2;
  localparam int SERVICE_COMPARE = 3;

  localparam bit [7:0] REG_CONTROL       = 8'h00;
  localparam bit [7:0] REG_ENABLE        = 8'h01;
  localparam bit [7:0] REG_STATUS        = 8'h02;
  localparam bit [7:0] REG_SEARCH_NUMBER = 8'h03;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 7.8125;
  logic core_clk  = 0;
  logic ring_clk  = 0;
  logic scan_clk  = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  // Both resets fall after time zero, so that a four-state simulation sees
  // the edge that clears the design.
  initial begin
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #20.0 ring_clk = ~ring_clk;
  initial forever #2.5 scan_clk = ~scan_clk;

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle++;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [63:0] in_data      [4];
  logic        in_valid     [4];
  logic        in_seg_start [4];
  wire  [63:0] out_data      [4];
  wire         out_valid     [4];
  wire         out_seg_start [4];

  wire         mem_req_valid;
  wire         mem_req_ready;
  wire  [23:0] mem_req_addr;
  wire  [7:0]  mem_req_tag;
  wire         mem_ret_valid;
  wire  [7:0]  mem_ret_tag;
  wire  [63:0] mem_ret_data;

  wire         hit_valid;
  logic        hit_ready = 0;
  wire  [63:0] hit_data;

  wire  [7:0]  ring_in_data;
  wire         ring_in_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  logic        test_mode = 0;
  logic        scan_en   = 0;
  logic [11:0] scan_in   = '0;
  wire  [11:0] scan_out;
  wire         scan_ph0;

  snare_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .in0_data        (in_data[0]),
    .in0_valid       (in_valid[0]),
    .in0_seg_start   (in_seg_start[0]),
    .in1_data        (in_data[1]),
    .in1_valid       (in_valid[1]),
    .in1_seg_start   (in_seg_start[1]),
    .in2_data        (in_data[2]),
    .in2_valid       (in_valid[2]),
    .in2_seg_start   (in_seg_start[2]),
    .in3_data        (in_data[3]),
    .in3_valid       (in_valid[3]),
    .in3_seg_start   (in_seg_start[3]),
    .out0_data       (out_data[0]),
    .out0_valid      (out_valid[0]),
    .out0_seg_start  (out_seg_start[0]),
    .out1_data       (out_data[1]),
    .out1_valid      (out_valid[1]),
    .out1_seg_start  (out_seg_start[1]),
    .out2_data       (out_data[2]),
    .out2_valid      (out_valid[2]),
    .out2_seg_start  (out_seg_start[2]),
    .out3_data       (out_data[3]),
    .out3_valid      (out_valid[3]),
    .out3_seg_start  (out_seg_start[3]),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_ret_valid   (mem_ret_valid),
    .mem_ret_tag     (mem_ret_tag),
    .mem_ret_data    (mem_ret_data),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_clk        (scan_clk),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_ph0        (scan_ph0)
  );

  snare_memory_model u_memory (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_ret_valid (mem_ret_valid),
    .mem_ret_tag   (mem_ret_tag),
    .mem_ret_data  (mem_ret_data)
  );

  snare_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Sample streams
  // ==========================================================================

  localparam int FEED_IDLE   = 0;
  localparam int FEED_RECORD = 1;

  int feed_mode         [4] = '{FEED_IDLE, FEED_IDLE, FEED_IDLE, FEED_IDLE};
  int feed_position     [4];
  int feed_total        [4];
  int feed_record       [4];
  bit feed_seg_always   [4] = '{0, 0, 0, 0};
  int idle_valid_percent    = 80;
  int idle_seg_percent  [4] = '{0, 0, 0, 0};
  int gap_percent           = 0;
  longint seg_pulse_cycle   = -1;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      in_data[channel]      = '0;
      in_valid[channel]     = 0;
      in_seg_start[channel] = 0;
    end
  end

  // Passthrough history, index 0 is the previous edge
  bit [63:0] sent_data  [4][5];
  bit        sent_valid [4][5];
  bit        sent_seg   [4][5];
  int        core_high_edges = 0;
  longint    beats_checked   = 0;
  longint    cycles_checked  = 0;
  int        passthrough_errors = 0;

  // Loop bound for the test tasks, a variable to keep their loops rolled
  int        channel_count = 4;

  always @(posedge core_clk) begin
    bit accepted;
    bit expect_valid;

    // Five-cycle passthrough, functional mode only
    if (core_cycle > 8 && !test_mode) begin
      cycles_checked++;
      for (int channel = 0; channel < 4; channel++) begin
        accepted     = core_high_edges >= 8 && core_rst_n;
        expect_valid = sent_valid[channel][4] && accepted;
        if (out_data[channel] !== sent_data[channel][4] ||
            out_valid[channel] !== expect_valid ||
            out_seg_start[channel] !== (accepted && sent_seg[channel][4]))
          passthrough_errors++;
        if (out_data[channel] !== sent_data[channel][4])
          fail($sformatf("out%0d_data %016h, expected %016h", channel, out_data[channel],
                         sent_data[channel][4]));
        if (out_valid[channel] !== expect_valid)
          fail($sformatf("out%0d_valid %b, expected %b", channel, out_valid[channel], expect_valid));
        if (out_seg_start[channel] !== (accepted && sent_seg[channel][4]))
          fail($sformatf("out%0d_seg_start %b, expected %b", channel, out_seg_start[channel],
                         accepted && sent_seg[channel][4]));
        if (expect_valid)
          beats_checked++;
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      for (int stage = 4; stage > 0; stage--) begin
        sent_data[channel][stage]  = sent_data[channel][stage - 1];
        sent_valid[channel][stage] = sent_valid[channel][stage - 1];
        sent_seg[channel][stage]   = sent_seg[channel][stage - 1];
      end
      sent_data[channel][0]  = in_data[channel];
      sent_valid[channel][0] = in_valid[channel];
      sent_seg[channel][0]   = in_seg_start[channel];
    end
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
  end

  // Inputs change on the falling edge, clear of the design's sampling edge
  always @(negedge core_clk)
    for (int channel = 0; channel < 4; channel++)
      drive_beat(channel);

  task automatic drive_beat(int channel);
    bit valid;
    int position;
    if (test_mode)
      return;
    if (feed_mode[channel] == FEED_RECORD) begin
      valid = !chance(gap_percent);
      in_valid[channel] = valid;
      if (valid) begin
        position = feed_position[channel];
        in_data[channel]      = record_data[channel][position];
        in_seg_start[channel] = position == 0 || feed_seg_always[channel] ||
                                 (position == feed_record[channel] && feed_record[channel] < RECORD_BEATS);
        stored_beats[channel] = position + 1;
        feed_position[channel]++;
        if (feed_position[channel] >= feed_total[channel])
          feed_mode[channel] = FEED_IDLE;
      end else begin
        in_data[channel]      = {$urandom, $urandom};
        in_seg_start[channel] = 1'($urandom);
      end
    end else begin
      valid = chance(idle_valid_percent);
      in_valid[channel]     = valid;
      in_data[channel]      = {$urandom, $urandom};
      in_seg_start[channel] = valid ? (chance(idle_seg_percent[channel]) || core_cycle == seg_pulse_cycle) :
                                      1'($urandom);
    end
  endtask

  // ==========================================================================
  // Hit stream
  // ==========================================================================

  int        hit_ready_percent = 100;
  bit        hit_ready_hold    = 0;
  bit        hit_expected      = 0;
  bit [63:0] received [$];
  int        end_words_seen    = 0;
  longint    last_end_cycle    = 0;
  bit        hit_waiting       = 0;
  longint    last_word_hold    = 0;
  bit [63:0] hit_held;

  bit core_reset_acted = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_waiting = 0;
      if (hit_valid !== 1'b0 && !test_mode && core_reset_acted)
        fail("hit_valid not low during core reset");
      core_reset_acted = 1;
    end else if (core_high_edges > 2 && !test_mode) begin
      if (hit_valid !== 1'b0 && hit_valid !== 1'b1)
        fail("hit_valid unknown");
      if (hit_waiting && (hit_valid !== 1'b1 || hit_data !== hit_held))
        fail($sformatf("hit word %016h withdrawn or changed while hit_ready was low", hit_held));
      if (hit_valid === 1'b1 && !hit_expected)
        fail($sformatf("hit word %016h with no search running", hit_data));
      if (hit_valid === 1'b1 && hit_ready) begin
        received.push_back(hit_data);
        if (hit_data[63])
          begin
            end_words_seen++;
            last_end_cycle = core_cycle;
          end
      end
      hit_waiting = hit_valid === 1'b1 && !hit_ready;
      hit_held    = hit_data;
    end
  end

  // The last word of a search on all four channels, end-of-search word 1 of
  // channel 3, waits at the output until cycle last_word_hold
  function automatic bit last_word_held();
    return hit_valid === 1'b1 && hit_data[63:62] == 2'b11 && hit_data[61:60] == 2'd3 &&
           core_cycle < last_word_hold;
  endfunction

  always @(negedge core_clk)
    hit_ready = !hit_ready_hold && !last_word_held() && chance(hit_ready_percent);

  // ==========================================================================
  // Ring access
  // ==========================================================================

  int       poll_limit = 50;
  bit [7:0] ring_mirror [256];
  int       state_mirror [4] = '{IDLE, IDLE, IDLE, IDLE};
  bit [7:0] number_mirror = 0;

  function automatic bit ring_read_write(bit [7:0] address);
    if (address == REG_ENABLE)
      return 1;
    return address >= 8'h10 && address < 8'h30 && address[2:0] <= 3'd5;
  endfunction

  function automatic void mirror_ring_reset();
    foreach (ring_mirror[address])
      ring_mirror[address] = 0;
    ring_mirror[REG_ENABLE] = 8'h0F;
    for (int channel = 0; channel < channel_count; channel++) begin
      ring_mirror[8'h11 + 8 * channel] = 8'hFF;
      ring_mirror[8'h12 + 8 * channel] = 8'h0F;
    end
  endfunction

  task automatic reg_write(bit [7:0] address, bit [7:0] data);
    u_ring.write_register(address, data);
    if (ring_read_write(address))
      ring_mirror[address] = data;
  endtask

  task automatic reg_read(bit [7:0] address, output bit [7:0] data);
    u_ring.read_register(address, data);
  endtask

  function automatic channel_config_t mirror_config(int channel);
    channel_config_t cfg;
    cfg.low   = ring_mirror[8'h10 + 8 * channel];
    cfg.high  = ring_mirror[8'h11 + 8 * channel];
    cfg.kinds = ring_mirror[8'h12 + 8 * channel][3:0];
    cfg.base  = {ring_mirror[8'h15 + 8 * channel], ring_mirror[8'h14 + 8 * channel],
                 ring_mirror[8'h13 + 8 * channel]};
    return cfg;
  endfunction

  task automatic program_channel(int channel, channel_config_t cfg);
    reg_write(8'h10 + 8 * channel, cfg.low);
    reg_write(8'h11 + 8 * channel, cfg.high);
    reg_write(8'h12 + 8 * channel, {4'h0, cfg.kinds});
    reg_write(8'h13 + 8 * channel, cfg.base[7:0]);
    reg_write(8'h14 + 8 * channel, cfg.base[15:8]);
    reg_write(8'h15 + 8 * channel, cfg.base[23:16]);
  endtask

  task automatic wait_not_busy(output bit [7:0] status);
    for (int attempt = 0; attempt < poll_limit * 4; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail($sformatf("STATUS.BUSY stuck at 1 (STATUS %02h)", status));
  endtask

  task automatic wait_status(bit [7:0] mask, bit [7:0] value, output bit [7:0] status);
    for (int attempt = 0; attempt < poll_limit * 2; attempt++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("STATUS %02h, expected %02h under mask %02h", status, value, mask));
  endtask

  task automatic check_states(string context_text);
    bit [7:0] state [4];
    bit match;
    for (int attempt = 0; attempt < poll_limit; attempt++) begin
      match = 1;
      for (int channel = 0; channel < channel_count; channel++) begin
        reg_read(8'h04 + channel, state[channel]);
        if (state[channel] !== 8'(state_mirror[channel]))
          match = 0;
      end
      if (match)
        return;
    end
    fail($sformatf("%s: CH_STATE %0d %0d %0d %0d, expected %0d %0d %0d %0d", context_text,
                   state[0], state[1], state[2], state[3],
                   state_mirror[0], state_mirror[1], state_mirror[2], state_mirror[3]));
  endtask

  task automatic check_readback(string context_text);
    bit [7:0] value;
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int offset = 0; offset < 6; offset++) begin
        reg_read(8'h10 + 8 * channel + offset, value);
        if (value !== ring_mirror[8'h10 + 8 * channel + offset])
          fail($sformatf("%s: register %02h reads %02h, expected %02h", context_text,
                         8'h10 + 8 * channel + offset, value, ring_mirror[8'h10 + 8 * channel + offset]));
      end
    end
    reg_read(REG_ENABLE, value);
    if (value !== ring_mirror[REG_ENABLE])
      fail($sformatf("%s: ENABLE reads %02h, expected %02h", context_text, value, ring_mirror[REG_ENABLE]));
  endtask

  function automatic byte_queue_t frame_bytes(bit [7:0] command, bit [7:0] address, bit [7:0] data);
    byte_queue_t bytes;
    bytes = {command, address, data};
    return bytes;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Record values
  // ==========================================================================

  function automatic bit [7:0] low_value(channel_config_t cfg);
    return 8'(random_range(0, cfg.low));
  endfunction

  function automatic bit [7:0] high_value(channel_config_t cfg);
    return 8'(random_range(cfg.high, 255));
  endfunction

  function automatic bit [7:0] mid_value(channel_config_t cfg);
    return 8'(random_range(cfg.low + 1, cfg.high - 1));
  endfunction

  function automatic void fill_mid(int channel, int beats, channel_config_t cfg);
    int span;
    bit [63:0] word;
    bit [63:0] noise;
    span = cfg.high - cfg.low - 1;
    for (int beat = 0; beat < beats && beat < RECORD_BEATS; beat++) begin
      noise = {$urandom, $urandom};
      for (int lane = 0; lane < 8; lane++)
        word[lane * 8 +: 8] = 8'(cfg.low + 1 + noise[lane * 8 +: 8] % span);
      record_data[channel][beat] = word;
    end
  endfunction

  function automatic void fill_value(int channel, int first_beat, int beats, bit [7:0] value);
    for (int beat = first_beat; beat < first_beat + beats && beat < RECORD_BEATS; beat++)
      record_data[channel][beat] = {8{value}};
  endfunction

  // Places one event with mid samples between arming and completing sample
  function automatic void place_event(int channel, int arm_index, int complete_index, int kind,
                                      channel_config_t cfg);
    bit arm_low;
    bit complete_high;
    arm_low       = kind == 0 || kind == 2;
    complete_high = kind == 0 || kind == 3;
    for (int index = arm_index + 1; index < complete_index; index++)
      set_sample(channel, index, mid_value(cfg));
    set_sample(channel, arm_index, arm_low ? low_value(cfg) : high_value(cfg));
    set_sample(channel, complete_index, complete_high ? high_value(cfg) : low_value(cfg));
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic arm(bit [3:0] enable);
    bit [7:0] status;
    reg_write(REG_ENABLE, {4'h0, enable});
    reg_write(REG_CONTROL, 8'h01);
    wait_not_busy(status);
    for (int channel = 0; channel < channel_count; channel++)
      if (enable[channel])
        state_mirror[channel] = ARMED;
    check_states("arm");
  endtask

  // Starts streaming each enabled channel's record from record_data
  task automatic feed_records(bit [3:0] enable, int beats [4], int post [4]);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (!enable[channel])
        continue;
      record_beats[channel]  = beats[channel];
      stored_beats[channel]  = 0;
      region_base[channel]   = mirror_config(channel).base;
      feed_record[channel]   = beats[channel];
      feed_total[channel]    = beats[channel] + post[channel];
      feed_position[channel] = 0;
    end
    run_service(SERVICE_TREE, enable);
    for (int channel = 0; channel < channel_count; channel++)
      if (enable[channel])
        feed_mode[channel] = FEED_RECORD;
  endtask

  task automatic wait_feeds(bit [3:0] enable);
    bit busy;
    busy = 1;
    while (busy) begin
      core_wait(64);
      busy = 0;
      for (int channel = 0; channel < channel_count; channel++)
        if (enable[channel] && feed_mode[channel] == FEED_RECORD)
          busy = 1;
    end
    for (int channel = 0; channel < channel_count; channel++)
      if (enable[channel])
        state_mirror[channel] = READY;
  endtask

  // Streams the records and waits for READY
  task automatic capture(bit [3:0] enable, int beats [4], int post [4]);
    feed_records(enable, beats, post);
    wait_feeds(enable);
    check_states("capture");
  endtask

  // ==========================================================================
  // Search and scoreboard
  // ==========================================================================

  bit [3:0]        active_enable;
  bit [7:0]        active_number;
  channel_config_t active_config [4];
  counts_t         expected_counts [4];
  int              eos_node_words  [4];
  int              eos_walk_cycles [4];
  int              eos_search_cycles [4];

  function automatic string describe(bit [63:0] word);
    if (word[63:62] == 2'b00)
      return $sformatf("hit ch%0d n%0d kind %0d value %02h arm %0d index %0d", word[61:60], word[59:52],
                       word[51:50], word[49:42], word[41:21], word[20:0]);
    if (word[63:62] == 2'b10)
      return $sformatf("eos0 ch%0d n%0d aborted %0d nodes %0d leaves %0d hits %0d", word[61:60],
                       word[59:52], word[51], word[50:39], word[38:25], word[24:0]);
    if (word[63:62] == 2'b11)
      return $sformatf("eos1 ch%0d n%0d search %0d walk %0d", word[61:60], word[59:52], word[51:26],
                       word[25:0]);
    return $sformatf("type 01 word %016h", word);
  endfunction

  // Predicts the search, arms the memory window and issues the command
  task automatic start_search(bit [3:0] enable, bit twice = 0);
    bit [7:0] status;
    bit [7:0] number;
    active_enable = enable;
    active_number = number_mirror + 1;
    for (int channel = 0; channel < channel_count; channel++) begin
      active_config[channel] = mirror_config(channel);
      if (enable[channel]) begin
        u_memory.search_base[channel]  = active_config[channel].base;
        u_memory.search_beats[channel] = record_beats[channel];
      end
    end
    run_service(SERVICE_PREDICT, enable);
    u_memory.search_enable = enable;
    u_memory.search_active = 1;
    u_memory.clear_statistics();
    received.delete();
    end_words_seen = 0;
    hit_expected   = 1;

    reg_write(REG_ENABLE, {4'h0, enable});
    reg_write(REG_CONTROL, 8'h02);
    if (twice)
      reg_write(REG_CONTROL, 8'h02);
    wait_not_busy(status);
    if (status[1] !== 1'b0)
      fail($sformatf("search %0d refused (STATUS %02h)", active_number, status));
    reg_read(REG_SEARCH_NUMBER, number);
    if (number !== active_number)
      fail($sformatf("SEARCH_NUMBER %0d, expected %0d", number, active_number));
    number_mirror = active_number;
    for (int channel = 0; channel < channel_count; channel++)
      if (enable[channel])
        state_mirror[channel] = SEARCHING;
  endtask

  task automatic wait_end_words(longint timeout_cycles);
    longint start;
    int wanted;
    wanted = 2 * $countones(active_enable);
    start  = core_cycle;
    while (end_words_seen < wanted && core_cycle - start < timeout_cycles)
      @(posedge core_clk);
    if (end_words_seen < wanted)
      fail($sformatf("search %0d: %0d of %0d end-of-search words after %0d cycles (%0d hit words)",
                     active_number, end_words_seen, wanted, timeout_cycles, received.size()));
  endtask

  function automatic void compare_words(bit aborted, string name);
    int errors_before;
    bit [63:0] got_hits [$];
    bit [63:0] got_ends [$];
    bit [63:0] word;
    int delivered [4];
    int position;
    int channel;
    int slot;
    bit [63:0] wanted;
    counts_t bound;

    errors_before = error_count;
    foreach (delivered[index])
      delivered[index] = 0;

    foreach (received[index]) begin
      word = received[index];
      if (word[63:62] == 2'b01)
        fail($sformatf("%s: type 01 word %016h", name, word));
      else if (word[63:62] == 2'b00) begin
        if (got_ends.size() > 0)
          fail($sformatf("%s: hit after an end-of-search word: %s", name, describe(word)));
        got_hits.push_back(word);
        delivered[word[61:60]]++;
      end else
        got_ends.push_back(word);
    end

    // Hits
    if (!aborted) begin
      for (int index = 0; index < got_hits.size() || index < merged_hits.size(); index++) begin
        if (index >= got_hits.size()) begin
          fail($sformatf("%s: %0d hits missing, first %s", name, merged_hits.size() - index,
                         describe(merged_hits[index])));
          break;
        end
        if (index >= merged_hits.size()) begin
          fail($sformatf("%s: %0d extra hits, first %s", name, got_hits.size() - index,
                         describe(got_hits[index])));
          break;
        end
        if (got_hits[index] !== merged_hits[index]) begin
          fail($sformatf("%s: hit %0d is %s, expected %s", name, index, describe(got_hits[index]),
                         describe(merged_hits[index])));
          break;
        end
      end
    end else begin
      position = 0;
      foreach (got_hits[index]) begin
        while (position < merged_hits.size() && merged_hits[position] !== got_hits[index])
          position++;
        if (position >= merged_hits.size()) begin
          fail($sformatf("%s: delivered %s is not a hit of the search, or out of order", name,
                         describe(got_hits[index])));
          break;
        end
        position++;
      end
    end

    // End-of-search words
    if (got_ends.size() != 2 * $countones(active_enable))
      fail($sformatf("%s: %0d end-of-search words, expected %0d", name, got_ends.size(),
                     2 * $countones(active_enable)));
    slot = 0;
    for (channel = 0; channel < channel_count; channel++) begin
      if (!active_enable[channel])
        continue;
      if (slot + 1 >= got_ends.size())
        break;

      word = got_ends[slot];
      if (aborted) begin
        bound      = expected_counts[channel];
        bound.hits = delivered[channel];
        wanted     = end_word0(channel, active_number, 1, bound);
        if (word[63:51] !== wanted[63:51] || word[24:0] !== wanted[24:0] ||
            word[50:39] > wanted[50:39] || word[38:25] > wanted[38:25])
          fail($sformatf("%s: %s, expected at most %s", name, describe(word), describe(wanted)));
      end else begin
        wanted = end_word0(channel, active_number, 0, expected_counts[channel]);
        if (word !== wanted)
          fail($sformatf("%s: %s, expected %s", name, describe(word), describe(wanted)));
      end
      eos_node_words[channel] = word[50:39];

      word = got_ends[slot + 1];
      if (word[63:62] !== 2'b11 || word[61:60] !== channel[1:0] || word[59:52] !== active_number)
        fail($sformatf("%s: %s, expected eos1 ch%0d n%0d", name, describe(word), channel, active_number));
      if (word[51:26] == 0 || word[25:0] > word[51:26] || (!aborted && word[25:0] == 0))
        fail($sformatf("%s: implausible cycles in %s", name, describe(word)));
      if (aborted && word[25:0] == word[51:26])
        fail($sformatf("%s: %s, a node word read after the abort", name, describe(word)));
      eos_search_cycles[channel] = word[51:26];
      eos_walk_cycles[channel]   = word[25:0];
      slot += 2;
    end

    check_line(name, errors_before, $sformatf("search %0d, %0d hits of %0d, %0d end words%s",
               active_number, got_hits.size(), merged_hits.size(), got_ends.size(),
               aborted ? ", aborted" : ""));
  endfunction

  // ==========================================================================
  // Model service
  // ==========================================================================

  // The model runs in one process and the tasks hand it their requests. This
  // keeps the model code out of every call site of the test tasks.
  int       service_op = SERVICE_NONE;
  bit [3:0] service_enable;
  bit       service_aborted;
  string    service_name;

  initial forever begin
    wait (service_op != SERVICE_NONE);
    case (service_op)
      SERVICE_TREE:
        for (int channel = 0; channel < channel_count; channel++)
          if (service_enable[channel])
            build_tree(channel);
      SERVICE_PREDICT: begin
        for (int channel = 0; channel < channel_count; channel++) begin
          if (service_enable[channel]) begin
            predict(channel, active_config[channel], active_number);
            expected_counts[channel] = channel_counts[channel];
          end
        end
        merge(service_enable);
      end
      SERVICE_COMPARE:
        compare_words(service_aborted, service_name);
      default: ;
    endcase
    service_op = SERVICE_NONE;
  end

  task automatic run_service(int op, bit [3:0] enable);
    wait (service_op == SERVICE_NONE);
    service_enable = enable;
    service_op     = op;
    wait (service_op == SERVICE_NONE);
  endtask

  task automatic run_compare(bit aborted, string name);
    wait (service_op == SERVICE_NONE);
    service_aborted = aborted;
    service_name    = name;
    service_op      = SERVICE_COMPARE;
    wait (service_op == SERVICE_NONE);
  endtask

  // Waits for the end words, compares and checks the return to READY
  task automatic finish_search(string name, longint timeout_cycles);
    bit [7:0] status;
    wait_end_words(timeout_cycles);
    core_wait(4);
    run_compare(0, name);
    for (int channel = 0; channel < channel_count; channel++)
      if (active_enable[channel])
        state_mirror[channel] = READY;
    wait_status(8'h0D, 8'h00, status);
    check_states(name);
    u_memory.search_active = 0;
    hit_expected = 0;
  endtask

  task automatic run_search(bit [3:0] enable, string name, longint timeout_cycles);
    start_search(enable);
    finish_search(name, timeout_cycles);
  endtask

  task automatic expect_refused(string name, bit [7:0] control);
    bit [7:0] status;
    bit [7:0] number;
    int errors_before;
    errors_before = error_count;
    reg_write(REG_CONTROL, control);
    wait_not_busy(status);
    if (status[1] !== 1'b1)
      fail($sformatf("%s: search not refused (STATUS %02h)", name, status));
    reg_read(REG_SEARCH_NUMBER, number);
    if (number !== number_mirror)
      fail($sformatf("%s: SEARCH_NUMBER %0d after a refused search, expected %0d", name, number,
                     number_mirror));
    check_states(name);
    check_line(name, errors_before, "");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset();
    core_rst_n = 0;
    for (int channel = 0; channel < channel_count; channel++)
      state_mirror[channel] = IDLE;
    hit_expected = 0;
    u_memory.search_active = 0;
  endtask

  // Releases between edges, so the next edge is the first one counted
  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // The search number restarts from zero after a core reset
  task automatic resync_number(string context_text);
    bit [7:0] status;
    bit [7:0] number;
    wait_not_busy(status);
    reg_read(REG_SEARCH_NUMBER, number);
    if (number !== 8'h00)
      fail($sformatf("%s: SEARCH_NUMBER %0d, expected 0", context_text, number));
    number_mirror = 0;
  endtask

  // Core-side status read while the core reset is still asserted
  task automatic check_core_side_cleared(string context_text);
    bit [7:0] status;
    bit [7:0] value;
    repeat (4) @(posedge ring_clk);
    reg_read(REG_STATUS, status);
    if (status[3:1] !== 3'b000)
      fail($sformatf("%s: STATUS %02h, REFUSED, ABORTED and SEARCHING must read 0", context_text, status));
    reg_read(REG_SEARCH_NUMBER, value);
    if (value !== 8'h00)
      fail($sformatf("%s: SEARCH_NUMBER %0d, expected 0", context_text, value));
    for (int channel = 0; channel < channel_count; channel++) begin
      reg_read(8'h04 + channel, value);
      if (value !== 8'h00)
        fail($sformatf("%s: CH_STATE %0d reads %0d, expected 0", context_text, channel, value));
    end
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 0;
    mirror_ring_reset();
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // ==========================================================================
  // Common configuration
  // ==========================================================================

  function automatic channel_config_t random_config(int channel);
    channel_config_t cfg;
    cfg.low   = 8'(random_range(30, 90));
    cfg.high  = 8'(random_range(160, 230));
    cfg.kinds = 4'hF;
    cfg.base  = 24'(channel * 24'h30_0000 + random_range(0, 24'h0F_FFFF));
    return cfg;
  endfunction

  task automatic program_all(channel_config_t cfg [4]);
    for (int channel = 0; channel < channel_count; channel++)
      program_channel(channel, cfg[channel]);
  endtask

  // Sparse random events over a mid background
  function automatic void random_record(int channel, int beats, int events, channel_config_t cfg);
    int length;
    int arm_index;
    int span;
    int kind;
    length = beats * 8;
    fill_mid(channel, beats + 80, cfg);
    for (int count = 0; count < events; count++) begin
      kind = random_range(0, 3);
      span = chance(10) ? random_range(500, 700) : random_range(1, 40);
      if (kind >= 2 && span < 2)
        span = 2;
      arm_index = random_range(0, length - span - 1);
      place_event(channel, arm_index, arm_index + span, kind, cfg);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;

  task automatic bring_up();
    bit [7:0] status;
    mirror_ring_reset();
    core_wait(10);
    release_ring_reset();
    release_core_reset();
    core_wait(20);
    wait_not_busy(status);
    if (status !== 8'h00)
      fail($sformatf("STATUS %02h after reset, expected 00", status));
    check_states("reset");
    check_readback("reset values");
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    channel_config_t cfg [4];
    int beats [4];
    int post [4];
    int errors_before;
    int figure;
    int mean;
    realtime from_ns;
    realtime to_ns;
    int walkers_seen;
    int first_l0;
    channel_config_t background;

    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel] = '{8'h30, 8'hF0, 4'h1, 24'(channel * 24'h40_0000 + 24'h1000 * channel)};
      background = '{8'h3F, 8'hE1, 4'h1, 24'h0};
      fill_mid(channel, RECORD_BEATS, background);
      for (int word = 0; word < 512; word++) begin
        first_l0 = word * 4096;
        set_sample(channel, first_l0 + 5, (word % 8 == 0) ? 8'h10 : 8'h30);
        if (word % 8 == 0)
          set_sample(channel, first_l0 + 100, 8'h10);
        set_sample(channel, first_l0 + 4 * 512 + 7, 8'hF8);
      end
      beats[channel] = RECORD_BEATS;
      post[channel]  = 0;
    end
    program_all(cfg);
    arm(4'hF);
    idle_valid_percent = 100;
    capture(4'hF, beats, post);

    // Walk-bound search
    errors_before = error_count;
    run_search(4'hF, "walk-bound search", 200000);
    for (int channel = 0; channel < channel_count; channel++)
      if (expected_counts[channel].node_words != 576 || expected_counts[channel].leaves != 0)
        fail($sformatf("workload record of channel %0d predicts %0d node words and %0d leaves",
                       channel, expected_counts[channel].node_words, expected_counts[channel].leaves));
    figure = (eos_walk_cycles[0] > 0) ? 1000 * eos_node_words[0] / eos_walk_cycles[0] : 0;
    mean = 0;
    for (int channel = 0; channel < channel_count; channel++)
      mean += (eos_walk_cycles[channel] > 0) ? 1000 * eos_node_words[channel] / eos_walk_cycles[channel] : 0;
    $display("INFO node words %0d, walk cycles %0d, search cycles %0d (channel 0), mean %0d per kcycle",
             eos_node_words[0], eos_walk_cycles[0], eos_search_cycles[0], mean / 4);
    $display("FIGURE node_words_per_kcycle %0d", figure);
    if (figure < 900)
      fail($sformatf("walk-bound search reads %0d node words per kcycle, below the required 900", figure));
    check_line("walk-bound figure", errors_before, $sformatf("%0d node words per kcycle", figure));

    walk_abort_searches();

    // Fetching search with streams running
    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel].low   = 8'h10;
      cfg[channel].kinds = 4'h4;
      program_channel(channel, cfg[channel]);
    end
    run_search(4'hF, "fetching search", 400000);
    from_ns = 0;
    to_ns   = $realtime;
    walkers_seen = 0;
    for (int walker = 0; walker < 32; walker++) begin
      if (walker % 8 >= 4 || u_memory.first_request[walker] < 0)
        continue;
      walkers_seen++;
      if (u_memory.first_time[walker] > from_ns)
        from_ns = u_memory.first_time[walker];
      if (u_memory.last_time[walker] < to_ns)
        to_ns = u_memory.last_time[walker];
    end
    $display("INFO %0d of 16 walkers fetched, %0d requests", walkers_seen, u_memory.requests);
    $display("FIGURE peak_from_ns %0d", longint'(from_ns));
    $display("FIGURE peak_to_ns %0d", longint'(to_ns));
    if (walkers_seen != 16 || to_ns <= from_ns)
      $display("INFO the window in which every walker fetches is empty");

    walker_order_search();
  endtask

  // --------------------------------------------------------------------------
  // Aborts of the walk-bound search
  // --------------------------------------------------------------------------

  // No leaf qualifies, so nothing waits on memory and each channel finishes
  // in the cycle after the abort. The walk cycles then end one below the
  // search cycles when a node word was read just before the abort, and never
  // reach them. 25 ring cycles are 128 core cycles, so the ring cycle modulo
  // 25 at which the arm is written sets the walker slot that the abort meets.
  // Round r writes it at r modulo 25, one slot on from the round before.
  localparam int WALK_ABORTS = 8;

  longint ring_cycle = 0;
  always @(posedge ring_clk)
    ring_cycle++;

  task automatic walk_abort_searches();
    bit [7:0] status;
    int errors_before;
    int cut;
    string name;

    errors_before = error_count;
    cut = 0;
    for (int round = 0; round < WALK_ABORTS; round++) begin
      name = $sformatf("walk aborted %0d", round);
      start_search(4'hF);
      reg_write(REG_ENABLE, 8'h00);
      while (ring_cycle % 25 != round)
        @(posedge ring_clk);
      reg_write(REG_CONTROL, 8'h01);
      wait_end_words(20000);
      core_wait(4);
      run_compare(1, name);
      wait_status(8'h0D, 8'h04, status);
      state_mirror = '{READY, READY, READY, READY};
      check_states(name);
      u_memory.search_active = 0;
      hit_expected           = 0;

      for (int channel = 0; channel < channel_count; channel++) begin
        if (eos_node_words[channel] >= expected_counts[channel].node_words)
          fail($sformatf("%s: channel %0d read all %0d node words before the abort", name, channel,
                         eos_node_words[channel]));
        if (eos_walk_cycles[channel] + 1 == eos_search_cycles[channel])
          cut++;
      end
    end
    check_line("walk aborted between reads", errors_before,
               $sformatf("%0d of %0d ends read just before the abort", cut, WALK_ABORTS * channel_count));
  endtask

  // --------------------------------------------------------------------------
  // Walker order after a held memory port
  // --------------------------------------------------------------------------

  localparam int HOLD_CYCLES  = 64;
  localparam int ORDER_SKIP   = 3;
  localparam int ORDER_LENGTH = ORDER_SKIP + 8;

  bit       order_recording = 0;
  bit [3:0] order_seen   [4];
  int       order_count  [4];
  bit [2:0] order_walker [4][ORDER_LENGTH];

  always @(posedge core_clk)
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      order_seen[mem_req_tag[7:6]][mem_req_tag[4:3]] = 1'b1;
      if (order_recording && order_count[mem_req_tag[7:6]] < ORDER_LENGTH) begin
        order_walker[mem_req_tag[7:6]][order_count[mem_req_tag[7:6]]] = mem_req_tag[5:3];
        order_count[mem_req_tag[7:6]]++;
      end
    end

  // Negative runts on the workload records. Segment 4 of every L0 word
  // holds the F8 mark and qualifies, and no runt completes, so no walker
  // waits on the hit merge. After 8192 reads mem_req_ready is held low for
  // 64 cycles, which outlasts every outstanding return and its scan, so each
  // walker has a request pending at the release. Up to three requests of a
  // channel were selected before the hold, and each run of four after them
  // must name all four walkers. An arm that enables no channel then aborts
  // the search and keeps the records.
  task automatic walker_order_search();
    channel_config_t cfg;
    bit [7:0] status;
    int errors_before;
    longint start;
    bit done;
    bit [7:0] named;
    string order_text;
    string detail;

    for (int channel = 0; channel < channel_count; channel++) begin
      cfg       = mirror_config(channel);
      cfg.kinds = 4'h8;
      program_channel(channel, cfg);
    end
    foreach (order_seen[channel])
      order_seen[channel] = '0;
    start_search(4'hF);
    errors_before = error_count;

    start = core_cycle;
    while (u_memory.requests < 8192 && core_cycle - start < 100000)
      @(posedge core_clk);

    detail = "";
    if (u_memory.requests < 8192) begin
      fail($sformatf("walker order: %0d requests after %0d cycles", u_memory.requests, core_cycle - start));
    end else begin
      for (int channel = 0; channel < channel_count; channel++)
        if (order_seen[channel] != 4'hF)
          fail($sformatf("walker order: only walkers %04b of channel %0d fetched before the hold",
                         order_seen[channel], channel));
      u_memory.ready_percent = 0;
      core_wait(HOLD_CYCLES);
      if (mem_req_valid !== 1'b1)
        fail("walker order: no request waits at the end of the hold");
      foreach (order_count[channel])
        order_count[channel] = 0;
      order_recording = 1;
      u_memory.ready_percent = 100;

      start = core_cycle;
      done  = 0;
      while (!done && core_cycle - start < 2000) begin
        @(posedge core_clk);
        done = 1;
        for (int channel = 0; channel < channel_count; channel++)
          if (order_count[channel] < ORDER_LENGTH)
            done = 0;
      end
      order_recording = 0;

      for (int channel = 0; channel < channel_count; channel++) begin
        order_text = "";
        for (int index = 0; index < order_count[channel]; index++)
          order_text = {order_text, (index == ORDER_SKIP) ? " |" : "", $sformatf(" %0d", order_walker[channel][index])};
        detail = {detail, (channel > 0) ? "," : "", order_text};
        if (order_count[channel] < ORDER_LENGTH) begin
          fail($sformatf("walker order: channel %0d made %0d requests in 2000 cycles after the hold",
                         channel, order_count[channel]));
          continue;
        end
        for (int first = ORDER_SKIP; first < ORDER_LENGTH; first += 4) begin
          named = '0;
          for (int index = first; index < first + 4; index++)
            named[order_walker[channel][index]] = 1'b1;
          if (named != 8'h0F)
            fail($sformatf("walker order: channel %0d requests %0d to %0d after the hold come from walkers%s",
                           channel, first + 1, first + 4, order_text));
        end
      end
    end
    check_line("walker order after a held port", errors_before, $sformatf("walkers%s", detail));

    reg_write(REG_ENABLE, 8'h00);
    reg_write(REG_CONTROL, 8'h01);
    wait_end_words(400000);
    core_wait(4);
    run_compare(1, "runt search aborted after the hold");
    wait_status(8'h0D, 8'h04, status);
    state_mirror = '{READY, READY, READY, READY};
    check_states("runt search aborted after the hold");
    u_memory.search_active = 0;
    hit_expected           = 0;
  endtask

  // --------------------------------------------------------------------------
  // Edges and runts at every boundary
  // --------------------------------------------------------------------------

  task automatic test_edges();
    channel_config_t cfg [4];
    int beats [4];
    int post [4];
    int boundary;
    int kind;
    int arm_index;
    int complete_index;
    int span;
    int level_span [4] = '{512, 4096, 32768, 262144};
    int errors_before;
    bit [3:0] subset;
    int short_beats [4];
    channel_config_t first_cfg [4];
    int last_word;

    idle_valid_percent = 90;
    gap_percent        = 5;
    u_memory.ready_percent = 70;
    u_memory.latency_min   = 2;
    u_memory.latency_max   = 24;
    hit_ready_percent      = 80;

    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel]   = random_config(channel);
      beats[channel] = 33280 + random_range(0, 600);
      post[channel]  = 8;
      random_record(channel, beats[channel], 24, cfg[channel]);

      // Events across every level's boundary
      for (int level = 0; level < 4; level++) begin
        for (int count = 0; count < 6; count++) begin
          boundary = level_span[level] * random_range(1, (beats[channel] * 8 - 8) / level_span[level]);
          if (level == 3)
            boundary = 262144;
          kind = (count + channel + level) % 4;
          arm_index      = boundary - random_range(1, 3);
          complete_index = boundary + random_range(0, 3);
          if (kind >= 2 && complete_index - arm_index < 2)
            complete_index = arm_index + 2;
          place_event(channel, arm_index, complete_index, kind, cfg[channel]);
        end
      end

      // Edge on an L0-word boundary after a visited sibling
      for (int word1 = 0; word1 < 4; word1++) begin
        boundary = word1 * 32768;
        place_event(channel, boundary + 2 * 4096 + 1000, boundary + 2 * 4096 + 1010, 1, cfg[channel]);
        place_event(channel, boundary + 6 * 4096 - 1, boundary + 6 * 4096, 0, cfg[channel]);
      end

      // Record ending low
      place_event(channel, beats[channel] * 8 - 20, beats[channel] * 8 - 1, 1, cfg[channel]);

      // Events in every segment of the L0 word in which the next, shorter
      // record ends
      short_beats[channel] = 4096 + 64 * random_range(0, 6) + random_range(1, 63);
      for (int index = (short_beats[channel] / 512) * 4096; index < (short_beats[channel] / 512 + 1) * 4096;
           index += 64)
        place_event(channel, index, index + random_range(2, 30), random_range(0, 3), cfg[channel]);
    end
    program_all(cfg);
    first_cfg = cfg;
    arm(4'hF);
    capture(4'hF, beats, post);
    run_search(4'hF, "all kinds", 400000);

    // Other kinds and wider thresholds on the same records
    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel].kinds = 4'(random_range(1, 15));
      cfg[channel].low   = cfg[channel].low - 8'(random_range(0, 10));
      cfg[channel].high  = cfg[channel].high + 8'(random_range(0, 10));
      program_channel(channel, cfg[channel]);
    end
    run_search(4'hF, "random kinds", 400000);

    subset = 4'(random_range(1, 14));
    run_search(subset, "channel subset", 400000);

    // Shorter records over the old ones. Children past the new end still
    // hold the old envelopes and must count as empty. The search takes every
    // kind and the first thresholds, under which each old child past the end
    // would qualify, and an edge at the start of the last L0 word makes the
    // walk read that word.
    for (int channel = 0; channel < channel_count; channel++) begin
      random_record(channel, short_beats[channel], 20, first_cfg[channel]);
      last_word = (short_beats[channel] / 512) * 4096;
      place_event(channel, last_word + 1, last_word + 3, 0, first_cfg[channel]);
    end
    program_all(first_cfg);
    arm(4'hF);
    capture(4'hF, short_beats, post);
    run_search(4'hF, "short records over old ones", 400000);
  endtask

  // --------------------------------------------------------------------------
  // Record ends
  // --------------------------------------------------------------------------

  // Mark values of the full record in channel 0, all between its background
  // and HIGH. Root child c > 0 starts with four samples of root_mark(c), L1
  // words 2, 4 and 6 of every root child with four of level_mark, and root
  // child 0 holds four samples of inner_mark. The order from low to high is
  // level_mark, root_mark(1), inner_mark, root_mark(2) to root_mark(7).
  function automatic bit [7:0] root_mark(channel_config_t cfg, int root);
    return (root == 1) ? cfg.high - 8'd8 : cfg.high - 8'd8 + 8'(root);
  endfunction

  function automatic bit [7:0] inner_mark(channel_config_t cfg);
    return cfg.high - 8'd7;
  endfunction

  function automatic bit [7:0] level_mark(channel_config_t cfg);
    return cfg.high - 8'd9;
  endfunction

  function automatic void place_root_marks(channel_config_t cfg);
    for (int offset = 0; offset < 4; offset++) begin
      for (int root = 0; root < 8; root++) begin
        if (root > 0)
          set_sample(0, root * 262144 + offset, root_mark(cfg, root));
        for (int word = 2; word < 8; word += 2)
          set_sample(0, root * 262144 + word * 32768 + offset, level_mark(cfg));
      end
      set_sample(0, 100000 + offset, inner_mark(cfg));
    end
  endfunction

  // Search k takes root_mark(k) as its only mid value. Root children 0 to
  // k-1 then hold nothing above LOW, and root child k-1 qualifies only
  // through the 'above' flag of its right neighbour. Search 3 runs first,
  // straight after a search of a record that held root child 0 alone, so its
  // first claim must already use the new length. Search 2 also takes
  // inner_mark as mid, and root child 0 must qualify on its own there. The
  // last search takes level_mark as mid, so L1 words 1, 3 and 5 of every root
  // child qualify only through their right neighbour, and each is read after
  // a sibling in the same L2 word.
  task automatic root_mark_searches(channel_config_t cfg);
    channel_config_t search_cfg;
    int order [6] = '{3, 2, 4, 5, 6, 7};
    search_cfg       = cfg;
    search_cfg.kinds = 4'h4;
    foreach (order[index]) begin
      search_cfg.low  = root_mark(cfg, order[index] - 1);
      search_cfg.high = (order[index] < 7) ? root_mark(cfg, order[index] + 1) : cfg.high;
      program_channel(0, search_cfg);
      run_search(4'h1, $sformatf("runts into root child %0d", order[index]), 200000);
    end
    search_cfg.low  = level_mark(cfg) - 8'd1;
    search_cfg.high = root_mark(cfg, 1);
    program_channel(0, search_cfg);
    run_search(4'h1, "runts into L1 words", 400000);
  endtask

  // Walkers seen at the memory port
  bit [3:0] fetch_walkers;

  always @(posedge core_clk)
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1)
      fetch_walkers[mem_req_tag[4:3]] = 1'b1;

  task automatic test_record_ends();
    channel_config_t cfg [4];
    channel_config_t band;
    bit [3:0] walkers_seen;
    int beats [4];
    int post [4];
    int length;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);

    // Short record of channel 0 first, ending on an event in its last beat.
    // The walker that takes it follows the slot frame at the start, so the
    // search is repeated.
    program_channel(0, cfg[0]);
    beats = '{100, 0, 0, 0};
    post  = '{4, 0, 0, 0};
    fill_mid(0, beats[0] + post[0], cfg[0]);
    place_event(0, 200, 230, 2, cfg[0]);
    place_event(0, 600, 640, 3, cfg[0]);
    place_event(0, 8 * beats[0] - 25, 8 * beats[0] - 1, 1, cfg[0]);
    arm(4'h1);
    capture(4'h1, beats, post);
    for (int round = 0; round < 4; round++)
      run_search(4'h1, $sformatf("event in the last beat %0d", round), 100000);

    // Falling edges from segment 1 into segment 2 and inside segment 2, the
    // last one. Segment 1 holds only high samples, so for falling edges alone
    // it qualifies through the low flag of its right neighbour, and segment 2
    // qualifies on its own flags with an empty neighbour.
    beats = '{160, 0, 0, 0};
    band       = cfg[0];
    band.kinds = 4'h2;
    fill_mid(0, beats[0] + post[0], band);
    fill_value(0, 64, 64, high_value(band));
    set_sample(0, 1024, low_value(band));
    place_event(0, 1100, 1110, 1, band);
    program_channel(0, band);
    arm(4'h1);
    capture(4'h1, beats, post);

    // Each later round starts one more ring cycle late, which moves the
    // start across the slot frame, until every walker has fetched the record
    walkers_seen = '0;
    for (int round = 0; round < 16 && walkers_seen != 4'hF; round++) begin
      repeat (round) @(posedge ring_clk);
      fetch_walkers = '0;
      run_search(4'h1, $sformatf("fall into segment 2 %0d", round), 100000);
      walkers_seen |= fetch_walkers;
    end
    if (walkers_seen != 4'hF)
      fail($sformatf("fall into segment 2: fetched by walkers %04b only", walkers_seen));

    beats = '{RECORD_BEATS, 125, 1, 4096 * 2 + 200};
    post  = '{0, 64, 64, 64};

    // The full record of channel 0 keeps its background nine codes below
    // HIGH, so that the values between can act as marks for the root-level
    // searches below while every original search still sees them as mid.
    band      = cfg[0];
    band.high = cfg[0].high - 8'd9;
    fill_mid(0, beats[0], band);
    for (int channel = 1; channel < channel_count; channel++)
      fill_mid(channel, beats[channel], cfg[channel]);

    for (int channel = 0; channel < channel_count; channel++) begin
      fill_value(channel, beats[channel], post[channel], 8'hFF);
      length = beats[channel] * 8;
      if (length > 8) begin
        place_event(channel, length - 100, length - 40, 0, cfg[channel]);
        place_event(channel, length - 40, length - 1, 1, cfg[channel]);
      end else begin
        set_sample(channel, 1, high_value(cfg[channel]));
        set_sample(channel, 4, low_value(cfg[channel]));
        set_sample(channel, 7, low_value(cfg[channel]));
      end
    end

    // A lone low sample at the end of root children 0 to 6. Only root child 7
    // holds a high sample, so a root child that took its pair would send the
    // rising-edge search into the subtree on its left.
    for (int root = 1; root < 8; root++)
      set_sample(0, root * 262144 - 1 - random_range(0, 400), low_value(cfg[0]));
    feed_seg_always[2] = 1;
    place_root_marks(cfg[0]);

    program_all(cfg);
    arm(4'hF);
    capture(4'hF, beats, post);
    idle_seg_percent[2] = 100;

    // Positive runts across the root boundaries of channel 0
    root_mark_searches(cfg[0]);
    program_channel(0, cfg[0]);

    run_search(4'hF, "records ending low", 400000);

    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel].kinds = 4'h1;
      program_channel(channel, cfg[channel]);
    end
    run_search(4'hF, "rising edges only", 400000);
  endtask

  // --------------------------------------------------------------------------
  // Dense records for long searches
  // --------------------------------------------------------------------------

  task automatic dense_records(bit [3:0] enable, int beats_each, channel_config_t cfg [4]);
    int beats [4];
    int post [4];
    for (int channel = 0; channel < channel_count; channel++) begin
      beats[channel] = beats_each + random_range(0, 60);
      post[channel]  = 4;
      if (enable[channel])
        random_record(channel, beats[channel], beats[channel] / 40, cfg[channel]);
    end
    program_all(cfg);
    arm(enable);
    capture(enable, beats, post);
  endtask

  // --------------------------------------------------------------------------
  // Search and arm during a search
  // --------------------------------------------------------------------------

  task automatic test_overlap();
    channel_config_t cfg [4];
    bit [7:0] status;
    bit [7:0] number;
    bit [3:0] rearm;
    int errors_before;
    longint issued;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    dense_records(4'hF, 2048, cfg);

    // Second search 500 cycles after the first
    u_memory.ready_percent = 50;
    u_memory.latency_min   = 20;
    u_memory.latency_max   = 80;
    issued = core_cycle;
    start_search(4'hF);
    while (core_cycle - issued < 500)
      @(posedge core_clk);
    errors_before = error_count;
    reg_write(REG_CONTROL, 8'h02);
    wait_not_busy(status);
    if (status[1] !== 1'b1 || status[3] !== 1'b1)
      fail($sformatf("second search: STATUS %02h, expected REFUSED and SEARCHING", status));
    reg_read(REG_SEARCH_NUMBER, number);
    if (number !== number_mirror)
      fail($sformatf("second search: SEARCH_NUMBER %0d, expected %0d", number, number_mirror));
    check_line("second search refused", errors_before, "");
    finish_search("first search completes", 400000);

    // Arm at a random point of a search
    u_memory.latency_min = 40;
    u_memory.latency_max = 160;
    start_search(4'hF);
    core_wait(random_range(100, 3000));
    errors_before = error_count;
    rearm = 4'(random_range(1, 15));
    reg_write(REG_ENABLE, {4'h0, rearm});
    reg_write(REG_CONTROL, 8'h01);
    wait_end_words(400000);
    core_wait(4);
    run_compare(1, "aborted search");
    wait_status(8'h0D, 8'h04, status);
    for (int channel = 0; channel < channel_count; channel++)
      state_mirror[channel] = rearm[channel] ? ARMED : READY;
    check_states("arm during search");
    u_memory.search_active = 0;
    hit_expected = 0;
    check_line("arm aborts the search", errors_before, $sformatf("armed %04b", rearm));

    // The armed channels capture again, the others keep their records
    u_memory.latency_min = 2;
    u_memory.latency_max = 30;
    begin
      int beats [4];
      int post [4];
      for (int channel = 0; channel < channel_count; channel++) begin
        beats[channel] = 700 + 13 * channel;
        post[channel]  = 2;
        if (rearm[channel])
          random_record(channel, beats[channel], 20, cfg[channel]);
      end
      capture(rearm, beats, post);
    end
    run_search(4'hF, "search after the abort", 400000);

    // Command while BUSY
    errors_before = error_count;
    start_search(4'hF, 1);
    finish_search("search with an overrun", 400000);
    reg_read(REG_STATUS, status);
    if (status[5] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("STATUS %02h, expected OVERRUN and not REFUSED", status));
    reg_write(REG_STATUS, 8'h20);
    reg_read(REG_STATUS, status);
    if (status[5] !== 1'b0)
      fail($sformatf("STATUS %02h after clearing OVERRUN", status));
    reg_read(REG_SEARCH_NUMBER, number);
    if (number !== number_mirror)
      fail($sformatf("SEARCH_NUMBER %0d after an ignored command, expected %0d", number, number_mirror));
    check_line("command while busy", errors_before, "");

    // Aborts while requests wait on a stalled memory port and earlier reads
    // are still outstanding. The arm enables no channel, so the records stay
    // and every round searches them again with the walkers the start picks.
    u_memory.latency_min = 120;
    u_memory.latency_max = 250;
    for (int round = 0; round < 12; round++) begin
      u_memory.ready_percent = 50;
      start_search(4'hF);
      core_wait(random_range(0, 300));
      u_memory.ready_percent = 0;
      core_wait(random_range(4, 40));
      reg_write(REG_ENABLE, 8'h00);
      reg_write(REG_CONTROL, 8'h01);
      wait_not_busy(status);
      u_memory.aborting = 1;
      core_wait(random_range(0, 60));
      u_memory.ready_percent = 70;
      wait_end_words(400000);
      u_memory.closed = 1;
      if (u_memory.outstanding() != 0)
        fail($sformatf("end-of-search words with %0d reads outstanding", u_memory.outstanding()));
      core_wait(4);
      run_compare(1, $sformatf("abort on a stalled port %0d", round));
      wait_status(8'h0D, 8'h04, status);
      state_mirror = '{READY, READY, READY, READY};
      check_states("abort on a stalled port");
      u_memory.aborting      = 0;
      u_memory.closed        = 0;
      u_memory.search_active = 0;
      hit_expected           = 0;
    end
    $display("INFO %0d memory requests accepted after the aborting arms had been executed",
             u_memory.late_requests);
    u_memory.ready_percent = 80;
    u_memory.latency_min   = 2;
    u_memory.latency_max   = 30;
    run_search(4'hF, "search after the stalled aborts", 400000);
  endtask

  // --------------------------------------------------------------------------
  // Refused search with another configuration
  // --------------------------------------------------------------------------

  task automatic test_refused();
    channel_config_t cfg [4];
    channel_config_t other;
    bit [7:0] status;
    int errors_before;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    dense_records(4'hF, 1536, cfg);

    u_memory.ready_percent = 60;
    u_memory.latency_min   = 20;
    u_memory.latency_max   = 60;
    start_search(4'b0111);

    // New thresholds, kinds and enable while the search runs
    errors_before = error_count;
    for (int channel = 0; channel < channel_count; channel++) begin
      other = cfg[channel];
      other.low   = cfg[channel].low - 8'd20;
      other.high  = cfg[channel].high + 8'd20;
      other.kinds = ~cfg[channel].kinds | 4'h1;
      program_channel(channel, other);
    end
    reg_write(REG_ENABLE, 8'h0F);
    reg_write(REG_CONTROL, 8'h02);
    wait_not_busy(status);
    if (status[1] !== 1'b1)
      fail($sformatf("search during a search: STATUS %02h, expected REFUSED", status));
    check_line("refused during a search", errors_before, "");
    finish_search("running search keeps its setup", 400000);

    // The refused copy leaves nothing behind
    u_memory.ready_percent = 90;
    run_search(4'hF, "search with the new setup", 400000);

    // Other refusals
    reg_write(8'h10 + 8 * 2, 8'h80);
    reg_write(8'h11 + 8 * 2, 8'h80);
    expect_refused("refused for LOW equal to HIGH", 8'h02);
    reg_write(REG_ENABLE, 8'h00);
    expect_refused("refused with no channel", 8'h02);
  endtask

  // --------------------------------------------------------------------------
  // Segment start on every stream around an aborting arm
  // --------------------------------------------------------------------------

  task automatic test_abort_segment();
    channel_config_t cfg [4];
    bit [7:0] status;
    int beats [4];
    int post [4];
    int errors_before;
    longint last_end;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    dense_records(4'hF, 1024, cfg);

    u_memory.ready_percent = 60;
    u_memory.latency_min   = 10;
    u_memory.latency_max   = 60;
    start_search(4'hF);
    core_wait(random_range(200, 1200));

    // Arm twice with hit_ready low, a segment start on every beat meanwhile
    errors_before = error_count;
    hit_ready_hold     = 1;
    idle_valid_percent = 100;
    for (int channel = 0; channel < channel_count; channel++)
      idle_seg_percent[channel] = 100;
    reg_write(REG_ENABLE, 8'h03);
    reg_write(REG_CONTROL, 8'h01);
    wait_not_busy(status);
    reg_write(REG_ENABLE, 8'h0F);
    reg_write(REG_CONTROL, 8'h01);
    wait_not_busy(status);
    core_wait(2000);
    check_states("abort waits for hit_ready");

    // Release, then one segment start on all four streams
    for (int channel = 0; channel < channel_count; channel++)
      idle_seg_percent[channel] = 0;
    core_wait(8);
    hit_ready_hold = 0;
    wait_end_words(400000);
    last_end = last_end_cycle;
    run_compare(1, "abort under hit_ready low");
    u_memory.search_active = 0;
    hit_expected = 0;
    while (core_cycle < last_end + 40)
      @(posedge core_clk);
    state_mirror = '{ARMED, ARMED, ARMED, ARMED};
    for (int channel = 0; channel < channel_count; channel++) begin
      beats[channel] = 300;
      post[channel]  = 1;
      random_record(channel, beats[channel], 12, cfg[channel]);
    end
    capture(4'hF, beats, post);
    check_line("all channels armed together", errors_before, "");
    run_search(4'hF, "same segment on every channel", 400000);
  endtask

  // --------------------------------------------------------------------------
  // Arm against a segment start on every stream
  // --------------------------------------------------------------------------

  // An arm during a search takes effect when the last end-of-search word is
  // accepted. One segment start given to all four west ports in the same
  // cycle, at each distance from that acceptance, must be taken by every
  // channel or by none.
  task automatic test_arm_skew();
    channel_config_t cfg [4];
    bit [7:0] status;
    bit [7:0] state [4];
    int beats [4];
    int post [4];
    int errors_before;
    longint start;
    string table_text;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    program_all(cfg);
    idle_valid_percent = 100;
    errors_before = error_count;
    table_text = "";

    for (int offset = -8; offset <= 8; offset++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        beats[channel] = random_range(40, 200);
        post[channel]  = 1;
        random_record(channel, beats[channel], 6, cfg[channel]);
      end
      arm(4'hF);
      capture(4'hF, beats, post);

      // Search with its last word held, then an arm that waits for it
      last_word_hold = 64'h7fff_ffff_ffff_ffff;
      start_search(4'hF);
      start = core_cycle;
      while (!last_word_held() && core_cycle - start < 200000)
        @(posedge core_clk);
      if (!last_word_held())
        fail("the last end-of-search word never came");
      reg_write(REG_ENABLE, 8'h0F);
      reg_write(REG_CONTROL, 8'h01);
      wait_not_busy(status);
      core_wait(20);

      // Release the word and give one segment start to every stream
      @(posedge core_clk);
      last_word_hold  = core_cycle + 10;
      seg_pulse_cycle = core_cycle + 10 + offset;
      wait_end_words(2000);
      core_wait(40);
      run_compare(0, "search before the arm");
      u_memory.search_active = 0;
      hit_expected    = 0;
      last_word_hold  = 0;
      seg_pulse_cycle = -1;

      core_wait(200);
      for (int channel = 0; channel < channel_count; channel++)
        reg_read(8'h04 + channel, state[channel]);
      table_text = {table_text, $sformatf(" %0d:%0d%0d%0d%0d", offset, state[0], state[1], state[2], state[3])};
      if (state[0] !== state[1] || state[1] !== state[2] || state[2] !== state[3])
        fail($sformatf("segment start %0d cycles after the release of the last word: CH_STATE %0d %0d %0d %0d",
                       offset, state[0], state[1], state[2], state[3]));
    end
    check_line("one segment for every channel of an arm", errors_before, table_text);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    channel_config_t cfg [4];
    bit [7:0] status;
    int beats [4];
    int post [4];
    int errors_before;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    program_all(cfg);
    idle_valid_percent = 90;

    // Odd count: one arm, reset while BUILDING
    errors_before = error_count;
    for (int channel = 0; channel < channel_count; channel++) begin
      beats[channel] = 4000;
      post[channel]  = 1;
      random_record(channel, beats[channel], 40, cfg[channel]);
    end
    arm(4'hF);
    feed_records(4'hF, beats, post);
    core_wait(1500);
    #(period_ns * 0.3);
    assert_core_reset();
    for (int channel = 0; channel < channel_count; channel++)
      feed_mode[channel] = FEED_IDLE;
    core_wait(12);
    release_core_reset();

    // An arm written at once waits for the handshake to clear
    reg_write(REG_ENABLE, 8'h05);
    reg_write(REG_CONTROL, 8'h01);
    wait_not_busy(status);
    if (status[5:1] !== 5'b00000)
      fail($sformatf("after a core reset with no command pending: STATUS %02h", status));
    resync_number("core reset while building");
    state_mirror = '{ARMED, IDLE, ARMED, IDLE};
    check_states("arm after core reset");
    core_wait(300);
    check_states("no command repeated");
    check_readback("core reset keeps ring registers");
    check_line("core reset, odd commands", errors_before, "");

    // Even count: second arm done, reset during a search
    errors_before = error_count;
    arm(4'hF);
    for (int channel = 0; channel < channel_count; channel++)
      beats[channel] = 600 + channel;
    for (int channel = 0; channel < channel_count; channel++)
      random_record(channel, beats[channel], 30, cfg[channel]);
    capture(4'hF, beats, post);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    start_search(4'hF);

    // A refused second search leaves REFUSED set for the reset to clear
    reg_write(REG_CONTROL, 8'h02);
    wait_not_busy(status);
    if (status[1] !== 1'b1)
      fail($sformatf("second search before the core reset: STATUS %02h, expected REFUSED", status));
    core_wait(random_range(50, 400));
    #(period_ns * 0.6);
    assert_core_reset();
    check_core_side_cleared("core reset held");
    release_core_reset();
    core_wait(100);
    wait_not_busy(status);
    if (status[5:1] !== 5'b00000)
      fail($sformatf("after a core reset during a search: STATUS %02h", status));
    resync_number("core reset during a search");
    check_states("core reset stops the search");
    core_wait(300);
    check_states("no command repeated");
    check_readback("core reset keeps ring registers");
    expect_refused("search of discarded records", 8'h02);
    check_line("core reset, even commands", errors_before, "");

    // Command in flight at the reset
    errors_before = error_count;
    reg_write(REG_ENABLE, 8'h0F);
    u_ring.start_transfer(frame_bytes(8'h31, REG_CONTROL, 8'h01), -1);
    wait (u_ring.request_sent == 3);
    @(posedge ring_clk);
    core_wait(random_range(0, 6));
    #(period_ns * 0.3);
    assert_core_reset();
    core_wait(5);
    release_core_reset();
    u_ring.finish_transfer();
    wait_not_busy(status);
    if (status[3:1] !== 3'b000)
      fail($sformatf("after a core reset with a command in flight: STATUS %02h", status));
    resync_number("command in flight");

    // Either dropped and reported, or executed once after the reset
    if (status[4] !== 1'b1)
      state_mirror = '{ARMED, ARMED, ARMED, ARMED};
    $display("INFO command in flight at the core reset was %s", status[4] ? "dropped" : "executed");
    check_states("command in flight");
    reg_write(REG_STATUS, 8'h10);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0)
      fail($sformatf("STATUS %02h after clearing DROPPED", status));
    core_wait(300);
    check_states("no command invented");
    check_line("command dropped by core reset", errors_before, "");

    // Normal operation afterwards
    if (state_mirror[0] == IDLE)
      arm(4'hF);
    for (int channel = 0; channel < channel_count; channel++)
      random_record(channel, beats[channel], 30, cfg[channel]);
    capture(4'hF, beats, post);
    u_memory.latency_min = 2;
    u_memory.latency_max = 10;
    run_search(4'hF, "search after core resets", 400000);
  endtask

  // --------------------------------------------------------------------------
  // Ring reset alone
  // --------------------------------------------------------------------------

  task automatic test_ring_reset();
    channel_config_t cfg [4];
    bit [7:0] status;
    bit [7:0] value;
    int beats [4];
    int post [4];
    int errors_before;
    byte_queue_t frame;

    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    dense_records(4'hF, 1024, cfg);

    // Odd count: reset in the middle of a search
    errors_before = error_count;
    u_memory.latency_min = 10;
    u_memory.latency_max = 50;
    start_search(4'hF);
    core_wait(random_range(100, 600));

    // Cut a read frame short
    u_ring.start_transfer(frame_bytes(8'h31, 8'h08, 8'h00), -1);
    repeat (2) @(posedge ring_clk);
    #7;
    assert_ring_reset();
    u_ring.finish_transfer();
    repeat (3) @(posedge ring_clk);
    release_ring_reset();
    u_ring.stray_byte(8'h31);

    // First accepted byte is the third edge
    u_ring.write_register(8'h10, 8'h5A);
    ring_mirror[8'h10] = 8'h5A;
    finish_search("search runs through ring reset", 400000);
    check_readback("ring reset values");
    reg_read(REG_SEARCH_NUMBER, value);
    if (value !== number_mirror)
      fail($sformatf("SEARCH_NUMBER %0d after ring reset, expected %0d", value, number_mirror));
    check_line("ring reset, odd commands", errors_before, "");

    // Even count: second command was the search above plus an arm
    errors_before = error_count;
    program_all(cfg);
    arm(4'h6);
    for (int channel = 0; channel < channel_count; channel++) begin
      beats[channel] = 500;
      post[channel]  = 1;
      if (channel == 1 || channel == 2)
        random_record(channel, beats[channel], 20, cfg[channel]);
    end
    feed_records(4'h6, beats, post);
    core_wait(200);
    @(negedge ring_clk);
    assert_ring_reset();
    repeat (2) @(posedge ring_clk);
    release_ring_reset();
    repeat (2) @(posedge ring_clk);
    u_ring.read_register(REG_STATUS, status);
    if (status[7:6] !== 2'b00 || (status[0] === 1'b1 && status !== 8'h01))
      fail($sformatf("STATUS %02h in the first access after ring reset", status));
    wait_feeds(4'h6);
    check_states("ring reset keeps channel states");
    check_readback("ring reset values");
    program_all(cfg);
    run_search(4'hF, "search after ring resets", 400000);
    check_line("ring reset, even commands", errors_before, "");

    // Frames that must pass without effect
    errors_before = error_count;
    frame = frame_bytes(8'h21, 8'h10, 8'h77);
    u_ring.send_frame(frame);
    frame = frame_bytes(8'h31, 8'h10, 8'h77);
    void'(frame.pop_back());
    u_ring.send_frame(frame);
    frame = frame_bytes(8'h31, 8'h10, 8'h77);
    frame.push_back(8'h77);
    u_ring.send_frame(frame);
    frame = frame_bytes(8'h30, 8'h10, 8'h00);
    frame.push_back(8'h00);
    u_ring.send_frame(frame);
    check_readback("foreign frames");
    reg_read(8'h08, value);
    if (value !== 8'h00)
      fail($sformatf("unlisted register 08 reads %02h", value));
    reg_read(REG_CONTROL, value);
    if (value !== 8'h00)
      fail($sformatf("CONTROL reads %02h", value));
    check_line("foreign and odd frames", errors_before, $sformatf("%0d ring bytes checked", u_ring.bytes_checked));
  endtask

  // --------------------------------------------------------------------------
  // Backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    channel_config_t cfg [4];
    for (int channel = 0; channel < channel_count; channel++)
      cfg[channel] = random_config(channel);
    idle_valid_percent = 60;
    gap_percent        = 30;
    dense_records(4'hF, 3000, cfg);
    u_memory.ready_percent = 30;
    u_memory.latency_min   = 1;
    u_memory.latency_max   = 40;
    hit_ready_percent      = 40;
    run_search(4'hF, "backpressure on both ports", 600000);
    u_memory.ready_percent = 100;
    u_memory.latency_min   = 1;
    u_memory.latency_max   = 3;
    hit_ready_percent      = 15;
    run_search(4'hF, "slow hit receiver", 600000);
  endtask

  // --------------------------------------------------------------------------
  // End-of-search words
  // --------------------------------------------------------------------------

  task automatic test_end_words();
    channel_config_t cfg [4];
    int beats [4];
    int post [4];
    int runt_child;
    int arm_index;
    int runt_children [6] = '{0, 1, 2, 3, 4, 7};
    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel] = '{8'h40, 8'hC0, 4'h3, 24'(24'hFF_FF00 + channel * 24'h1_0000)};
      beats[channel] = 256;
      post[channel]  = 8;
      for (int beat = 0; beat < beats[channel] + post[channel]; beat++)
        record_data[channel][beat] = 64'hF00A_E01B_D02C_C03D;
    end
    program_all(cfg);
    arm(4'hF);
    capture(4'hF, beats, post);
    run_search(4'hF, "alternating record", 200000);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (expected_counts[channel].hits != 2047)
        fail($sformatf("alternating record predicts %0d hits", expected_counts[channel].hits));
      cfg[channel].kinds = 4'hC;
      program_channel(channel, cfg[channel]);
    end
    run_search(4'hF, "runts only, no hits", 200000);

    // Negative runts only, over two root children. A child that holds
    // nothing but high samples qualifies only through a right neighbour with
    // a sample below HIGH. Children 5 and 6 of L0 words 1 to 4 are all high,
    // and so are L0 words 5 and 6, and a runt sits in one other child of
    // each of those words. A runt across the root-child boundary completes
    // 300 samples into root child 1, ahead of a runt there that completes at
    // 1100, so the hits of the two walkers must interleave by index.
    for (int channel = 0; channel < channel_count; channel++) begin
      cfg[channel]       = '{8'h40, 8'hC0, 4'h8, 24'(24'hFF_0000 + channel * 24'h40_0000)};
      beats[channel]     = 2 * 32768;
      post[channel]      = 8;
      fill_mid(channel, beats[channel] + post[channel], cfg[channel]);
      for (int root = 0; root < 2; root++) begin
        for (int word = 1; word <= 4; word++) begin
          runt_child = runt_children[(root * 4 + word - 1) % 6];
          fill_value(channel, root * 32768 + word * 512 + 5 * 64, 128, high_value(cfg[channel]));
          arm_index = root * 262144 + word * 4096 + runt_child * 512 + random_range(10, 400);
          place_event(channel, arm_index, arm_index + random_range(2, 60), 3, cfg[channel]);
        end
        fill_value(channel, root * 32768 + 5 * 512, 1024, high_value(cfg[channel]));
      end
      place_event(channel, 262143, 262144 + 300, 3, cfg[channel]);
      place_event(channel, 262144 + 1050, 262144 + 1100, 3, cfg[channel]);
      program_channel(channel, cfg[channel]);
    end
    arm(4'hF);
    capture(4'hF, beats, post);

    // Each search hands the two root children to two walkers picked by the
    // slot frame at its start, so repeats reach every walker.
    for (int round = 0; round < 8; round++)
      run_search(4'hF, $sformatf("negative runts beside high children %0d", round), 200000);
  endtask

  // --------------------------------------------------------------------------
  // Shift and capture clocking seen on the streams and the scan chains
  // --------------------------------------------------------------------------

  typedef bit [65:0]      stream_word_t;
  typedef bit [3:0][65:0] stream_row_t;

  localparam int CHAINS      = 12;
  localparam int STREAM_BITS = 66;
  localparam int FIRST_BURST = 3072;
  localparam int GAP         = 12;
  localparam int LOCK_BITS   = 48;
  localparam int PLACES      = 4096;

  bit           capture_watch = 0;
  stream_word_t capture_last [4];
  stream_word_t capture_seen [4][$];

  function automatic stream_word_t stream_out(int channel);
    return {out_seg_start[channel], out_valid[channel], out_data[channel]};
  endfunction

  // The stream registers only move on capture pulses while the scan enable
  // is low, so every change of an east port in that window is one pulse.
  always @(negedge core_clk) begin
    if (capture_watch) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (stream_out(channel) !== capture_last[channel]) begin
          capture_seen[channel].push_back(stream_out(channel));
          capture_last[channel] = stream_out(channel);
        end
      end
    end
  end

  // Shift periods are counted on scan_ph0. A value driven after edge n is
  // taken by the west register at edge n+1. Channel 0 lies wholly on phase 0,
  // so its east port shows that value four edges later. The other channels
  // take it on their own phase in the same period, one edge sooner. Two
  // capture pulses move every stream two places on.
  function automatic int shift_delay(int channel);
    return (channel == 0) ? 5 : 4;
  endfunction

  // Ports after every phase 0 edge of the run
  bit          scan_schedule [$];
  bit   [11:0] scan_driven   [$];
  logic [11:0] scan_seen     [$];
  stream_row_t stream_driven [$];
  stream_row_t stream_seen   [$];

  // Chains and the chain places of the east stream registers
  bit          chains_found = 0;
  int          chain_length [CHAINS];
  int          bit_chain    [4][STREAM_BITS];
  int          bit_place    [4][STREAM_BITS];
  bit   [63:0] pulse_place  [4][2][STREAM_BITS][CHAINS][PLACES / 64];
  bit          place_missed [4][2];
  int          shift_checks  = 0;
  int          shift_errors  = 0;
  int          unload_checks = 0;

  // Chains 0 to 7 end on phase 3 and are seen after the next phase 0 edge,
  // chains 8 to 11 after their own edge.
  function automatic logic chain_out(int chain, int period);
    return scan_seen[period + ((chain < 8) ? 1 : 0)][chain];
  endfunction

  // A place k of a chain holds, after shift edge p, the bit driven after
  // edge p-k. scan_out is place chain_length.
  function automatic int find_length(int chain, int first, int last);
    bit match;
    for (int length = 1; length <= last - first + 1 - LOCK_BITS; length++) begin
      match = 1;
      for (int period = first + length - 1; period <= last && match; period++)
        match = chain_out(chain, period) === scan_driven[period - length][chain];
      if (match)
        return length;
    end
    return 0;
  endfunction

  function automatic void find_place(int channel, int index, int first, int last);
    bit match;
    bit_chain[channel][index] = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int place = 1; place <= chain_length[chain]; place++) begin
        match = 1;
        for (int period = first + place - 1; period <= last && match; period++)
          match = stream_seen[period][channel][index] === scan_driven[period - place][chain];
        if (match) begin
          bit_chain[channel][index] = chain;
          bit_place[channel][index] = place;
          return;
        end
      end
    end
  endfunction

  // Chain lengths from the first burst. An output that stays low has no
  // chain behind it, as with partitions in RTL, whose scan_out is tied low.
  function automatic void find_chains(int first, int last);
    bit    low;
    int    chained;
    string lengths;
    chained = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      low = 1;
      for (int period = 0; period <= last + 1; period++)
        low = low && chain_out(chain, period) === 1'b0;
      chain_length[chain] = low ? 0 : find_length(chain, first, last);
      if (!low && chain_length[chain] == 0)
        fail($sformatf("scan_out[%0d] moves but repeats scan_in[%0d] at no latency up to %0d edges",
                       chain, chain, last - first + 1 - LOCK_BITS));
      if (chain_length[chain] > 0) begin
        chained++;
        lengths = {lengths, $sformatf(" %0d:%0d", chain, chain_length[chain])};
      end
    end
    chains_found = chained > 0;
    if (!chains_found)
      return;

    // The top's own chains must all be there, the partitions' all or none
    for (int chain = 8; chain < CHAINS; chain++)
      if (chain_length[chain] == 0)
        fail($sformatf("no chain found from scan_in[%0d] to scan_out[%0d]", chain, chain));
    for (int chain = 1; chain < 8; chain++)
      if ((chain_length[chain] == 0) != (chain_length[0] == 0))
        fail($sformatf("chains 0 and %0d differ: one found, one low", chain));
    $display("INFO scan chains (output:edges)%s%s", lengths,
             chain_length[0] == 0 ? ", outputs 0 to 7 low" : "");

    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < STREAM_BITS; index++) begin
        find_place(channel, index, first, last);
        if (bit_chain[channel][index] < 0)
          fail($sformatf("out%0d bit %0d follows no chain place in shift", channel, index));
      end
    end
  endfunction

  // Every bit that a chain or an east port shows in a burst must be the
  // driven bit at one latency, and nothing moves on the period before or
  // after the burst. A missing or extra edge shifts all that follows.
  function automatic void check_chains(int first, int last);
    int length;
    int chain;
    int place;
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      length = chain_length[chain_index];
      if (length == 0)
        continue;
      for (int period = first + length - 1; period <= last; period++) begin
        shift_checks++;
        if (chain_out(chain_index, period) !== scan_driven[period - length][chain_index]) begin
          shift_errors++;
          fail($sformatf("shift edge %0d: scan_out[%0d] %b, expected scan_in[%0d] of %0d edges before",
                         period, chain_index, chain_out(chain_index, period), chain_index, length));
        end
      end
      if (chain_out(chain_index, first - 1) !== chain_out(chain_index, first - 2) ||
          chain_out(chain_index, last + 1) !== chain_out(chain_index, last)) begin
        shift_errors++;
        fail($sformatf("scan_out[%0d] moved next to the burst of edges %0d to %0d", chain_index, first, last));
      end
    end

    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < STREAM_BITS; index++) begin
        chain = bit_chain[channel][index];
        place = bit_place[channel][index];
        if (chain < 0)
          continue;
        for (int period = first + place - 1; period <= last; period++) begin
          shift_checks++;
          if (stream_seen[period][channel][index] !== scan_driven[period - place][chain]) begin
            shift_errors++;
            fail($sformatf("shift edge %0d: out%0d bit %0d, expected place %0d of chain %0d",
                           period, channel, index, place, chain));
          end
        end
      end
      if (stream_seen[first - 1][channel] !== stream_seen[first - 2][channel] ||
          stream_seen[last + 1][channel] !== stream_seen[last][channel]) begin
        shift_errors++;
        fail($sformatf("out%0d moved next to the burst of edges %0d to %0d", channel, first, last));
      end
    end
  endfunction

  // Without chains every stream register keeps its function in shift, and
  // the east port shows what the west port took five edges before.
  function automatic void check_streams(int first, int last);
    stream_word_t wanted;
    for (int period = first + 4; period <= last; period++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        wanted = stream_driven[period - shift_delay(channel)][channel];
        shift_checks++;
        if (stream_seen[period][channel] !== wanted) begin
          shift_errors++;
          fail($sformatf("shift period %0d: out%0d %017h, expected %017h", period, channel,
                         stream_seen[period][channel], wanted));
        end
      end
    end
  endfunction

  // With chains, each capture pulse must give every east bit the content of
  // one chain place, the same place in every window. The second pulse's value
  // must then come out of the chain in the next burst.
  function automatic void check_pulse_places(int last, bit first_window);
    bit value;
    bit found;
    int word;
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        for (int index = 0; index < STREAM_BITS; index++) begin
          value = capture_seen[channel][pulse][index];
          found = 0;
          for (int chain = 0; chain < CHAINS; chain++) begin
            for (int place = 1; chain_length[chain] > 0 && place <= chain_length[chain] + 2; place++) begin
              word = place / 64;
              if (first_window)
                pulse_place[channel][pulse][index][chain][word][place % 64] = 1'b1;
              if (scan_driven[last - place][chain] != value)
                pulse_place[channel][pulse][index][chain][word][place % 64] = 1'b0;
              found = found || pulse_place[channel][pulse][index][chain][word][place % 64];
            end
          end
          if (!found && !place_missed[channel][pulse]) begin
            place_missed[channel][pulse] = 1;
            fail($sformatf("capture pulse %0d after shift edge %0d: out%0d bit %0d matches no chain place",
                           pulse + 1, last, channel, index));
          end
        end
      end
    end
  endfunction

  function automatic void check_unload(int first, stream_word_t captured [4], int last_shift);
    int   chain;
    int   place;
    int   length;
    logic seen;
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < STREAM_BITS; index++) begin
        chain = bit_chain[channel][index];
        if (chain < 0)
          continue;
        place  = bit_place[channel][index];
        length = chain_length[chain];
        seen   = chain_out(chain, first + length - place - 1);
        unload_checks++;
        if (seen !== captured[channel][index])
          fail($sformatf("capture after shift edge %0d: out%0d bit %0d %b, scan_out[%0d] unloads %b",
                         last_shift, channel, index, captured[channel][index], chain, seen));
      end
    end
  endfunction

  task automatic test_test_mode();
    stream_word_t wanted;
    stream_word_t captured [4];
    int           burst_first [$];
    int           burst_last  [$];
    int           burst;
    int           bursts_checked;
    int           last_shift;
    int           capture_checks;
    int           errors_before;
    int           rounds;
    int           longest;
    stream_row_t  row;
    bit           unload_due;
    bit           window;
    bit           pulses_seen;
    bit           places_started;
    int           reset_period;
    string        shift_detail;
    string        capture_detail;

    // Schedule: idle, a first burst long enough to find every chain, then
    // bursts of 8 to 14 shift periods with gaps of 12. With chains, each
    // later burst also runs through the longest chain.
    rounds = 10;
    repeat (4)
      scan_schedule.push_back(0);
    repeat (FIRST_BURST)
      scan_schedule.push_back(1);
    repeat (GAP)
      scan_schedule.push_back(0);
    burst_first.push_back(5);
    burst_last.push_back(4 + FIRST_BURST - 1);

    // Other ports are not judged in test mode
    u_memory.ready_percent = 0;
    u_memory.checking      = 0;
    u_ring.checking        = 0;

    @(negedge core_clk);
    test_mode = 1;
    scan_en   = 0;
    for (int channel = 0; channel < channel_count; channel++) begin
      in_valid[channel]     = 0;
      in_seg_start[channel] = 0;
    end

    errors_before  = error_count;
    capture_checks = 0;
    bursts_checked = 0;
    last_shift     = -1;
    unload_due     = 0;
    places_started = 0;
    reset_period   = -1;
    for (int channel = 0; channel < 4; channel++)
      place_missed[channel] = '{0, 0};

    for (int period = 0; period < scan_schedule.size(); period++) begin
      @(posedge scan_ph0);
      #1;

      // Resets asserted for the second half, which test mode must override
      if (reset_period >= 0 && period == reset_period) begin
        core_rst_n = 0;
        ring_rst_n = 0;
      end

      scan_seen.push_back(scan_out);
      for (int channel = 0; channel < channel_count; channel++)
        row[channel] = stream_out(channel);
      stream_seen.push_back(row);

      // Chains found after the first burst, and the rest of the schedule
      if (period == burst_last[0] + 2) begin
        find_chains(burst_first[0], burst_last[0]);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
          if (chain_length[chain] > longest)
            longest = chain_length[chain];
        for (int round = 0; round < rounds; round++) begin
          burst = random_range(8, 14) + (chains_found ? longest + 2 : 0);
          burst_first.push_back(scan_schedule.size() + 1);
          burst_last.push_back(scan_schedule.size() + burst - 1);
          repeat (burst)
            scan_schedule.push_back(1);
          repeat (GAP)
            scan_schedule.push_back(0);
        end
        if (chains_found) begin
          burst_first.push_back(scan_schedule.size() + 1);
          burst_last.push_back(scan_schedule.size() + longest + 9);
          repeat (longest + 10)
            scan_schedule.push_back(1);
          repeat (4)
            scan_schedule.push_back(0);
        end else begin
          scan_schedule.push_back(1);
        end
        reset_period = scan_schedule.size() / 2;
      end

      // Shift, judged once a burst and the two periods after it are seen
      if (bursts_checked < burst_last.size() && period == burst_last[bursts_checked] + 2) begin
        if (chains_found) begin
          check_chains(burst_first[bursts_checked], burst_last[bursts_checked]);
          if (unload_due)
            check_unload(burst_first[bursts_checked], captured, last_shift);
        end else begin
          check_streams(burst_first[bursts_checked], burst_last[bursts_checked]);
        end
        bursts_checked++;
      end

      // Capture window ends one period before the next burst
      window = last_shift >= 0 && period + 1 < scan_schedule.size() && scan_schedule[period + 1] &&
               !scan_schedule[period];
      if (window) begin
        pulses_seen = 1;
        for (int channel = 0; channel < channel_count; channel++) begin
          capture_checks++;
          if (capture_seen[channel].size() != 2) begin
            pulses_seen = 0;
            fail($sformatf("capture after shift period %0d: out%0d changed %0d times, expected 2",
                           last_shift, channel, capture_seen[channel].size()));
          end else if (!chains_found) begin
            for (int pulse = 0; pulse < 2; pulse++) begin
              wanted = stream_driven[last_shift + 1 + pulse - shift_delay(channel)][channel];
              if (capture_seen[channel][pulse] !== wanted)
                fail($sformatf("capture pulse %0d after shift period %0d: out%0d %017h, expected %017h",
                               pulse + 1, last_shift, channel, capture_seen[channel][pulse], wanted));
            end
          end
        end
        if (chains_found && pulses_seen) begin
          check_pulse_places(last_shift, !places_started);
          places_started = 1;
          for (int channel = 0; channel < channel_count; channel++)
            captured[channel] = capture_seen[channel][1];
        end
        unload_due = chains_found && pulses_seen;
      end

      // Watch the capture window that follows the last shift edge
      if (period > 0 && scan_schedule[period - 1] && !scan_schedule[period]) begin
        last_shift = period - 1;
        for (int channel = 0; channel < channel_count; channel++) begin
          capture_seen[channel].delete();
          capture_last[channel] = stream_out(channel);
        end
        capture_watch = 1;
      end
      if (period + 1 < scan_schedule.size() && scan_schedule[period + 1])
        capture_watch = 0;

      // Next values, taken at the next phase 0 edge
      for (int channel = 0; channel < channel_count; channel++) begin
        in_data[channel]      = {$urandom, $urandom};
        in_valid[channel]     = 1'($urandom);
        in_seg_start[channel] = 1'($urandom);
        row[channel]          = {in_seg_start[channel], in_valid[channel], in_data[channel]};
      end
      stream_driven.push_back(row);
      scan_in = 12'($urandom);
      scan_driven.push_back(scan_in);
      scan_en = (period + 1 < scan_schedule.size()) ? scan_schedule[period + 1] : 1'b0;
    end

    if (chains_found) begin
      shift_detail   = $sformatf("%0d chain and port checks over %0d shift bursts", shift_checks, bursts_checked);
      capture_detail = $sformatf("%0d capture windows on four streams, %0d bits unloaded",
                                 capture_checks / 4, unload_checks);
    end else begin
      shift_detail   = $sformatf("%0d port checks over %0d shift bursts", shift_checks, bursts_checked);
      capture_detail = $sformatf("%0d capture windows on four streams", capture_checks / 4);
    end
    $display("CHECK %s %s %s", padded("shift edges on every phase", 32), shift_errors == 0 ? "PASS" : "FAIL",
             shift_detail);
    check_line("two capture pulses per root", errors_before + shift_errors, capture_detail);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  longint watchdog_ns = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("INFO test %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);

    bring_up();
    case (test_name)
      "workload":       test_workload();
      "edges":          test_edges();
      "record_ends":    test_record_ends();
      "overlap":        test_overlap();
      "refused":        test_refused();
      "abort_segment":  test_abort_segment();
      "arm_skew":       test_arm_skew();
      "core_reset":     test_core_reset();
      "ring_reset":     test_ring_reset();
      "backpressure":   test_backpressure();
      "end_words":      test_end_words();
      "test_mode":      test_test_mode();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(50);

    $display("CHECK %s %s %0d cycles, %0d beats, %0d mismatches", padded("passthrough latency", 32),
             passthrough_errors == 0 ? "PASS" : "FAIL", cycles_checked, beats_checked, passthrough_errors);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // Simulated time allowed per test, about twice a passing run
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = (name == "workload" || name == "record_ends") ? 6_000_000 : 3_000_000;
    #(watchdog_ns * 1.0ns);
    $display("ERROR watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

// ============================================================================
// command_guard_tb.sv
// Partition ignores arm and release during a search
// ============================================================================

`timescale 1ns / 1ps

module command_guard_tb;

  // The routed netlist is run without the RTL package, so its codes are
  // repeated here.
  localparam logic [1:0] OP_ARM     = 2'd0;
  localparam logic [1:0] OP_SEARCH  = 2'd1;
  localparam logic [1:0] OP_ABORT   = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic [2:0] STATE_ARMED     = 3'd1;
  localparam logic [2:0] STATE_READY     = 3'd3;
  localparam logic [2:0] STATE_SEARCHING = 3'd4;

  localparam int          RECORD_SEGMENTS = 40;
  localparam int          RECORD_BEATS    = RECORD_SEGMENTS * 64;
  localparam logic [23:0] BASE            = 24'h01_2340;
  localparam logic [7:0]  LOW             = 8'h40;
  localparam logic [7:0]  HIGH            = 8'hc0;
  localparam logic [3:0]  KINDS           = 4'hf;

  localparam int WATCHDOG_NS    = 4000000;
  localparam int MAX_HITS       = 1024;
  localparam int SLOTS          = 32;
  localparam int CLEAN_LIMIT    = 100000;
  localparam int EXTRA_LIMIT    = 1000;
  localparam int QUIET_CYCLES   = 8;
  localparam int HIT_BITS       = 74;
  localparam int MISMATCH_LINES = 4;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  logic clk = 1'b0;

  initial forever #3.906 clk = ~clk;

  initial begin
    #(WATCHDOG_NS);
    $error("command_guard_tb: time-out at %0t", $time);
    $finish;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n           = 1'b0;
  logic [63:0] in_data         = '0;
  logic        in_valid        = 1'b0;
  logic        in_seg_start    = 1'b0;
  logic        fetch_req_ready = 1'b0;
  logic        fetch_ret_valid = 1'b0;
  logic [5:0]  fetch_ret_tag   = '0;
  logic [63:0] fetch_ret_data  = '0;
  logic        hit_ready       = 1'b0;
  logic        cmd_valid       = 1'b0;
  logic [1:0]  cmd_op          = '0;

  wire [7:0]  scan_out;
  wire [63:0] out_data;
  wire        out_valid;
  wire        out_seg_start;
  wire        fetch_req_valid;
  wire [23:0] fetch_req_addr;
  wire [5:0]  fetch_req_tag;
  wire        hit_valid;
  wire [20:0] hit_index;
  wire [20:0] hit_arm_index;
  wire [1:0]  hit_kind;
  wire [7:0]  hit_value;
  wire [21:0] hit_watermark;
  wire [2:0]  stat_state;
  wire        stat_done;
  wire [18:0] stat_length;
  wire [11:0] stat_node_words;
  wire [13:0] stat_leaves;
  wire [24:0] stat_hits;
  wire [25:0] stat_walk_cycles;
  wire [25:0] stat_search_cycles;

  snare_channel dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_seg_start       (in_seg_start),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_seg_start      (out_seg_start),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_addr     (fetch_req_addr),
    .fetch_req_tag      (fetch_req_tag),
    .fetch_ret_valid    (fetch_ret_valid),
    .fetch_ret_tag      (fetch_ret_tag),
    .fetch_ret_data     (fetch_ret_data),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_index          (hit_index),
    .hit_arm_index      (hit_arm_index),
    .hit_kind           (hit_kind),
    .hit_value          (hit_value),
    .hit_watermark      (hit_watermark),
    .cfg_low            (LOW),
    .cfg_high           (HIGH),
    .cfg_kinds          (KINDS),
    .cfg_base           (BASE),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .stat_state         (stat_state),
    .stat_done          (stat_done),
    .stat_length        (stat_length),
    .stat_node_words    (stat_node_words),
    .stat_leaves        (stat_leaves),
    .stat_hits          (stat_hits),
    .stat_walk_cycles   (stat_walk_cycles),
    .stat_search_cycles (stat_search_cycles)
  );

  // ==========================================================================
  // Record
  // ==========================================================================

  // Only the L0 words 0, 2 and 4 hold events, so the walks skip words 1
  // and 3. Segment 5 ends low and segment 6 turns high at sample 10, which
  // gives a rising edge across the segment boundary.
  function automatic logic [7:0] sample_at(input int index);
    int segment;
    int offset;
    int shift;
    logic [7:0] value;

    segment = index / 512;
    offset  = index % 512;
    shift   = 4 * (segment / 8);
    value   = 8'(8'h78 + (index * 7) % 17);

    if ((segment / 8) % 2 == 0) begin
      case (segment % 8)
        1: begin
          if      (offset >= 40 + shift && offset < 60 + shift)  value = 8'h20;
          else if (offset >= 60 + shift && offset < 64 + shift)  value = 8'h90;
          else if (offset >= 64 + shift && offset < 100 + shift) value = 8'he0;
          else if (offset >= 100 + shift && offset < 103 + shift) value = 8'h70;
          else if (offset >= 103 + shift && offset < 130 + shift) value = 8'h10;
        end
        3: begin
          if      (offset >= 200 && offset < 210) value = 8'h30;
          else if (offset >= 210 && offset < 220) value = 8'h80;
          else if (offset >= 220 && offset < 225) value = 8'h28 + 8'(shift);
          else if (offset >= 240 && offset < 250) value = 8'hd0;
          else if (offset >= 250 && offset < 255) value = 8'ha0;
          else if (offset >= 255 && offset < 260) value = 8'hd8 + 8'(shift);
          else if (offset >= 266 && offset < 271) value = 8'h18;
        end
        5: begin
          if (offset >= 480) value = 8'h30;
        end
        6: begin
          if (offset >= 10 && offset < 15) value = 8'hf0;
        end
        default: ;
      endcase
    end

    return value;
  endfunction

  function automatic logic [63:0] beat_word(input int beat);
    logic [63:0] word;
    for (int sample = 0; sample < 8; sample++) begin
      word[8*sample +: 8] = sample_at(8 * beat + sample);
    end
    return word;
  endfunction

  // ==========================================================================
  // Per-cycle service
  // ==========================================================================

  // Every input is set on the falling edge and every output read there, so
  // the routed netlist runs without races. Cycle n ends with rising edge n,
  // which takes the inputs set in it. An output read in cycle n is what edge
  // n-1 left.
  int cycle        = 0;
  int search_cycle = 0;
  bit in_search    = 1'b0;
  int error_count  = 0;

  // Backpressure and memory latency follow the cycle within the search, so
  // every run sees the same pattern.
  function automatic bit fetch_ready_at(input int offset);
    return offset % 5 != 4;
  endfunction

  function automatic bit hit_ready_at(input int offset);
    return !(offset % 7 == 2 || offset % 7 == 3 || offset % 23 == 11);
  endfunction

  function automatic int latency_of(input int request);
    return 3 + (request * 5) % 6;
  endfunction

  // Outstanding reads
  bit          slot_busy  [SLOTS];
  logic [5:0]  slot_tag   [SLOTS];
  logic [63:0] slot_data  [SLOTS];
  int          slot_due   [SLOTS];
  int          slot_order [SLOTS];
  int          requests;
  int          outstanding;
  int          last_request_cycle;

  // Points found in the clean run
  int walk_target  = 0;
  int fetch_target = 0;
  int fetch_slot   = -1;

  // Hits of the run
  logic [HIT_BITS-1:0] hits [MAX_HITS];
  int                  hit_count;

  task automatic fail(input string message);
    error_count++;
    $error("%s", message);
  endtask

  task automatic clear_run();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    requests           = 0;
    outstanding        = 0;
    last_request_cycle = -1;
    hit_count          = 0;
  endtask

  task automatic tick();
    int          pick;
    int          slot;
    int          offset;
    logic [23:0] word;

    @(negedge clk);
    cycle++;
    offset = cycle - search_cycle;

    cmd_valid = 1'b0;
    cmd_op    = OP_ARM;

    // Read return
    pick = -1;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_busy[index] && slot_due[index] <= cycle &&
          (pick < 0 || slot_order[index] < slot_order[pick])) begin
        pick = index;
      end
    end
    if (pick >= 0) begin
      fetch_ret_valid = 1'b1;
      fetch_ret_tag   = slot_tag[pick];
      fetch_ret_data  = slot_data[pick];
      slot_busy[pick] = 1'b0;
      outstanding--;
    end else begin
      fetch_ret_valid = 1'b0;
      fetch_ret_tag   = '0;
      fetch_ret_data  = '0;
    end

    // Read request
    fetch_req_ready = !in_search || fetch_ready_at(offset);
    if ($isunknown(fetch_req_valid)) begin
      fail($sformatf("cycle %0d: fetch_req_valid is %b", cycle, fetch_req_valid));
    end else if (fetch_req_valid && fetch_req_ready) begin
      word = fetch_req_addr - BASE;
      for (int index = 0; index < SLOTS; index++) begin
        if (slot_busy[index] && slot_tag[index] === fetch_req_tag) begin
          fail($sformatf("cycle %0d: tag %02h requested again while outstanding", cycle, fetch_req_tag));
        end
      end
      if ($isunknown({fetch_req_addr, fetch_req_tag}) || int'(word) >= RECORD_BEATS) begin
        fail($sformatf("cycle %0d: read of address %06h outside the record (tag %02h)",
                       cycle, fetch_req_addr, fetch_req_tag));
      end
      slot = -1;
      for (int index = SLOTS - 1; index >= 0; index--) begin
        if (!slot_busy[index]) slot = index;
      end
      if (slot < 0) begin
        fail($sformatf("cycle %0d: more than %0d reads outstanding", cycle, SLOTS));
      end else begin
        slot_busy[slot]  = 1'b1;
        slot_tag[slot]   = fetch_req_tag;
        slot_data[slot]  = beat_word(int'(word) % RECORD_BEATS);
        slot_due[slot]   = cycle + latency_of(requests);
        slot_order[slot] = requests;
        if (requests == fetch_target - 1) fetch_slot = slot;
      end
      requests++;
      outstanding++;
      last_request_cycle = cycle;
    end

    // Hit sink
    hit_ready = !in_search || hit_ready_at(offset);
    if ($isunknown(hit_valid)) begin
      fail($sformatf("cycle %0d: hit_valid is %b", cycle, hit_valid));
    end else if (hit_valid && hit_ready) begin
      if ($isunknown({hit_index, hit_arm_index, hit_kind, hit_value, hit_watermark})) begin
        fail($sformatf("cycle %0d: hit %0d has unknown bits", cycle, hit_count));
      end
      if (hit_count < MAX_HITS) begin
        hits[hit_count] = {hit_index, hit_arm_index, hit_kind, hit_value, hit_watermark};
      end
      hit_count++;
    end

    // Beats stream on during a search, with a segment start now and then
    // that a guarded channel must ignore.
    if (in_search) begin
      in_valid     = 1'b1;
      in_seg_start = (offset % 40 == 7);
      in_data      = beat_word(offset % RECORD_BEATS);
    end else begin
      in_valid     = 1'b0;
      in_seg_start = 1'b0;
    end
  endtask

  task automatic command(input logic [1:0] op);
    cmd_valid = 1'b1;
    cmd_op    = op;
  endtask

  // ==========================================================================
  // Reset and record build
  // ==========================================================================

  // The walkers' slot frame runs from reset, so every run starts from a
  // reset and meets the search command at the same cycle after it.
  task automatic build_record();
    rst_n = 1'b0;
    clear_run();
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (8) tick();

    tick();
    command(OP_ARM);
    tick();
    if (stat_state !== STATE_ARMED) begin
      fail($sformatf("arm after reset: stat_state %0d, expected %0d", stat_state, STATE_ARMED));
    end

    for (int beat = 0; beat <= RECORD_BEATS; beat++) begin
      in_valid     = 1'b1;
      in_seg_start = (beat == 0 || beat == RECORD_BEATS);
      in_data      = beat_word(beat % RECORD_BEATS);
      tick();
    end

    repeat (16) tick();
    if (stat_state !== STATE_READY || stat_length !== 19'(RECORD_BEATS)) begin
      fail($sformatf("record build: stat_state %0d, stat_length %0d, expected %0d and %0d",
                     stat_state, stat_length, STATE_READY, RECORD_BEATS));
    end
  endtask

  // ==========================================================================
  // Search runs
  // ==========================================================================

  typedef enum int {
    POINT_NONE,
    POINT_START,
    POINT_WALK,
    POINT_FETCH,
    POINT_DONE,
    POINT_ABORT
  } point_t;

  // Run outcome
  bit          finished;
  int          done_offset;
  int          left_offset;
  logic [2:0]  left_state;
  logic [11:0] end_node_words;
  logic [13:0] end_leaves;
  logic [24:0] end_hits;
  logic [25:0] end_walk_cycles;
  logic [25:0] end_search_cycles;
  logic [2:0]  end_state;
  logic [2:0]  closed_state;
  logic [18:0] end_length;
  int          end_outstanding;
  int          first_command;
  int          second_command;
  int          injected;
  string       point_note;

  // Clean run
  logic [HIT_BITS-1:0] clean_hits [MAX_HITS];
  int                  clean_hit_count;
  int                  clean_done_offset;
  int                  clean_requests;
  logic [11:0]         clean_node_words;
  logic [13:0]         clean_leaves;
  logic [24:0]         clean_hits_stat;
  logic [25:0]         clean_walk_cycles;
  logic [25:0]         clean_search_cycles;
  logic [2:0]          clean_state;
  logic [18:0]         clean_length;

  // One search from a fresh record. The arm and release (release first when
  // swapped) are sent at the point, and closing is the command sent in the
  // first cycle that shows stat_done high.
  task automatic run_search(input point_t point, input bit swapped, input logic [1:0] closing,
                            input int limit);
    int         offset;
    bit         walk_seen;
    bit         fetch_seen;
    int         fetch_cycle;
    logic [1:0] first_op;
    logic [1:0] second_op;

    build_record();

    first_op    = swapped ? OP_RELEASE : OP_ARM;
    second_op   = swapped ? OP_ARM : OP_RELEASE;
    finished    = 1'b0;
    left_offset = -1;
    injected    = 0;
    walk_seen   = 1'b0;
    fetch_seen  = 1'b0;
    fetch_cycle = -1;
    first_command  = -1;
    second_command = -1;
    point_note     = "";

    tick();
    command(OP_SEARCH);
    search_cycle = cycle;
    in_search    = 1'b1;

    forever begin
      tick();
      offset = cycle - search_cycle;

      if ($isunknown({stat_state, stat_done})) begin
        fail($sformatf("cycle %0d of the search: stat_state %b, stat_done %b", offset, stat_state, stat_done));
        break;
      end

      if (stat_done) begin
        finished          = 1'b1;
        done_offset       = offset;
        end_node_words    = stat_node_words;
        end_leaves        = stat_leaves;
        end_hits          = stat_hits;
        end_walk_cycles   = stat_walk_cycles;
        end_search_cycles = stat_search_cycles;
        end_state         = stat_state;
        end_length        = stat_length;
        end_outstanding   = outstanding;
        in_search         = 1'b0;
        command(closing);
        break;
      end

      if (stat_state !== STATE_SEARCHING) begin
        left_offset = offset;
        left_state  = stat_state;
        in_search   = 1'b0;
        break;
      end

      if (offset > limit) begin
        in_search = 1'b0;
        break;
      end

      // Points
      if (point == POINT_WALK && !walk_seen && stat_node_words >= 12'(walk_target)) begin
        walk_seen     = 1'b1;
        first_command = offset;
        point_note    = $sformatf("%0d of %0d node words read", stat_node_words, clean_node_words);
      end
      if ((point == POINT_FETCH || point == POINT_ABORT) && fetch_cycle < 0 && requests >= fetch_target) begin
        fetch_cycle = last_request_cycle;
      end
      if ((point == POINT_FETCH || point == POINT_ABORT) && !fetch_seen && fetch_cycle >= 0 &&
          cycle == fetch_cycle + 1) begin
        fetch_seen    = 1'b1;
        first_command = offset;
        point_note    = $sformatf("read %0d of %0d outstanding", fetch_target, clean_requests);
      end
      if (point == POINT_START && offset == 1) begin
        first_command = offset;
        point_note    = "first cycle in SEARCHING";
      end
      if (point == POINT_DONE && offset == clean_done_offset - 2) begin
        first_command = offset;
        point_note    = $sformatf("stat_done high from cycle %0d", clean_done_offset);
      end

      if (point == POINT_FETCH && (offset == first_command || offset == first_command + 1) &&
          !(fetch_slot >= 0 && slot_busy[fetch_slot] && slot_order[fetch_slot] == fetch_target - 1)) begin
        fail($sformatf("point (c): read %0d not outstanding at cycle %0d of the search", fetch_target, offset));
      end

      if (point == POINT_ABORT && offset == first_command) begin
        command(OP_ABORT);
        injected++;
      end else if (point != POINT_NONE && point != POINT_ABORT && first_command >= 0) begin
        if (offset == first_command) begin
          command(first_op);
          injected++;
        end else if (offset == first_command + 1) begin
          command(second_op);
          second_command = offset;
          injected++;
        end
      end
    end

    // Closing command and a quiet channel
    tick();
    closed_state = stat_state;
    for (int quiet = 0; quiet < QUIET_CYCLES && finished; quiet++) begin
      tick();
      if (hit_valid !== 1'b0 || fetch_req_valid !== 1'b0) begin
        fail($sformatf("cycle %0d after stat_done: hit_valid %b, fetch_req_valid %b",
                       quiet + 2, hit_valid, fetch_req_valid));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Comparison with the clean run
  // ==========================================================================

  function automatic string hit_text(input logic [HIT_BITS-1:0] hit);
    return $sformatf("index %0d arm %0d kind %0d value %02h watermark %0d",
                     hit[73:53], hit[52:32], hit[31:30], hit[29:22], hit[21:0]);
  endfunction

  task automatic differs(input string name, input string what);
    fail($sformatf("%s: %s differs from the clean run", name, what));
  endtask

  task automatic compare_run(input string name, input logic [2:0] closing_state, output int differences);
    int shown;

    differences = 0;

    if (left_offset >= 0) begin
      differs(name, $sformatf("stat_state %0d at cycle %0d of the search (clean run: %0d until stat_done)",
                              left_state, left_offset, STATE_SEARCHING));
      differences++;
      return;
    end
    if (!finished) begin
      differs(name, $sformatf("stat_done low %0d cycles into the search (clean run: high at cycle %0d)",
                              cycle - search_cycle, clean_done_offset));
      differences++;
      return;
    end

    if (done_offset != clean_done_offset) begin
      differs(name, $sformatf("stat_done at cycle %0d (clean run: %0d)", done_offset, clean_done_offset));
      differences++;
    end

    if (hit_count != clean_hit_count) begin
      differs(name, $sformatf("hit count %0d (clean run: %0d)", hit_count, clean_hit_count));
      differences++;
    end
    shown = 0;
    for (int index = 0; index < hit_count && index < clean_hit_count && index < MAX_HITS; index++) begin
      if (hits[index] !== clean_hits[index]) begin
        differences++;
        if (shown < MISMATCH_LINES) begin
          differs(name, $sformatf("hit %0d (%s; clean run: %s)", index, hit_text(hits[index]),
                                  hit_text(clean_hits[index])));
          shown++;
        end
      end
    end

    if (end_node_words !== clean_node_words) begin
      differs(name, $sformatf("stat_node_words %0d (clean run: %0d)", end_node_words, clean_node_words));
      differences++;
    end
    if (end_leaves !== clean_leaves) begin
      differs(name, $sformatf("stat_leaves %0d (clean run: %0d)", end_leaves, clean_leaves));
      differences++;
    end
    if (end_hits !== clean_hits_stat) begin
      differs(name, $sformatf("stat_hits %0d (clean run: %0d)", end_hits, clean_hits_stat));
      differences++;
    end
    if (end_walk_cycles !== clean_walk_cycles) begin
      differs(name, $sformatf("stat_walk_cycles %0d (clean run: %0d)", end_walk_cycles, clean_walk_cycles));
      differences++;
    end
    if (end_search_cycles !== clean_search_cycles) begin
      differs(name, $sformatf("stat_search_cycles %0d (clean run: %0d)", end_search_cycles, clean_search_cycles));
      differences++;
    end
    if (end_length !== clean_length) begin
      differs(name, $sformatf("stat_length %0d (clean run: %0d)", end_length, clean_length));
      differences++;
    end

    if (end_state !== clean_state) begin
      differs(name, $sformatf("stat_state %0d at stat_done (clean run: %0d)", end_state, clean_state));
      differences++;
    end

    if (closed_state !== closing_state) begin
      fail($sformatf("%s: stat_state %0d after the command at stat_done, expected %0d",
                     name, closed_state, closing_state));
      differences++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic guard_run(input string name, input point_t point, input bit swapped);
    int    differences;
    string order;

    run_search(point, swapped, OP_RELEASE, clean_done_offset + EXTRA_LIMIT);
    compare_run(name, STATE_READY, differences);
    order = swapped ? "release, arm" : "arm, release";

    if (injected != 2 && differences == 0) begin
      fail($sformatf("%s: %0d of 2 commands sent before stat_done", name, injected));
      differences++;
    end

    if (differences == 0) begin
      $display("PASS  %s: %s at cycles %0d and %0d of the search (%s) ignored, %0d hits and statistics as in the clean run",
               name, order, first_command, second_command, point_note, hit_count);
    end else begin
      $display("FAIL  %s: %s from cycle %0d of the search (%s), checks that differ from the clean run: %0d",
               name, order, first_command, point_note, differences);
    end
  endtask

  initial begin
    int differences;
    int errors_before;
    bit prefix;

    // Clean run
    run_search(POINT_NONE, 1'b0, OP_RELEASE, CLEAN_LIMIT);
    if (!finished || left_offset >= 0) begin
      fail($sformatf("clean run: no stat_done within %0d cycles (stat_state %0d)", CLEAN_LIMIT, stat_state));
      $display("FAIL  clean run did not finish");
      $finish;
    end

    clean_hit_count     = hit_count;
    clean_done_offset   = done_offset;
    clean_requests      = requests;
    clean_node_words    = end_node_words;
    clean_leaves        = end_leaves;
    clean_hits_stat     = end_hits;
    clean_walk_cycles   = end_walk_cycles;
    clean_search_cycles = end_search_cycles;
    clean_state         = end_state;
    clean_length        = end_length;
    for (int index = 0; index < hit_count && index < MAX_HITS; index++) begin
      clean_hits[index] = hits[index];
    end

    // A clean run that reads too little leaves the points without meaning
    if (clean_hit_count < 8 || clean_hit_count > MAX_HITS || clean_node_words < 2 || clean_requests < 8 ||
        clean_hits_stat != 25'(clean_hit_count) || clean_state !== STATE_SEARCHING || clean_done_offset < 8) begin
      fail($sformatf("clean run too small or inconsistent: %0d hits (stat_hits %0d), %0d node words, %0d reads, stat_state %0d",
                     clean_hit_count, clean_hits_stat, clean_node_words, clean_requests, clean_state));
      $display("FAIL  clean run: too small or inconsistent");
    end else begin
      $display("PASS  clean run: stat_done at cycle %0d, %0d hits, %0d node words, %0d leaves, %0d reads, walk %0d and search %0d cycles",
               clean_done_offset, clean_hit_count, clean_node_words, clean_leaves, clean_requests,
               clean_walk_cycles, clean_search_cycles);
    end

    if (closed_state === STATE_READY) begin
      $display("PASS  release at stat_done taken: stat_state %0d", closed_state);
    end else begin
      fail($sformatf("release at stat_done: stat_state %0d, expected %0d", closed_state, STATE_READY));
      $display("FAIL  release at stat_done not taken");
    end

    walk_target  = (int'(clean_node_words) + 1) / 2;
    fetch_target = clean_requests / 2;

    // Repeat, closed by an arm
    run_search(POINT_NONE, 1'b0, OP_ARM, clean_done_offset + EXTRA_LIMIT);
    compare_run("clean repeat", STATE_ARMED, differences);
    if (differences == 0) begin
      $display("PASS  clean repeat: same hits and statistics, arm at stat_done taken, stat_state %0d", closed_state);
    end else begin
      $display("FAIL  clean repeat: checks that differ from the clean run: %0d", differences);
    end

    guard_run("guard (a) first cycle", POINT_START, 1'b0);
    guard_run("guard (a) first cycle", POINT_START, 1'b1);
    guard_run("guard (b) node reads", POINT_WALK, 1'b0);
    guard_run("guard (b) node reads", POINT_WALK, 1'b1);
    guard_run("guard (c) leaf fetch", POINT_FETCH, 1'b0);
    guard_run("guard (c) leaf fetch", POINT_FETCH, 1'b1);
    guard_run("guard (d) before stat_done", POINT_DONE, 1'b0);
    guard_run("guard (d) before stat_done", POINT_DONE, 1'b1);

    // Abort
    errors_before = error_count;
    run_search(POINT_ABORT, 1'b0, OP_RELEASE, clean_done_offset + EXTRA_LIMIT);
    if (left_offset >= 0 || !finished) begin
      fail($sformatf("abort at cycle %0d: stat_state %0d, stat_done %b", first_command, stat_state, stat_done));
    end else begin
      prefix = (hit_count <= clean_hit_count);
      for (int index = 0; index < hit_count && index < MAX_HITS && prefix; index++) begin
        prefix = (hits[index] === clean_hits[index]);
      end
      if (!prefix) begin
        fail($sformatf("abort: %0d hits delivered, not the first hits of the clean run", hit_count));
      end
      if (end_hits !== 25'(hit_count)) begin
        fail($sformatf("abort: stat_hits %0d, %0d hits delivered", end_hits, hit_count));
      end
      if (!(end_walk_cycles < end_search_cycles && end_search_cycles < clean_search_cycles)) begin
        fail($sformatf("abort: walk %0d and search %0d cycles (clean search %0d)",
                       end_walk_cycles, end_search_cycles, clean_search_cycles));
      end
      if (last_request_cycle > search_cycle + first_command + 1) begin
        fail($sformatf("abort: read transferred at cycle %0d of the search, abort at %0d",
                       last_request_cycle - search_cycle, first_command));
      end
      if (end_outstanding != 0) begin
        fail($sformatf("abort: stat_done with %0d reads outstanding", end_outstanding));
      end
      if (closed_state !== STATE_READY) begin
        fail($sformatf("abort: stat_state %0d after the release, expected %0d", closed_state, STATE_READY));
      end
    end
    if (error_count == errors_before) begin
      $display("PASS  abort at cycle %0d of the search: stat_done at cycle %0d, %0d of %0d hits, walk %0d and search %0d cycles",
               first_command, done_offset, hit_count, clean_hit_count, end_walk_cycles, end_search_cycles);
    end else begin
      $display("FAIL  abort at cycle %0d of the search", first_command);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule

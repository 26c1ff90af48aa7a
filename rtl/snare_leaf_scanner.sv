// ============================================================================
// snare_leaf_scanner.sv
// Leaf segment fetch and event scan
// ============================================================================

module snare_leaf_scanner
  import snare_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    abort,
  input  logic [7:0]              cfg_low,
  input  logic [7:0]              cfg_high,
  input  logic [3:0]              cfg_kinds,
  input  logic [ADDR_BITS-1:0]    cfg_base,
  input  logic [LENGTH_BITS-1:0]  length_beats,
  input  logic                    head_valid,
  input  logic [SEGMENT_BITS-1:0] head_segment,
  output logic                    head_pop,
  input  logic [MARK_BITS-1:0]    walker_mark,
  output logic                    req_valid,
  input  logic                    req_grant,
  output logic [ADDR_BITS-1:0]    req_addr,
  output logic [1:0]              req_slot,
  input  logic                    cancel_valid,
  input  logic [1:0]              cancel_slot,
  input  logic                    ret_valid,
  input  logic [1:0]              ret_slot,
  input  logic [63:0]             ret_data,
  output logic                    hit_valid,
  input  logic                    hit_take,
  output logic [INDEX_BITS-1:0]   hit_index,
  output logic [INDEX_BITS-1:0]   hit_arm_index,
  output logic [1:0]              hit_kind,
  output logic [7:0]              hit_value,
  output logic [MARK_BITS-1:0]    watermark,
  output logic                    idle
);

  localparam int BEAT_INDEX_BITS = INDEX_BITS - 3;

  // ==========================================================================
  // State
  // ==========================================================================

  logic                       halted;

  // Fetch pointer
  logic                       fetch_busy;
  logic [SEGMENT_BITS-1:0]    fetch_segment;
  logic                       fetch_parity;
  logic [7:0]                 fetch_word;
  logic [LENGTH_BITS-1:0]     fetch_beat;
  logic [ADDR_BITS-1:0]       fetch_addr;
  logic                       fetch_stopped;

  // Segment still in the pipeline after its last request
  logic                       drain_valid;
  logic [SEGMENT_BITS-1:0]    drain_segment;
  logic                       drain_parity;

  // Reorder buffer
  logic [3:0]                 slot_pending;
  logic [3:0]                 slot_full;
  logic [3:0][63:0]           slot_data;
  logic [3:0][6:0]            slot_word;
  logic [3:0]                 slot_parity;
  logic [1:0]                 issue_pointer;
  logic [1:0]                 scan_pointer;
  logic [1:0]                 release_pointer;

  // Classify stage
  logic                       class_valid;
  logic [1:0]                 class_slot;
  logic [7:0]                 class_low;
  logic [7:0]                 class_high;
  logic [BEAT_INDEX_BITS-1:0] class_beat;
  logic                       class_first;
  logic                       class_overhang;
  logic                       class_parity;

  // Event state carried between beats
  logic                       carry_armed;
  logic                       carry_arm_high;
  logic [INDEX_BITS-1:0]      carry_arm_index;
  logic                       carry_last_mid;
  logic                       carry_closed;

  // Event stage
  logic                       event_valid;
  logic [1:0]                 event_slot;
  logic [7:0]                 event_mask;
  logic [7:0]                 event_high;
  logic [7:0]                 event_nonmid;
  logic [BEAT_INDEX_BITS-1:0] event_beat;
  logic                       event_arm_high;
  logic [INDEX_BITS-1:0]      event_arm_index;

  // Hit queue of two entries
  logic [1:0]                 held_count;
  logic [INDEX_BITS-1:0]      held_index     [2];
  logic [INDEX_BITS-1:0]      held_arm_index [2];
  logic [1:0]                 held_kind      [2];
  logic [7:0]                 held_value     [2];

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic                    fetch_in_record;
  logic                    fetch_done;
  logic                    drain_clear;
  logic                    fetch_retire;
  logic                    fetch_load;
  logic                    issue;
  logic                    stop_request;
  logic [3:0]              slot_busy;
  logic [ADDR_BITS-1:0]    head_addr;

  assign slot_busy       = slot_pending | slot_full;
  assign fetch_in_record = fetch_beat < length_beats;
  assign fetch_done      = fetch_busy && (fetch_stopped || fetch_word[7] || !fetch_in_record);

  always_comb begin
    drain_clear = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_busy[slot] && slot_parity[slot] == drain_parity) begin
        drain_clear = 1'b0;
      end
    end
  end

  assign fetch_retire = fetch_done && (!drain_valid || drain_clear);
  assign fetch_load   = head_valid && (!fetch_busy || fetch_retire) && !halted && !abort;
  assign head_pop     = fetch_load;
  assign head_addr    = cfg_base + {{(ADDR_BITS - SEGMENT_BITS - 6){1'b0}}, head_segment, 6'd0};

  assign req_valid = fetch_busy && !fetch_done && !slot_busy[issue_pointer] && !halted && !abort;
  assign req_addr  = fetch_addr;
  assign req_slot  = issue_pointer;
  assign issue     = req_valid && req_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy    <= 1'b0;
      fetch_parity  <= 1'b0;
      fetch_word    <= 8'd0;
      fetch_stopped <= 1'b0;
      drain_valid   <= 1'b0;
      drain_parity  <= 1'b0;
    end else if (abort) begin
      fetch_busy    <= 1'b0;
      fetch_stopped <= 1'b0;
      drain_valid   <= 1'b0;
    end else begin
      if (fetch_retire) begin
        drain_valid  <= 1'b1;
        drain_parity <= fetch_parity;
      end else if (drain_clear) begin
        drain_valid <= 1'b0;
      end

      if (fetch_load) begin
        fetch_busy    <= 1'b1;
        fetch_parity  <= !fetch_parity;
        fetch_word    <= 8'd0;
        fetch_stopped <= 1'b0;
      end else begin
        if (fetch_retire) begin
          fetch_busy <= 1'b0;
        end
        if (issue) begin
          fetch_word <= fetch_word + 8'd1;
        end
        if (stop_request) begin
          fetch_stopped <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_retire) begin
      drain_segment <= fetch_segment;
    end

    if (fetch_load) begin
      fetch_segment <= head_segment;
      fetch_beat    <= {1'b0, head_segment, 6'd0};
      fetch_addr    <= head_addr;
    end else if (issue) begin
      fetch_beat <= fetch_beat + 1'b1;
      fetch_addr <= fetch_addr + 1'b1;
    end
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  logic class_load;
  logic event_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted          <= 1'b1;
      slot_pending    <= 4'd0;
      slot_full       <= 4'd0;
      issue_pointer   <= 2'd0;
      scan_pointer    <= 2'd0;
      release_pointer <= 2'd0;
    end else begin
      if (abort) begin
        halted <= 1'b1;
      end else if (start) begin
        halted <= 1'b0;
      end

      if (issue) begin
        slot_pending[issue_pointer] <= 1'b1;
        issue_pointer               <= issue_pointer + 2'd1;
      end
      if (ret_valid) begin
        slot_pending[ret_slot] <= 1'b0;
        if (!halted && !abort) begin
          slot_full[ret_slot] <= 1'b1;
        end
      end
      if (class_load) begin
        scan_pointer <= scan_pointer + 2'd1;
      end
      if (event_done) begin
        slot_full[release_pointer] <= 1'b0;
        release_pointer            <= release_pointer + 2'd1;
      end

      // A request still waiting in the channel's output register is withdrawn
      // at an abort, so its slot is freed here and no return is awaited.
      if (abort) begin
        slot_full       <= 4'd0;
        issue_pointer   <= 2'd0;
        scan_pointer    <= 2'd0;
        release_pointer <= 2'd0;
        if (cancel_valid) begin
          slot_pending[cancel_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_word[issue_pointer]   <= fetch_word[6:0];
      slot_parity[issue_pointer] <= fetch_parity;
    end
    if (ret_valid) begin
      slot_data[ret_slot] <= ret_data;
    end
  end

  // ==========================================================================
  // Classify
  // ==========================================================================

  logic                       class_to_event;
  logic                       event_free;
  logic [63:0]                scan_data;
  logic [6:0]                 scan_word;
  logic [SEGMENT_BITS-1:0]    scan_segment;
  logic [7:0]                 scan_low;
  logic [7:0]                 scan_high;

  assign scan_data      = slot_data[scan_pointer];
  assign scan_word      = slot_word[scan_pointer];
  assign class_to_event = class_valid && event_free;
  assign class_load     = slot_full[scan_pointer] && (!class_valid || class_to_event) && !halted && !abort;

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      scan_low[sample]  = scan_data[8*sample +: 8] <= cfg_low;
      scan_high[sample] = scan_data[8*sample +: 8] >= cfg_high;
    end
  end

  // Segment of the word from its fetch parity
  assign scan_segment = (drain_valid && slot_parity[scan_pointer] == drain_parity) ? drain_segment : fetch_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else if (abort) begin
      class_valid <= 1'b0;
    end else if (class_load) begin
      class_valid <= 1'b1;
    end else if (class_to_event) begin
      class_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (class_load) begin
      class_slot     <= scan_pointer;
      class_low      <= scan_low;
      class_high     <= scan_high;
      class_beat     <= {scan_segment + {{(SEGMENT_BITS - 1){1'b0}}, scan_word[6]}, scan_word[5:0]};
      class_first    <= scan_word == 7'd0;
      class_overhang <= scan_word[6];
      class_parity   <= slot_parity[scan_pointer];
    end
  end

  // ==========================================================================
  // Resolve events of one beat
  // ==========================================================================

  logic [8:0] armed;
  logic [8:0] arm_high;
  logic [8:0] after_mid;
  logic [8:0] seen;
  logic [7:0] class_nonmid;
  logic [7:0] found;
  logic [7:0] found_mask;
  logic       skip;
  logic       closing;
  logic [2:0] last_nonmid;

  assign class_nonmid = class_low | class_high;

  // Serial chain, one small step per sample
  assign armed[0]     = carry_armed && !class_first;
  assign arm_high[0]  = carry_arm_high;
  assign after_mid[0] = carry_last_mid;
  assign seen[0]      = 1'b0;

  for (genvar sample = 0; sample < 8; sample++) begin : g_resolve
    assign found[sample] = armed[sample] && (
        (cfg_kinds[KIND_RISE]     && class_high[sample] && !arm_high[sample]) ||
        (cfg_kinds[KIND_FALL]     && class_low[sample]  &&  arm_high[sample]) ||
        (cfg_kinds[KIND_POS_RUNT] && class_low[sample]  && !arm_high[sample] && after_mid[sample]) ||
        (cfg_kinds[KIND_NEG_RUNT] && class_high[sample] &&  arm_high[sample] && after_mid[sample]));
    assign armed[sample + 1]     = armed[sample] || class_nonmid[sample];
    assign arm_high[sample + 1]  = class_nonmid[sample] ? class_high[sample] : arm_high[sample];
    assign after_mid[sample + 1] = !class_nonmid[sample];
    assign seen[sample + 1]      = seen[sample] || class_nonmid[sample];
  end

  // Overhang reaches only the first low or high sample of the next segment
  assign skip    = class_overhang && (carry_closed || !carry_armed);
  assign closing = class_overhang && (skip || seen[8]);

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      found_mask[sample] = found[sample] && !skip && !(class_overhang && seen[sample]);
    end
  end

  always_comb begin
    last_nonmid = 3'd0;
    for (int sample = 0; sample < 8; sample++) begin
      if (class_nonmid[sample]) begin
        last_nonmid = 3'(sample);
      end
    end
  end

  assign stop_request = class_to_event && closing && fetch_busy && class_parity == fetch_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_armed    <= 1'b0;
      carry_arm_high <= 1'b0;
      carry_last_mid <= 1'b0;
      carry_closed   <= 1'b0;
    end else if (class_to_event) begin
      carry_armed    <= armed[8];
      carry_arm_high <= arm_high[8];
      carry_last_mid <= after_mid[8];
      carry_closed   <= !class_first && (carry_closed || closing);
    end
  end

  always_ff @(posedge clk) begin
    if (class_to_event && seen[8]) begin
      carry_arm_index <= {class_beat, last_nonmid};
    end
  end

  // ==========================================================================
  // Emit hits in index order
  // ==========================================================================

  logic [7:0]            lowest;
  logic [7:0]            remaining;
  logic                  held_space;
  logic                  emit;
  logic [8:0]            local_valid;
  logic [8:0]            local_high;
  logic [8:0][2:0]       local_position;
  logic                  select_local;
  logic                  select_high;
  logic [2:0]            select_position;
  logic [2:0]            select_sample;
  logic                  complete_high;
  logic                  emit_arm_high;
  logic [INDEX_BITS-1:0] emit_index;
  logic [INDEX_BITS-1:0] emit_arm_index;
  logic [1:0]            emit_kind;
  logic [7:0]            emit_value;
  logic [63:0]           emit_data;

  assign lowest     = event_mask & (~event_mask + 8'd1);
  assign remaining  = event_mask & ~lowest;
  assign held_space = held_count != 2'd2;
  assign emit       = event_valid && event_mask != 8'd0 && held_space;
  assign event_done = event_valid && (event_mask == 8'd0 || (emit && remaining == 8'd0));
  assign event_free = !event_valid || event_done;

  // Last low or high sample before each sample of the beat
  assign local_valid[0]    = 1'b0;
  assign local_high[0]     = 1'b0;
  assign local_position[0] = 3'd0;

  for (genvar sample = 0; sample < 8; sample++) begin : g_local
    assign local_valid[sample + 1]    = local_valid[sample] || event_nonmid[sample];
    assign local_high[sample + 1]     = event_nonmid[sample] ? event_high[sample] : local_high[sample];
    assign local_position[sample + 1] = event_nonmid[sample] ? 3'(sample) : local_position[sample];
  end

  always_comb begin
    select_local    = 1'b0;
    select_high     = 1'b0;
    select_position = 3'd0;
    select_sample   = 3'd0;
    complete_high   = 1'b0;
    for (int sample = 0; sample < 8; sample++) begin
      if (lowest[sample]) begin
        select_local    = local_valid[sample];
        select_high     = local_high[sample];
        select_position = local_position[sample];
        select_sample   = 3'(sample);
        complete_high   = event_high[sample];
      end
    end
  end

  assign emit_data      = slot_data[event_slot];
  assign emit_value     = emit_data[8*select_sample +: 8];
  assign emit_arm_high  = select_local ? select_high : event_arm_high;
  assign emit_index     = {event_beat, select_sample};
  assign emit_arm_index = select_local ? {event_beat, select_position} : event_arm_index;

  always_comb begin
    case ({emit_arm_high, complete_high})
      2'b01:   emit_kind = KIND_RISE;
      2'b10:   emit_kind = KIND_FALL;
      2'b00:   emit_kind = KIND_POS_RUNT;
      default: emit_kind = KIND_NEG_RUNT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (abort) begin
      event_valid <= 1'b0;
    end else if (event_free) begin
      event_valid <= class_to_event;
    end
  end

  always_ff @(posedge clk) begin
    if (class_to_event) begin
      event_slot      <= class_slot;
      event_mask      <= found_mask;
      event_high      <= class_high;
      event_nonmid    <= class_nonmid;
      event_beat      <= class_beat;
      event_arm_high  <= arm_high[0];
      event_arm_index <= carry_arm_index;
    end else if (emit) begin
      event_mask <= remaining;
    end
  end

  // ==========================================================================
  // Hit queue
  // ==========================================================================

  logic held_pop;

  assign held_pop      = hit_take && held_count != 2'd0;
  assign hit_valid     = held_count != 2'd0;
  assign hit_index     = held_index[0];
  assign hit_arm_index = held_arm_index[0];
  assign hit_kind      = held_kind[0];
  assign hit_value     = held_value[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else if (abort) begin
      held_count <= 2'd0;
    end else if (emit && !held_pop) begin
      held_count <= held_count + 2'd1;
    end else if (held_pop && !emit) begin
      held_count <= held_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_pop && held_count == 2'd2) begin
      held_index[0]     <= held_index[1];
      held_arm_index[0] <= held_arm_index[1];
      held_kind[0]      <= held_kind[1];
      held_value[0]     <= held_value[1];
    end else if (emit && (held_count == 2'd0 || (held_count == 2'd1 && held_pop))) begin
      held_index[0]     <= emit_index;
      held_arm_index[0] <= emit_arm_index;
      held_kind[0]      <= emit_kind;
      held_value[0]     <= emit_value;
    end
    if (emit && held_count == 2'd1 && !held_pop) begin
      held_index[1]     <= emit_index;
      held_arm_index[1] <= emit_arm_index;
      held_kind[1]      <= emit_kind;
      held_value[1]     <= emit_value;
    end
  end

  // ==========================================================================
  // Watermark and idle
  // ==========================================================================

  always_comb begin
    if (drain_valid) begin
      watermark = {1'b0, drain_segment, 9'd0};
    end else if (fetch_busy) begin
      watermark = {1'b0, fetch_segment, 9'd0};
    end else if (head_valid) begin
      watermark = {1'b0, head_segment, 9'd0};
    end else begin
      watermark = walker_mark;
    end
  end

  assign idle = !head_valid && !fetch_busy && !drain_valid && slot_pending == 4'd0 && slot_full == 4'd0 &&
                !class_valid && !event_valid && held_count == 2'd0;

endmodule

// ============================================================================
// snare_hit_merger.sv
// Four-channel hit merge and end-of-search words
// ============================================================================

module snare_hit_merger
  import snare_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Channel hit ports
  input  logic [3:0]                        channel_hit_valid,
  output logic [3:0]                        channel_hit_ready,
  input  logic [3:0][INDEX_BITS-1:0]        channel_hit_index,
  input  logic [3:0][INDEX_BITS-1:0]        channel_hit_arm_index,
  input  logic [3:0][1:0]                   channel_hit_kind,
  input  logic [3:0][7:0]                   channel_hit_value,
  input  logic [3:0][MARK_BITS-1:0]         channel_hit_watermark,

  // Channel statistics
  input  logic [3:0]                        stat_done,
  input  logic [3:0][11:0]                  stat_node_words,
  input  logic [3:0][13:0]                  stat_leaves,
  input  logic [3:0][24:0]                  stat_hits,
  input  logic [3:0][25:0]                  stat_walk_cycles,
  input  logic [3:0][25:0]                  stat_search_cycles,

  // Search in progress
  input  logic                              search_active,
  input  logic [3:0]                        search_enables,
  input  logic [7:0]                        search_number,
  input  logic                              search_aborted,
  output logic                              eos_sent,

  // Hit stream pins
  output logic                              hit_valid,
  input  logic                              hit_ready,
  output logic [63:0]                       hit_data
);

  // --------------------------------------------------------------------------
  // Merge keys
  // --------------------------------------------------------------------------

  logic [3:0]                 taking_part;
  logic [3:0]                 live;
  logic [3:0][MARK_BITS-1:0]  key;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      taking_part[channel] = search_active & search_enables[channel];
      live[channel]        = taking_part[channel] & channel_hit_valid[channel];
      if (!taking_part[channel]) begin
        key[channel] = '1;
      end else if (channel_hit_valid[channel]) begin
        key[channel] = {1'b0, channel_hit_index[channel]};
      end else begin
        key[channel] = channel_hit_watermark[channel];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lowest key, ties to the lower channel
  // --------------------------------------------------------------------------

  logic [3:0][3:0] not_above;
  logic [3:0]      winner;
  logic [1:0]      winner_channel;
  logic            emit;
  logic            merge_free;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        not_above[a][b] = (key[a] <= key[b]);
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      winner[channel] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < channel) begin
          winner[channel] = winner[channel] & ~not_above[other][channel];
        end else if (other > channel) begin
          winner[channel] = winner[channel] & not_above[channel][other];
        end
      end
    end
  end

  always_comb begin
    winner_channel = 2'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (winner[channel]) begin
        winner_channel = 2'(channel);
      end
    end
  end

  // A watermark that wins blocks every later channel until that channel
  // shows its hit or raises the watermark.
  assign emit              = |(winner & live) & merge_free;
  assign channel_hit_ready = emit ? (winner & live) : 4'b0000;

  // --------------------------------------------------------------------------
  // End-of-search sequence
  // --------------------------------------------------------------------------

  logic       eos_running;
  logic       eos_finished;
  logic [1:0] eos_channel;
  logic       eos_second;
  logic       eos_load;
  logic       all_done;
  logic [1:0] first_channel;
  logic [1:0] last_channel;
  logic [1:0] next_channel;
  logic       next_exists;

  assign all_done = search_active & (|search_enables) & (&(stat_done | ~search_enables)) & ~(|live);

  // The channels' done and watermarks come from the partitions across the
  // strip, so the sequence starts one cycle after they all agree.
  logic all_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_done_q <= 1'b0;
    end else begin
      all_done_q <= all_done;
    end
  end
  assign eos_load = eos_running & merge_free & ~emit;

  always_comb begin
    first_channel = 2'd0;
    last_channel  = 2'd0;
    next_channel  = 2'd0;
    next_exists   = 1'b0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (search_enables[channel]) begin
        first_channel = 2'(channel);
      end
      if (search_enables[channel] && channel > int'(eos_channel)) begin
        next_channel = 2'(channel);
        next_exists  = 1'b1;
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (search_enables[channel]) begin
        last_channel = 2'(channel);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eos_running  <= 1'b0;
      eos_finished <= 1'b0;
      eos_channel  <= 2'd0;
      eos_second   <= 1'b0;
    end else if (!search_active) begin
      eos_running  <= 1'b0;
      eos_finished <= 1'b0;
    end else if (!eos_running && !eos_finished && all_done_q) begin
      eos_running <= 1'b1;
      eos_channel <= first_channel;
      eos_second  <= 1'b0;
    end else if (eos_load) begin
      eos_second <= ~eos_second;
      if (eos_second) begin
        eos_channel <= next_channel;
        if (!next_exists) begin
          eos_running  <= 1'b0;
          eos_finished <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------

  logic [63:0] hit_word;
  logic [63:0] eos_word;

  assign hit_word = {WORD_HIT,
                     winner_channel,
                     search_number,
                     channel_hit_kind[winner_channel],
                     channel_hit_value[winner_channel],
                     channel_hit_arm_index[winner_channel],
                     channel_hit_index[winner_channel]};

  always_comb begin
    if (eos_second) begin
      eos_word = {WORD_EOS1,
                  eos_channel,
                  search_number,
                  stat_search_cycles[eos_channel],
                  stat_walk_cycles[eos_channel]};
    end else begin
      eos_word = {WORD_EOS0,
                  eos_channel,
                  search_number,
                  search_aborted,
                  stat_node_words[eos_channel],
                  stat_leaves[eos_channel],
                  stat_hits[eos_channel]};
    end
  end

  // --------------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------------

  logic        merge_valid;
  logic [63:0] merge_data;
  logic        push_ready;

  assign merge_free = ~merge_valid | push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (merge_free) begin
      merge_valid <= emit | eos_load;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_free) begin
      merge_data <= emit ? hit_word : eos_word;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer and end of search
  // --------------------------------------------------------------------------

  snare_hit_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (merge_valid),
    .push_ready (push_ready),
    .push_data  (merge_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data)
  );

  // The last word is the second word of the highest enabled channel, and it
  // can only be at the output once the whole sequence has been loaded.
  assign eos_sent = hit_valid & hit_ready & eos_finished
                  & (hit_data[63:62] == WORD_EOS1)
                  & (hit_data[61:60] == last_channel);

endmodule

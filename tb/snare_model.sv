// ============================================================================
// snare_model.sv
// Reference model of the summary tree and search
// ============================================================================

`timescale 1ns / 1ps

package snare_model;

  localparam int CHANNELS     = 4;
  localparam int RECORD_BEATS = 1 << 18;
  localparam int SEGMENTS     = 4096;
  localparam int SEGMENT_SIZE = 512;

  localparam bit [63:0] POISON_WORD = 64'hFF00_FF00_FF00_FF00;

  // Children per node word, held in a variable so that the walk loops stay
  // loops and are not unrolled by the compiler.
  int fanout = 8;

  typedef struct {
    bit [7:0]  low;
    bit [7:0]  high;
    bit [3:0]  kinds;
    bit [23:0] base;
  } channel_config_t;

  typedef struct {
    int node_words;
    int leaves;
    int hits;
  } counts_t;

  // ==========================================================================
  // Acquisition store
  // ==========================================================================

  // record_beats is the latched record length in beats. stored_beats counts
  // every beat written at region_base, which includes the beats streamed after
  // the record ended.
  bit [63:0] record_data  [CHANNELS][RECORD_BEATS];
  int        record_beats [CHANNELS];
  int        stored_beats [CHANNELS];
  bit [23:0] region_base  [CHANNELS];

  function automatic bit [7:0] sample(int channel, int index);
    bit [63:0] word;
    word = record_data[channel][index >> 3];
    return word[(index & 7) * 8 +: 8];
  endfunction

  function automatic void set_sample(int channel, int index, bit [7:0] value);
    record_data[channel][index >> 3][(index & 7) * 8 +: 8] = value;
  endfunction

  function automatic bit [63:0] memory_word(bit [23:0] address);
    bit [23:0] offset;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      offset = address - region_base[channel];
      if (int'(offset) < stored_beats[channel])
        return record_data[channel][offset];
    end
    return POISON_WORD;
  endfunction

  // ==========================================================================
  // Summary tree
  // ==========================================================================

  // Level 0 holds the leaf envelopes (512 samples), level 3 the root's
  // children (262,144 samples).
  byte unsigned level_min  [CHANNELS][4][SEGMENTS];
  byte unsigned level_max  [CHANNELS][4][SEGMENTS];
  bit           level_used [CHANNELS][4][SEGMENTS];

  function automatic int level_count(int level);
    return SEGMENTS >> (3 * level);
  endfunction

  function automatic void build_tree(int channel);
    int beats;
    bit [63:0] word;
    byte unsigned value;
    int child;

    beats = record_beats[channel];

    // Leaf envelopes
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      level_min[channel][0][segment]  = 255;
      level_max[channel][0][segment]  = 0;
      level_used[channel][0][segment] = 0;
      for (int beat = segment * 64; beat < segment * 64 + 64 && beat < beats; beat++) begin
        word = record_data[channel][beat];
        level_used[channel][0][segment] = 1;
        for (int lane = 0; lane < 8; lane++) begin
          value = word[lane * 8 +: 8];
          if (value < level_min[channel][0][segment])
            level_min[channel][0][segment] = value;
          if (value > level_max[channel][0][segment])
            level_max[channel][0][segment] = value;
        end
      end
    end

    // Coarser levels
    for (int level = 1; level < 4; level++) begin
      for (int index = 0; index < level_count(level); index++) begin
        level_min[channel][level][index]  = 255;
        level_max[channel][level][index]  = 0;
        level_used[channel][level][index] = 0;
        for (int lane = 0; lane < fanout; lane++) begin
          child = index * 8 + lane;
          if (level_used[channel][level - 1][child]) begin
            level_used[channel][level][index] = 1;
            if (level_min[channel][level - 1][child] < level_min[channel][level][index])
              level_min[channel][level][index] = level_min[channel][level - 1][child];
            if (level_max[channel][level - 1][child] > level_max[channel][level][index])
              level_max[channel][level][index] = level_max[channel][level - 1][child];
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Qualification
  // ==========================================================================

  // Flags are {below, above, hi, lo}. An empty child, or one past the last
  // index of its level, has all four clear.
  function automatic bit [3:0] flags(int channel, int level, int index, channel_config_t cfg);
    bit [3:0] result;
    byte unsigned minimum;
    byte unsigned maximum;
    if (index >= level_count(level))
      return 4'b0000;
    if (!level_used[channel][level][index])
      return 4'b0000;
    minimum   = level_min[channel][level][index];
    maximum   = level_max[channel][level][index];
    result[0] = minimum <= cfg.low;
    result[1] = maximum >= cfg.high;
    result[2] = maximum > cfg.low;
    result[3] = minimum < cfg.high;
    return result;
  endfunction

  function automatic bit qualifies(bit [3:0] child, bit [3:0] right, bit [3:0] kinds);
    bit rise;
    bit fall;
    bit positive;
    bit negative;
    rise     = kinds[0] && child[0] && (child[1] || right[1]);
    fall     = kinds[1] && child[1] && (child[0] || right[0]);
    positive = kinds[2] && child[0] && (child[2] || right[2]);
    negative = kinds[3] && child[1] && (child[3] || right[3]);
    return rise || fall || positive || negative;
  endfunction

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic bit [63:0] saturate(longint value, int bits);
    longint limit;
    limit = (longint'(1) << bits) - 1;
    return (value > limit) ? limit : value;
  endfunction

  function automatic bit [63:0] hit_word(int channel, bit [7:0] number, int kind, bit [7:0] value,
                                         int arm_index, int index);
    bit [63:0] word;
    word         = '0;
    word[63:62]  = 2'b00;
    word[61:60]  = channel[1:0];
    word[59:52]  = number;
    word[51:50]  = kind[1:0];
    word[49:42]  = value;
    word[41:21]  = arm_index[20:0];
    word[20:0]   = index[20:0];
    return word;
  endfunction

  function automatic bit [63:0] end_word0(int channel, bit [7:0] number, bit aborted, counts_t counts);
    bit [63:0] word;
    word         = '0;
    word[63:62]  = 2'b10;
    word[61:60]  = channel[1:0];
    word[59:52]  = number;
    word[51]     = aborted;
    word[50:39]  = saturate(counts.node_words, 12);
    word[38:25]  = saturate(counts.leaves, 14);
    word[24:0]   = saturate(counts.hits, 25);
    return word;
  endfunction

  // ==========================================================================
  // Leaf scan
  // ==========================================================================

  bit [63:0] channel_hits   [CHANNELS][$];
  counts_t   channel_counts [CHANNELS];
  int        segment_list   [CHANNELS][$];

  function automatic int sample_class(bit [7:0] value, channel_config_t cfg);
    if (value <= cfg.low)
      return 1;
    if (value >= cfg.high)
      return 2;
    return 0;
  endfunction

  function automatic void scan_segment(int channel, int segment, channel_config_t cfg, bit [7:0] number);
    int length;
    int first;
    int stop;
    int arm_index;
    int arm_class;
    int current;
    int kind;
    bit overhang;
    bit [7:0] value;

    length    = record_beats[channel] * 8;
    first     = segment * SEGMENT_SIZE;
    stop      = first + SEGMENT_SIZE;
    arm_index = -1;
    arm_class = 0;
    overhang  = 0;

    for (int index = first; index < length && index < first + 2 * SEGMENT_SIZE; index++) begin
      if (index == stop) begin
        if (arm_index < 0)
          break;
        overhang = 1;
      end

      value   = sample(channel, index);
      current = sample_class(value, cfg);
      if (current != 0) begin
        if (arm_index >= 0) begin
          kind = -1;
          if (arm_class == 1 && current == 2)
            kind = 0;
          else if (arm_class == 2 && current == 1)
            kind = 1;
          else if (arm_class == 1 && current == 1 && index - arm_index >= 2)
            kind = 2;
          else if (arm_class == 2 && current == 2 && index - arm_index >= 2)
            kind = 3;
          if (kind >= 0 && cfg.kinds[kind])
            channel_hits[channel].push_back(hit_word(channel, number, kind, value, arm_index, index));
        end
        if (overhang)
          break;
        arm_index = index;
        arm_class = current;
      end
    end
  endfunction

  // ==========================================================================
  // Tree walk
  // ==========================================================================

  function automatic void predict(int channel, channel_config_t cfg, bit [7:0] number);
    bit [3:0] child;
    bit [3:0] right3;
    bit [3:0] right2;
    bit [3:0] right1;
    bit [3:0] right0;
    int word2;
    int word1;
    int segment;

    channel_hits[channel].delete();
    segment_list[channel].delete();
    channel_counts[channel] = '{0, 0, 0};

    for (int j3 = 0; j3 < fanout; j3++) begin
      child  = flags(channel, 3, j3, cfg);
      right3 = (j3 < 7) ? flags(channel, 3, j3 + 1, cfg) : 4'b0000;
      if (!qualifies(child, right3, cfg.kinds))
        continue;

      // L2 word j3, children are L1 words
      for (int j2 = 0; j2 < fanout; j2++) begin
        word2  = j3 * 8 + j2;
        child  = flags(channel, 2, word2, cfg);
        right2 = (j2 < 7) ? flags(channel, 2, word2 + 1, cfg) : right3;
        if (!qualifies(child, right2, cfg.kinds))
          continue;
        channel_counts[channel].node_words++;

        // L1 word, children are L0 words
        for (int j1 = 0; j1 < fanout; j1++) begin
          word1  = word2 * 8 + j1;
          child  = flags(channel, 1, word1, cfg);
          right1 = (j1 < 7) ? flags(channel, 1, word1 + 1, cfg) : right2;
          if (!qualifies(child, right1, cfg.kinds))
            continue;
          channel_counts[channel].node_words++;

          // L0 word, children are leaf segments
          for (int j0 = 0; j0 < fanout; j0++) begin
            segment = word1 * 8 + j0;
            child   = flags(channel, 0, segment, cfg);
            right0  = (j0 < 7) ? flags(channel, 0, segment + 1, cfg) : right1;
            if (!qualifies(child, right0, cfg.kinds))
              continue;
            channel_counts[channel].leaves++;
            segment_list[channel].push_back(segment);
            scan_segment(channel, segment, cfg, number);
          end
        end
      end
    end

    channel_counts[channel].hits = channel_hits[channel].size();
  endfunction

  // ==========================================================================
  // Merge across channels
  // ==========================================================================

  bit [63:0] merged_hits [$];

  function automatic void merge(bit [3:0] enable);
    int position [CHANNELS];
    int best;
    int best_index;
    bit [63:0] word;

    merged_hits.delete();
    foreach (position[channel])
      position[channel] = 0;

    forever begin
      best       = -1;
      best_index = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!enable[channel] || position[channel] >= channel_hits[channel].size())
          continue;
        word = channel_hits[channel][position[channel]];
        if (best < 0 || int'(word[20:0]) < best_index) begin
          best       = channel;
          best_index = int'(word[20:0]);
        end
      end
      if (best < 0)
        break;
      merged_hits.push_back(channel_hits[best][position[best]]);
      position[best]++;
    end
  endfunction

endpackage

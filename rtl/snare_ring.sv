// ============================================================================
// snare_ring.sv
// Ring segment with registers, status and command issue
// ============================================================================

module snare_ring
  import snare_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // Handshake
  output logic             command_issue,
  input  logic             link_clear,
  input  logic             core_reset,
  input  logic             status_arrived,
  input  logic             command_executed,

  // Core status
  input  logic             status_refused,
  input  logic             status_aborted,
  input  logic             status_searching,
  input  logic [7:0]       status_number,
  input  logic [3:0][2:0]  status_states,

  // Command copy
  output logic             copy_arm,
  output logic [3:0]       copy_enable,
  output logic [3:0][7:0]  copy_low,
  output logic [3:0][7:0]  copy_high,
  output logic [3:0][3:0]  copy_kinds,
  output logic [3:0][23:0] copy_base
);

  localparam logic [3:0] SEGMENT = 4'd3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_ENABLE  = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_NUMBER  = 8'h03;

  localparam logic [1:0] HELD_NONE    = 2'd0;
  localparam logic [1:0] HELD_WAITING = 2'd1;
  localparam logic [1:0] HELD_FLIGHT  = 2'd2;

  // ==========================================================================
  // Frames
  // ==========================================================================

  logic [2:0] run;
  logic [7:0] in_data;
  logic [3:0] frame_segment;
  logic       frame_direction;
  logic [7:0] frame_address;

  // Run length of valid bytes up to the input register, saturating at 4
  // The count starts from zero after reset, so a command byte sampled at the
  // first edge out of reset opens a frame.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run <= 3'd0;
    end else if (!ring_in_valid) begin
      run <= 3'd0;
    end else if (run != 3'd4) begin
      run <= run + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    if (run == 3'd1) begin
      frame_segment   <= in_data[7:4];
      frame_direction <= in_data[0];
    end
    if (run == 3'd2) begin
      frame_address <= in_data;
    end
  end

  // A frame is complete when its third byte is followed by a gap
  logic frame_end;
  logic frame_write;
  logic frame_read;

  assign frame_end   = (run == 3'd3) && !ring_in_valid && (frame_segment == SEGMENT);
  assign frame_write = frame_end && frame_direction;
  assign frame_read  = frame_end && !frame_direction;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0]       enable;
  logic [3:0][7:0]  low;
  logic [3:0][7:0]  high;
  logic [3:0][3:0]  kinds;
  logic [3:0][23:0] base;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable <= 4'hF;
    end else if (frame_write && frame_address == ADDR_ENABLE) begin
      enable <= in_data[3:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    localparam logic [7:0] ADDR_LOW   = 8'h10 + 8'(8 * k);
    localparam logic [7:0] ADDR_HIGH  = 8'h11 + 8'(8 * k);
    localparam logic [7:0] ADDR_KINDS = 8'h12 + 8'(8 * k);
    localparam logic [7:0] ADDR_BASE0 = 8'h13 + 8'(8 * k);
    localparam logic [7:0] ADDR_BASE1 = 8'h14 + 8'(8 * k);
    localparam logic [7:0] ADDR_BASE2 = 8'h15 + 8'(8 * k);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        low[k]   <= 8'h00;
        high[k]  <= 8'hFF;
        kinds[k] <= 4'hF;
        base[k]  <= 24'h000000;
      end else if (frame_write) begin
        if (frame_address == ADDR_LOW) begin
          low[k] <= in_data;
        end
        if (frame_address == ADDR_HIGH) begin
          high[k] <= in_data;
        end
        if (frame_address == ADDR_KINDS) begin
          kinds[k] <= in_data[3:0];
        end
        if (frame_address == ADDR_BASE0) begin
          base[k][7:0] <= in_data;
        end
        if (frame_address == ADDR_BASE1) begin
          base[k][15:8] <= in_data;
        end
        if (frame_address == ADDR_BASE2) begin
          base[k][23:16] <= in_data;
        end
      end
    end
  end

  // ==========================================================================
  // Command issue
  // ==========================================================================

  logic [1:0] held;
  logic       control_write;
  logic       command_written;
  logic       command_taken;
  logic       command_done;
  logic       copy_pending;

  assign control_write   = frame_write && (frame_address == ADDR_CONTROL);
  assign command_written = control_write && (in_data[0] || in_data[1]);
  assign command_taken   = command_written && (held == HELD_NONE);
  assign command_issue   = (held == HELD_WAITING) && link_clear && !copy_pending;
  assign command_done    = (held == HELD_FLIGHT) && status_arrived && command_executed;

  // A core reset drops a waiting or issued command. A command written in the
  // cycle the reset is seen waits for the link instead.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held <= HELD_NONE;
    end else if (command_taken) begin
      held <= HELD_WAITING;
    end else if (core_reset || command_done) begin
      held <= HELD_NONE;
    end else if (command_issue) begin
      held <= HELD_FLIGHT;
    end
  end

  // Copy of the configuration
  // The copy is loaded one edge after the CONTROL write, from a flop, because
  // in capture the ring runs on core_clk and the frame decode cannot also
  // drive 181 enables within one core period. No frame can write a register
  // in that edge, so the copy equals the configuration at the write. It has
  // no reset, so that a ring reset leaves a command in flight intact while
  // the core may still be sampling it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= command_taken;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_taken) begin
      copy_arm <= in_data[0];
    end
    if (copy_pending) begin
      copy_enable <= enable;
      copy_low    <= low;
      copy_high   <= high;
      copy_kinds  <= kinds;
      copy_base   <= base;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic            dropped;
  logic            overrun;
  logic            fresh;
  logic            refused;
  logic            aborted;
  logic            searching;
  logic [7:0]      number;
  logic [3:0][2:0] states;
  logic            busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (core_reset && held != HELD_NONE) begin
        dropped <= 1'b1;
      end else if (frame_write && frame_address == ADDR_STATUS && in_data[4]) begin
        dropped <= 1'b0;
      end
      if (command_written && held != HELD_NONE) begin
        overrun <= 1'b1;
      end else if (frame_write && frame_address == ADDR_STATUS && in_data[5]) begin
        overrun <= 1'b0;
      end
    end
  end

  // Core-side bits
  // A core reset returns the core to these reset values, so they are cleared
  // when the reset is seen rather than left stale until the next status.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fresh     <= 1'b0;
      refused   <= 1'b0;
      aborted   <= 1'b0;
      searching <= 1'b0;
      number    <= 8'h00;
      states    <= '0;
    end else if (core_reset) begin
      fresh     <= 1'b0;
      refused   <= 1'b0;
      aborted   <= 1'b0;
      searching <= 1'b0;
      number    <= 8'h00;
      states    <= '0;
    end else if (status_arrived) begin
      fresh     <= 1'b1;
      refused   <= status_refused;
      aborted   <= status_aborted;
      searching <= status_searching;
      number    <= status_number;
      states    <= status_states;
    end
  end

  assign busy = (held != HELD_NONE) || !link_clear || !fresh;

  // ==========================================================================
  // Read data and pass-through
  // ==========================================================================

  logic [7:0] read_value;
  logic [7:0] channel_value;
  logic [1:0] read_channel;
  logic       channel_space;

  // Channel registers at 0x10 + 8k, k from address bits 5:3
  assign read_channel  = {!frame_address[4], frame_address[3]};
  assign channel_space = (frame_address[7:6] == 2'b00) && (frame_address[5] != frame_address[4]);

  always_comb begin
    case (frame_address[2:0])
      3'd0:    channel_value = low[read_channel];
      3'd1:    channel_value = high[read_channel];
      3'd2:    channel_value = {4'h0, kinds[read_channel]};
      3'd3:    channel_value = base[read_channel][7:0];
      3'd4:    channel_value = base[read_channel][15:8];
      3'd5:    channel_value = base[read_channel][23:16];
      default: channel_value = 8'h00;
    endcase
  end

  always_comb begin
    case (frame_address)
      ADDR_ENABLE: read_value = {4'h0, enable};
      ADDR_STATUS: read_value = {2'b00, overrun, dropped, searching, aborted, refused, busy};
      ADDR_NUMBER: read_value = number;
      8'h04:       read_value = {5'b00000, states[0]};
      8'h05:       read_value = {5'b00000, states[1]};
      8'h06:       read_value = {5'b00000, states[2]};
      8'h07:       read_value = {5'b00000, states[3]};
      default:     read_value = channel_space ? channel_value : 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (run != 3'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule

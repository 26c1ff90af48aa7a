// ============================================================================
// snare_control.sv
// Core-side command execution and search state
// ============================================================================

module snare_control
  import snare_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Command from the ring
  input  logic             command_arrived,
  input  logic             copy_arm,
  input  logic [3:0]       copy_enable,
  input  logic [3:0][7:0]  copy_low,
  input  logic [3:0][7:0]  copy_high,
  input  logic [3:0][3:0]  copy_kinds,
  input  logic [3:0][23:0] copy_base,

  // Channels
  output logic [3:0]       chan_cmd_valid,
  output logic [3:0][1:0]  chan_cmd_op,
  output logic [3:0][7:0]  cfg_low,
  output logic [3:0][7:0]  cfg_high,
  output logic [3:0][3:0]  cfg_kinds,
  output logic [3:0][23:0] cfg_base,
  input  logic [3:0][2:0]  chan_state,

  // Search
  output logic             search_active,
  output logic [3:0]       search_enables,
  output logic [7:0]       search_number,
  output logic             search_aborted,
  input  logic             eos_sent,

  // Handshake
  output logic             command_hold,
  output logic             status_load,
  output logic             status_refused
);

  // Channel states must show a channel command within this many cycles.
  // Commands wait and status is held back for that time after each one.
  localparam int         SETTLE_CYCLES = 8;
  localparam logic [3:0] SETTLE_START  = 4'(SETTLE_CYCLES);

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       arm;
  logic       search;
  logic       ending;
  logic       aborting;
  logic [3:0] waiting_enables;
  logic [3:0] candidate;
  logic       accept;
  logic       refuse;
  logic       abort;
  logic       arm_now;
  logic       arm_later;
  logic [3:0] final_arm;

  assign arm    = command_arrived && copy_arm;
  assign search = command_arrived && !copy_arm;
  assign ending = eos_sent && search_active;

  // Search acceptance per channel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = !copy_enable[k] || ((chan_state[k] == STATE_READY) && (copy_low[k] < copy_high[k]));
    end
  end

  // A search arriving with the end of the previous one is refused, because
  // the channels still show SEARCHING.
  assign accept = search && !search_active && (copy_enable != 4'h0) && (&candidate);
  assign refuse = search && !accept;

  // An arm in the cycle of eos_sent joins the end of the search directly
  assign arm_now   = arm && !search_active;
  assign arm_later = arm && search_active && !ending;
  assign abort     = arm_later && !aborting;

  always_comb begin
    if (arm && ending) begin
      final_arm = copy_enable;
    end else if (aborting) begin
      final_arm = waiting_enables;
    end else begin
      final_arm = 4'h0;
    end
  end

  // ==========================================================================
  // Channel commands
  // ==========================================================================

  logic [3:0]      command_valid;
  logic [3:0][1:0] command_op;
  logic [3:0]      late_valid;
  logic [3:0][1:0] late_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 4'h0;
    end else if (ending) begin
      command_valid <= search_enables | final_arm;
    end else if (abort) begin
      command_valid <= search_enables;
    end else if (arm_now || accept) begin
      command_valid <= copy_enable;
    end else begin
      command_valid <= 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ending) begin
        command_op[k] <= final_arm[k] ? OP_ARM : OP_RELEASE;
      end else if (abort) begin
        command_op[k] <= OP_ABORT;
      end else if (accept) begin
        command_op[k] <= OP_SEARCH;
      end else begin
        command_op[k] <= OP_ARM;
      end
    end
  end

  // A channel whose relay register stands before the partition sees each
  // beat one cycle later, so its commands pass one more register. Every
  // command then meets the same beat on every channel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 4'h0;
    end else begin
      late_valid <= command_valid & RELAY_BEFORE;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (RELAY_BEFORE[k]) begin
        late_op[k] <= command_op[k];
      end else begin
        late_op[k] <= OP_ARM;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chan_cmd_valid[k] = RELAY_BEFORE[k] ? late_valid[k] : command_valid[k];
      chan_cmd_op[k]    = RELAY_BEFORE[k] ? late_op[k]    : command_op[k];
    end
  end

  // ==========================================================================
  // Search state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active   <= 1'b0;
      search_enables  <= 4'h0;
      search_number   <= 8'h00;
      search_aborted  <= 1'b0;
      status_refused  <= 1'b0;
      aborting        <= 1'b0;
      waiting_enables <= 4'h0;
    end else begin
      if (accept) begin
        search_active  <= 1'b1;
        search_enables <= copy_enable;
        search_number  <= search_number + 8'd1;
        search_aborted <= 1'b0;
      end else if (ending) begin
        search_active <= 1'b0;
      end

      if (abort) begin
        search_aborted <= 1'b1;
      end

      if (accept) begin
        status_refused <= 1'b0;
      end else if (refuse) begin
        status_refused <= 1'b1;
      end

      if (ending) begin
        aborting <= 1'b0;
      end else if (arm_later) begin
        aborting        <= 1'b1;
        waiting_enables <= copy_enable;
      end
    end
  end

  // Search configuration, loaded only when a search is accepted
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_low   <= copy_low;
      cfg_high  <= copy_high;
      cfg_kinds <= copy_kinds;
      cfg_base  <= copy_base;
    end
  end

  // ==========================================================================
  // Settling
  // ==========================================================================

  logic [3:0] settle;
  logic       channel_command;

  assign channel_command = ending || abort || arm_now || accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (channel_command || command_arrived) begin
      settle <= SETTLE_START;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign command_hold = (settle != 4'd0);
  assign status_load  = (settle == 4'd0) && !command_arrived && !ending;

endmodule

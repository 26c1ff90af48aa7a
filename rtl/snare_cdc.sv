// ============================================================================
// snare_cdc.sv
// Command and status crossings between ring and core
// ============================================================================

module snare_cdc
  import snare_pkg::*;
#(
  parameter int STATUS_BITS = 23
) (
  // Ring side
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_command_issue,
  output logic                   ring_link_clear,
  output logic                   ring_core_reset,
  output logic                   ring_status_arrived,
  output logic                   ring_command_executed,
  output logic [STATUS_BITS-1:0] ring_status,

  // Core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   core_command_arrived,
  input  logic                   core_command_hold,
  input  logic                   core_status_load,
  input  logic [STATUS_BITS-1:0] core_status
);

  // Handshake state of both ends
  logic                   ring_request;
  logic                   ring_clearing;
  logic                   ring_answer;
  logic                   ring_core_request;
  logic                   ring_core_answer;
  logic                   command_toggle;
  logic                   status_synced;
  logic [1:0]             status_delay;
  logic                   status_expected;

  logic                   core_request;
  logic                   core_clearing;
  logic                   core_answer;
  logic                   core_ring_request;
  logic                   core_ring_answer;
  logic                   command_synced;
  logic [1:0]             command_delay;
  logic                   command_expected;
  logic                   status_toggle;
  logic                   status_acked;
  logic [STATUS_BITS:0]   status_snapshot;
  logic                   core_link_clear;
  logic                   status_send;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // Core reset and handshake levels seen from the ring
  snare_sync #(.WIDTH(1)) u_ring_core_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_request),
    .q     (ring_core_request)
  );

  snare_sync #(.WIDTH(1)) u_ring_core_answer (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_answer),
    .q     (ring_core_answer)
  );

  snare_sync #(.WIDTH(1)) u_ring_status (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_toggle),
    .q     (status_synced)
  );

  // Clear request after a ring reset
  // The request is held until the core answers, so a short ring reset is
  // never missed by the slower synchronizer on the other side.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_request  <= 1'b1;
      ring_clearing <= 1'b1;
    end else begin
      if (ring_request && ring_core_answer) begin
        ring_request <= 1'b0;
      end
      if (!ring_request && !ring_core_answer) begin
        ring_clearing <= 1'b0;
      end
    end
  end

  // Answer to a core clear request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_answer <= 1'b0;
    end else begin
      ring_answer <= ring_core_request;
    end
  end

  assign ring_link_clear = !ring_clearing && !ring_core_request && !ring_answer;
  assign ring_core_reset = ring_core_request && !ring_answer;

  // Command toggle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_toggle <= 1'b0;
    end else if (ring_command_issue) begin
      command_toggle <= !command_toggle;
    end
  end

  // Status receive
  // The toggle runs two stages behind the clear request, so a toggle change
  // caused by a core reset always arrives while the link is blocked. The
  // expected value follows the toggle every cycle and is the acknowledge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_delay    <= 2'b00;
      status_expected <= 1'b0;
    end else begin
      status_delay    <= {status_delay[0], status_synced};
      status_expected <= status_delay[1];
    end
  end

  assign ring_status_arrived   = ring_link_clear && (status_delay[1] != status_expected);
  assign ring_command_executed = (status_snapshot[STATUS_BITS] == command_toggle);
  assign ring_status           = status_snapshot[STATUS_BITS-1:0];

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Ring reset and handshake levels seen from the core
  snare_sync #(.WIDTH(1)) u_core_ring_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_request),
    .q     (core_ring_request)
  );

  snare_sync #(.WIDTH(1)) u_core_ring_answer (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_answer),
    .q     (core_ring_answer)
  );

  snare_sync #(.WIDTH(1)) u_core_command (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (command_toggle),
    .q     (command_synced)
  );

  snare_sync #(.WIDTH(1)) u_core_status_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_expected),
    .q     (status_acked)
  );

  // Clear request after a core reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request  <= 1'b1;
      core_clearing <= 1'b1;
    end else begin
      if (core_request && core_ring_answer) begin
        core_request <= 1'b0;
      end
      if (!core_request && !core_ring_answer) begin
        core_clearing <= 1'b0;
      end
    end
  end

  // Answer to a ring clear request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_answer <= 1'b0;
    end else begin
      core_answer <= core_ring_request;
    end
  end

  assign core_link_clear = !core_clearing && !core_ring_request && !core_answer;

  // Command receive
  // The expected value follows the toggle except while a command is held
  // back by the control, so a toggle change during a clear is absorbed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_delay    <= 2'b00;
      command_expected <= 1'b0;
    end else begin
      command_delay <= {command_delay[0], command_synced};
      if (!core_link_clear || !core_command_hold) begin
        command_expected <= command_delay[1];
      end
    end
  end

  assign core_command_arrived = core_link_clear && !core_command_hold && (command_delay[1] != command_expected);

  // Status send
  // The snapshot is held until the ring acknowledges it. Its top bit is the
  // toggle of the last command received, which tells the ring it was executed.
  assign status_send = core_link_clear && core_status_load && (status_toggle == status_acked);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_send) begin
      status_snapshot <= {command_expected, core_status};
    end
  end

endmodule

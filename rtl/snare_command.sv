// ============================================================================
// snare_command.sv
// Register ring, crossings and command execution
// ============================================================================

module snare_command
  import snare_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  // Ring
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // Channels
  output logic [3:0]       chan_cmd_valid,
  output logic [3:0][1:0]  chan_cmd_op,
  output logic [3:0][7:0]  cfg_low,
  output logic [3:0][7:0]  cfg_high,
  output logic [3:0][3:0]  cfg_kinds,
  output logic [3:0][23:0] cfg_base,
  input  logic [3:0][2:0]  chan_state,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       chan_done,
  /* verilator lint_on UNUSEDSIGNAL */

  // Hit merger
  output logic             search_active,
  output logic [3:0]       search_enables,
  output logic [7:0]       search_number,
  output logic             search_aborted,
  input  logic             eos_sent
);

  localparam int STATUS_BITS = 23;

  logic                   command_issue;
  logic                   link_clear;
  logic                   core_reset;
  logic                   status_arrived;
  logic                   command_executed;
  logic [STATUS_BITS-1:0] ring_status;
  logic                   command_arrived;
  logic                   command_hold;
  logic                   status_load;
  logic                   status_refused;
  logic [STATUS_BITS-1:0] core_status;

  logic                   copy_arm;
  logic [3:0]             copy_enable;
  logic [3:0][7:0]        copy_low;
  logic [3:0][7:0]        copy_high;
  logic [3:0][3:0]        copy_kinds;
  logic [3:0][23:0]       copy_base;

  // Ring domain
  snare_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .command_issue    (command_issue),
    .link_clear       (link_clear),
    .core_reset       (core_reset),
    .status_arrived   (status_arrived),
    .command_executed (command_executed),
    .status_refused   (ring_status[22]),
    .status_aborted   (ring_status[21]),
    .status_searching (ring_status[20]),
    .status_number    (ring_status[19:12]),
    .status_states    (ring_status[11:0]),
    .copy_arm         (copy_arm),
    .copy_enable      (copy_enable),
    .copy_low         (copy_low),
    .copy_high        (copy_high),
    .copy_kinds       (copy_kinds),
    .copy_base        (copy_base)
  );

  // Crossings
  // The copy is read by the core without synchronizers. It is held from
  // before the command toggle changes until the core reports the command
  // executed, and the toggle takes four core cycles to arrive.
  snare_cdc #(
    .STATUS_BITS (STATUS_BITS)
  ) u_cdc (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_command_issue    (command_issue),
    .ring_link_clear       (link_clear),
    .ring_core_reset       (core_reset),
    .ring_status_arrived   (status_arrived),
    .ring_command_executed (command_executed),
    .ring_status           (ring_status),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_command_arrived  (command_arrived),
    .core_command_hold     (command_hold),
    .core_status_load      (status_load),
    .core_status           (core_status)
  );

  assign core_status = {status_refused, search_aborted, search_active, search_number, chan_state};

  // Core domain
  snare_control u_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .command_arrived (command_arrived),
    .copy_arm        (copy_arm),
    .copy_enable     (copy_enable),
    .copy_low        (copy_low),
    .copy_high       (copy_high),
    .copy_kinds      (copy_kinds),
    .copy_base       (copy_base),
    .chan_cmd_valid  (chan_cmd_valid),
    .chan_cmd_op     (chan_cmd_op),
    .cfg_low         (cfg_low),
    .cfg_high        (cfg_high),
    .cfg_kinds       (cfg_kinds),
    .cfg_base        (cfg_base),
    .chan_state      (chan_state),
    .search_active   (search_active),
    .search_enables  (search_enables),
    .search_number   (search_number),
    .search_aborted  (search_aborted),
    .eos_sent        (eos_sent),
    .command_hold    (command_hold),
    .status_load     (status_load),
    .status_refused  (status_refused)
  );

endmodule

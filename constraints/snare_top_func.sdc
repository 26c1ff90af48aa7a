# ============================================================================
# snare_top_func.sdc
# Functional mode clocks, crossings and test controls
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is static and low in this mode, so every clock mux passes
# core_clk (ring_clk to the ring), the clock gates follow their functional
# enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# test_mode low holds the divider, its synchronizer and the scan-enable
# flops in reset, so scan_clk reaches nothing that can change.
set_case_analysis 0 [get_ports scan_clk]
# The same reset holds the phase gates' enable low, and their clock, the
# divider, stands still, so the gates have no check to make.
set_case_analysis 0 [get_pins u_test_ctrl.g_phase_gate*.u_gate.u_cell/GATE]
# The divider stands in state 00, so phase 0 and the forwarded scan_ph0 are
# low. The timer does not carry a held reset through a flop, so the
# divider's phase-0 output is held here.
set_case_analysis 0 [get_pins u_test_ctrl.divider?0?*/Q]

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# The port budgets follow in snare_top_ports.sdc, which is read after this
# file. The ring ports keep 40% of the ring period. The scan ports carry
# nothing here and keep 40% of the period each way, as every port does:
# the tester drives scan_in within 40% of it and takes scan_out 60% after
# its launching edge. The partition chains' ends reach scan_out from the
# far corner of the die.
set stream_clock   core_clk
set ring_clock     ring_clk
set ring_in_delay  16.0
set ring_out_delay 16.0
set scan_head      core_clk
set scan_tail      core_clk
set scan_in_delay  3.125
set scan_out_delay 3.125

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

# Commands and status cross by a toggle handshake through two-flop
# synchronizers, with the configuration and status words held until the
# toggle is seen. Every path between the domains is bounded by one core
# period, so the held words settle before the synchronized toggle selects
# them. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

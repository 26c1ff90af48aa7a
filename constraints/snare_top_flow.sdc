# ============================================================================
# snare_top_flow.sdc
# Merged functional and shift constraints for layout
# ============================================================================

# The layout is repaired against one set of constraints. test_mode and
# scan_en are left free, so every flop sees both its functional clock and
# its shift phase, and the flow repairs setup and hold of the functional
# and shift modes together. Sign-off times each mode alone.

# ----------------------------------------------------------------------------
# Functional clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# Phase k rises on scan_clk edge 1+2k, as in the shift mode. Each phase is
# created on its gate's output, ahead of the OR gates and clock muxes.
# Once the tree is built, the divider's bits become clocks of their own
# and each phase a combinational copy of its bit, as at sign-off, so the
# gates' enables are timed. The port scan_ph0 then carries the forwarded
# phase 0. The tree builder stops at a generated clock on a register's
# output, so before the tree each phase comes straight from scan_clk.
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$clock_tree_built} {
    foreach bit {0 1} {
        set edges [list [expr {1 + 2 * $bit}] [expr {5 + 2 * $bit}] [expr {9 + 2 * $bit}]]
        create_generated_clock -name shift_div$bit -source [get_ports scan_clk] -edges $edges \
            [get_pins u_test_ctrl.divider?$bit?*/Q]
        set_clock_uncertainty -setup 0.23 [get_clocks shift_div$bit]
        set_clock_uncertainty -hold  0.05 [get_clocks shift_div$bit]
    }
}
foreach k {0 1 2 3} {
    set gate_output [get_pins u_test_ctrl.g_phase_gate?$k?.u_gate.u_cell/GCLK]
    if {$clock_tree_built} {
        set bit [expr {$k % 2}]
        set polarity [expr {$k < 2 ? {} : {-invert}}]
        create_generated_clock -name shift_ph$k -master_clock shift_div$bit -combinational {*}$polarity \
            -source [get_pins u_test_ctrl.divider?$bit?*/Q] $gate_output
    } else {
        set edges [list [expr {1 + 2 * $k}] [expr {5 + 2 * $k}] [expr {9 + 2 * $k}]]
        create_generated_clock -name shift_ph$k -source [get_ports scan_clk] -edges $edges $gate_output
    }
    set_clock_uncertainty -setup 0.23 [get_clocks shift_ph$k]
    set_clock_uncertainty -hold  0.05 [get_clocks shift_ph$k]
}
if {$clock_tree_built} {
    create_generated_clock -name shift_ph0_out -source [get_ports scan_clk] -edges {1 5 9} \
        [get_ports scan_ph0]
    set_clock_uncertainty -setup 0.23 [get_clocks shift_ph0_out]
    set_clock_uncertainty -hold  0.05 [get_clocks shift_ph0_out]
}

# The capture pulses take core_clk through the capture gate and the OR
# gates, a second way to the same flops. It is held low here, so that the
# functional clock is timed along its own way only, and capture is left to
# sign-off.
set_case_analysis 0 [get_pins u_test_ctrl.u_capture_gate.u_cell/GCLK]

# A clock mux passes either its functional clock or its phase, never both.
set_clock_groups -physically_exclusive \
    -group [get_clocks {core_clk ring_clk}] \
    -group [get_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3}]

# In shift every flop loads its scan input, so the functional ways between
# phases carry nothing that is captured. Their setup is left out, through
# the functional outputs of partitions 1 to 3 to the other phases and from
# phase 0 into their functional inputs, because a 5 ns phase step cannot
# hold a partition's clock-to-output and input setup. Their hold stays, so
# that the flow repairs it. The clock, reset, test and scan pins keep both
# checks, as do the scan ways between phases.
set functional_pins {in_* out_* fetch_* hit_* cfg_* cmd_* stat_*}
foreach k {1 2 3} {
    set other_phases {}
    foreach j {0 1 2 3} {
        if {$j != $k} {
            lappend other_phases shift_ph$j
        }
    }
    set partition_pins [lmap pattern $functional_pins {string cat u_channel$k/ $pattern}]
    set functional_outputs [get_pins -filter "direction == output" $partition_pins]
    # fetch_ret_tag[2] is read by nothing in the partition, so it is no
    # endpoint and is left out.
    set functional_inputs {}
    foreach pin [get_pins -filter "direction == input" $partition_pins] {
        if {[get_full_name $pin] ne "u_channel$k/fetch_ret_tag\[2\]"} {
            lappend functional_inputs $pin
        }
    }
    set_false_path -setup -through $functional_outputs -to [get_clocks $other_phases]
    set_false_path -setup -from [get_clocks shift_ph0] -to $functional_inputs
}

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# The port budgets follow in snare_top_ports.sdc. Every port keeps its
# functional budget. For the scan ports that is the tighter one: 40% of
# the core period either way, against 8 and 12 ns of the phase in shift.
set stream_clock   core_clk
set ring_clock     ring_clk
set ring_in_delay  16.0
set ring_out_delay 16.0
set scan_head      core_clk
set scan_tail      core_clk
set scan_in_delay  3.125
set scan_out_delay 3.125

# scan_en is applied within 8 ns of the rise of phase 0 and taken only on
# the falling scan_clk edge of divider state 00, 17.5 ns after that rise,
# so the path has four scan_clk periods to settle. The hold check stays on
# the falling edge before the launch.
set_multicycle_path -setup -end 4 -from [get_ports scan_en]
set_multicycle_path -hold  -end 3 -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Ring and core cross by the toggle handshake of the functional mode, and
# the flops' scan enable reaches the capture controller through its
# synchronizer, both bounded by one core period without a hold check.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# ring_clk reaches the ring only while test_mode is low, and test_mode low
# holds the scan-enable flops on scan_clk in reset, so nothing launched on
# scan_clk is ever captured on ring_clk.
set_false_path -from [get_clocks scan_clk] -to [get_clocks ring_clk]

# test_mode is static in every mode. It is timed from core_clk, which
# covers its ways to the partitions, and it reaches the divider's two-flop
# synchronizer and the asynchronous clears on scan_clk with a bound of one
# scan_clk period. It keeps no hold check, since it never changes while a
# clock runs.
set_input_delay -clock core_clk 0.0 [get_ports test_mode]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports test_mode] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports test_mode]

# Into the partitions' scan_en, test_mode joins the flops' scan enable,
# which drives the same pins and the partitions' scan-enable trees behind
# them, and takes that signal's bound of four core periods (31.25 ns,
# below). No mode times this way at sign-off, where test_mode is held by
# case analysis; the partitions' own flows leave their scan-enable trees
# untimed in the functional mode, and their views give scan_en a setup of
# 5.7 to 7.2 ns, which one core period from test_mode cannot hold.
set_max_delay -ignore_clock_latency 31.25 -from [get_ports test_mode] -through [get_pins u_channel*/scan_en]

# The clock muxes' select is test_mode, which carries no clock and must
# not reach the clock roots as data, where it would be read as the roots'
# latency.
set_disable_timing -from S -to X [get_cells u_test_ctrl.*mux.u_mux]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flip-flops' scan enable keeps the exceptions of the shift and capture
# modes, so that its tree to the SE pins is not buffered for the 2.5 ns
# from a falling scan_clk edge to the next phase edge, nor for the one
# core period of the crossing above. The phase gates open one shift period
# after it rises (assertion enable_leads_shift of the test-control unit
# testbench), and the first capture pulse comes at least four core cycles
# after it falls (assertion capture_after_enable). The synchronizer keeps
# its one core period by name.
set scan_enable_flops [get_cells u_test_ctrl.shift_on*]
set shift_phases      [get_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_multicycle_path -setup 2 -end -from $scan_enable_flops -to $shift_phases
set_multicycle_path -hold  1 -end -from $scan_enable_flops -to $shift_phases
set_max_delay -ignore_clock_latency 31.25  -from $scan_enable_flops -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.8125 -from $scan_enable_flops -to [get_pins u_test_ctrl.u_enable_sync.first*/D]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The hit buffer's SRAM data outputs allow 64 fF. Sign-off's max RC corner
# reads about 12% more than the layout's own extraction, and one output
# reached 68 fF there, so the layout holds them to 50 fF.
set_max_capacitance 0.050 [get_pins -hierarchical */A_DOUT*]

# ============================================================================
# snare_top_shift.sdc
# Shift mode clocks, phases and test controls
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# Divider and shift phases
# The Johnson divider on scan_clk raises bit 0 on scan_clk edge 1 and bit 1
# on edge 3, each a 20 ns clock. Phases 0 and 1 are those bits through
# their gates, and phases 2 and 3 their complements, so phase k rises on
# edge 1+2k and the four phases stand 5 ns apart. Once the tree is built,
# each bit is a clock of its own, so that the gates' enables are timed
# against it, and each phase is created on its gate's output as a
# combinational copy of its bit. The tree builder stops at a generated
# clock on a register's output, so before the tree each phase comes
# straight from scan_clk.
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

# Forwarded phase 0
# scan_ph0 carries phase 0 from the divider to the tester, which times
# every scan port against it. The clock on the port is created once the
# tree is built, so that the tree builder never meets a generated clock
# behind the divider register.
if {$clock_tree_built} {
    create_generated_clock -name shift_ph0_out -source [get_ports scan_clk] -edges {1 5 9} \
        [get_ports scan_ph0]
    set_clock_uncertainty -setup 0.23 [get_clocks shift_ph0_out]
    set_clock_uncertainty -hold  0.05 [get_clocks shift_ph0_out]
}

# On-chip clock controller
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# core_clk times only the controller's own counter and synchronizer here.
# The capture gate stays closed while the flip-flops' scan enable is high,
# so its output is held low and the clock roots carry only their phases.
set_case_analysis 0 [get_pins u_test_ctrl.u_capture_gate.u_cell/GCLK]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is high in shift, so every clock mux passes its test clock, the
# clock gates are forced on and the resets are held inactive.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free. The tester holds it high for the whole shift, and
# the flops that sample it, the flip-flops' scan enable behind them and the
# phase gates' enable are timed with the exceptions below.

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# The port budgets follow in snare_top_ports.sdc, which is read after this
# file. The top's registers, the ring among them, shift on phase 0. The
# tester sees only scan_ph0, so every scan port is timed at the pins
# against it once the tree is built. scan_in and scan_en are applied
# within 8 ns of its rise. The top chains' scan_out is taken at its next
# rise and must be valid 8 ns after its launching edge. The partition
# chains leave on phase 3, 15 ns after phase 0, and are taken at the fall
# of scan_ph0, 40% of the period after they must be valid.
set stream_clock        shift_ph0
set ring_clock          shift_ph0
set ring_in_delay       8.0
set ring_out_delay      8.0
set scan_head           shift_ph0
set scan_tail           shift_ph3
set scan_in_delay       8.0
set scan_out_delay      12.0
set scan_tail_out_delay 8.0
if {$clock_tree_built} {
    set scan_pin_clock shift_ph0_out
}

# scan_en is taken only on the falling scan_clk edge of divider state 00,
# 17.5 ns after the rise of scan_ph0, so it has four scan_clk periods to
# settle, and its hold is checked on the falling edge before the launch.
# The test-control unit testbench asserts that the flops that sample it
# change only on that edge.
set_multicycle_path -setup -end 4 -from [get_ports scan_en]
set_multicycle_path -hold  -end 3 -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Functional ways between phases
# ----------------------------------------------------------------------------

# Every flop loads its scan input in shift, so nothing that crosses from one
# phase to another through the partitions' functional pins is captured,
# and a 5 ns phase step cannot hold a partition's clock-to-output and input
# setup. Setup is left out through the functional outputs of partitions 1
# to 3 to the other phases, and from phase 0 into their functional inputs.
# Hold stays. The clock, reset, test and scan pins keep both checks, as do
# the scan ways between the phases through the lockup latches.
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
# Scan enable
# ----------------------------------------------------------------------------

# The flip-flops' scan enable leaves shift_on and shift_on_delayed on a
# falling scan_clk edge and reaches the SE pin of every top flop and the
# partitions' scan_en pins through a tree of about 10 ns. The phase gates
# open only on the next sample, one shift period after it rises, so setup
# is checked against the phase edge one period later than the timer's
# default. Hold stays on its usual edge, because the scan enable falls
# only after the gates have closed. The test-control unit testbench proves
# the period with its assertion enable_leads_shift, and the fall with its
# check that every shift edge sees the scan enable high.
set scan_enable_flops [get_cells u_test_ctrl.shift_on*]
set shift_phases      [get_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_multicycle_path -setup 2 -end -from $scan_enable_flops -to $shift_phases
set_multicycle_path -hold  1 -end -from $scan_enable_flops -to $shift_phases

# ----------------------------------------------------------------------------
# Shift and core crossing
# ----------------------------------------------------------------------------

# The flip-flops' scan enable, launched on scan_clk, reaches the capture
# controller only through its two-flop synchronizer on core_clk. The bound
# of one core period keeps the path short. Hold does not apply between the
# asynchronous clocks.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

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

# Shift phases
# The Johnson divider on scan_clk raises phase k on scan_clk edge 1+2k, so
# the four 20 ns phases stand 5 ns apart. Each phase clock is created on
# the output of its phase gate, because a generated clock on the divider's
# own register output stops the clock tree builder, and the gate passes
# only its clock pin to that output.
foreach k {0 1 2 3} {
    set edges [list [expr {1 + 2 * $k}] [expr {5 + 2 * $k}] [expr {9 + 2 * $k}]]
    create_generated_clock -name shift_ph$k -source [get_ports scan_clk] -edges $edges \
        [get_pins u_test_ctrl.g_phase_gate?$k?.u_gate.u_cell/GCLK]
    set_clock_uncertainty -setup 0.23 [get_clocks shift_ph$k]
    set_clock_uncertainty -hold  0.05 [get_clocks shift_ph$k]
}

# Forwarded phase 0
# scan_ph0 carries phase 0 straight from the divider to the tester. The
# clock on the port is created once the tree is built, so that the tree
# builder never meets a generated clock behind the divider register.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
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
# scan_en is high for the whole shift, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# The register that opens the phase gates holds that high too. The gates'
# clock is the divider, on which no clock is created, so their enable is
# held here rather than timed.
set_case_analysis 1 [get_pins u_test_ctrl.g_phase_gate*.u_gate.u_cell/GATE]

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# The port budgets follow in snare_top_ports.sdc, which is read after this
# file. The top's registers, the ring among them, shift on phase 0, and the
# tester times every scan port against it (scan_ph0). scan_in is applied
# within 40% of the phase period, and scan_out must be valid 40% of the
# period after its launching edge, which leaves the tester 60%.
set stream_clock   shift_ph0
set ring_clock     shift_ph0
set ring_in_delay  8.0
set ring_out_delay 8.0
set scan_head      shift_ph0
set scan_tail      shift_ph3
set scan_in_delay  8.0
set scan_out_delay 12.0

# ----------------------------------------------------------------------------
# Functional ways between phases
# ----------------------------------------------------------------------------

# Every flop loads its scan input in shift, so nothing that crosses from one
# partition's phase to another's through the partitions' functional pins
# is captured, and a 5 ns phase step cannot hold a partition's clock-to-
# output and input setup. Setup is left out on these ways. Hold stays, and
# the scan ways between the phases, through the lockup latches and the
# scan pins, keep both checks.
set functional_pins [get_pins {u_channel*/in_* u_channel*/out_* u_channel*/fetch_* u_channel*/hit_*
                               u_channel*/cfg_* u_channel*/cmd_* u_channel*/stat_*}]
foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
        if {$from == $to} continue
        set_false_path -setup -from [get_clocks shift_ph$from] -to [get_clocks shift_ph$to] \
            -through $functional_pins
    }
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

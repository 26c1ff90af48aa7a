# ============================================================================
# snare_top_capture.sdc
# Capture mode clock and test controls
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The on-chip clock controller passes two core_clk pulses to every clock
# root, so capture is timed at the functional period.
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# scan_clk keeps running through capture, so that every phase gate closes.
# It clocks only the divider and the scan-enable flops here, because no
# phase clock is created in this mode.
create_clock -name scan_clk -period 5.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# The divider keeps running too, and scan_ph0 forwards its phase 0 to the
# tester as in shift, created once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name scan_ph0_out -source [get_ports scan_clk] -edges {1 5 9} \
        [get_ports scan_ph0]
    set_clock_uncertainty -setup 0.23 [get_clocks scan_ph0_out]
    set_clock_uncertainty -hold  0.05 [get_clocks scan_ph0_out]
}

# The phase gates close within one shift period of the fall of scan_en and
# stay closed until the next shift, well before the first capture pulse, so
# their outputs are held low and the roots see only the capture pulses.
set_case_analysis 0 [get_pins u_test_ctrl.g_phase_gate*.u_gate.u_cell/GCLK]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is high in capture, so every clock mux passes its test clock, the
# clock gates are forced on and the resets are held inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low in capture, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds ring_in_valid low in test mode, so no frame ends during
# capture. The frame decode behind it is built for ring_clk and cannot
# settle within one core period, and registering it would move the
# register writes a ring cycle past the edge after the data byte.
set_case_analysis 0 [get_ports ring_in_valid]
# The register that opens the phase gates loads scan_en, which is low
# through capture, so it holds the gates closed. The timer carries no
# constant through a register, so the gates' enable is held here. Its fall
# at the end of a shift, which closes the gates, is timed in shift mode.
set_case_analysis 0 [get_pins u_test_ctrl.g_phase_gate*.u_gate.u_cell/GATE]

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------

# The port budgets follow in snare_top_ports.sdc, which is read after this
# file. The ring runs on the capture pulses too. Ring and scan ports keep
# 40% of the core period each way.
set stream_clock   core_clk
set ring_clock     core_clk
set ring_in_delay  3.125
set ring_out_delay 3.125
set scan_head      core_clk
set scan_tail      core_clk
set scan_in_delay  3.125
set scan_out_delay 3.125

# ----------------------------------------------------------------------------
# Shift and core crossing
# ----------------------------------------------------------------------------

# The flip-flops' scan enable, launched on scan_clk, reaches the capture
# controller only through its two-flop synchronizer on core_clk. The bound
# of one core period keeps the path short. Hold does not apply between the
# asynchronous clocks.
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# The same scan enable reaches the SE pin of every top flop and the
# partitions' scan_en pins through a tree of about 10 ns. The first capture
# pulse comes at least four core cycles after it falls, so those paths are
# bounded by 31.25 ns instead. The test-control unit testbench proves the
# distance with its assertion capture_after_enable. The synchronizer keeps
# its one core period by name, which outranks the bound by clock.
set scan_enable_flops [get_cells u_test_ctrl.shift_on*]
set_max_delay -ignore_clock_latency 31.25  -from $scan_enable_flops -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.8125 -from $scan_enable_flops -to [get_pins u_test_ctrl.u_enable_sync.first*/D]

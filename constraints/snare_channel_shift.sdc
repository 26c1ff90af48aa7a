# ============================================================================
# snare_channel_shift.sdc
# Shift mode clock and test controls
# ============================================================================

# Clock
# In shift the partition clock is its own shift phase, 20 ns with the four
# phases 5 ns apart at the top.
create_clock -name shift_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks shift_clk]
set_clock_uncertainty -hold  0.05 [get_clocks shift_clk]

# Test controls
# test_mode is high in shift, which forces the clock gates open and holds
# the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

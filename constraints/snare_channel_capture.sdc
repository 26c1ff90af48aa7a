# ============================================================================
# snare_channel_capture.sdc
# Capture mode clock and test controls
# ============================================================================

# Clock
# Capture pulses come from the core clock through the on-chip clock
# controller, so capture is timed at the functional period.
create_clock -name core_clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Test controls
# test_mode is high in capture, which forces the clock gates open and holds
# the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low in capture, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

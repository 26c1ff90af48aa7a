# ============================================================================
# snare_channel_func.sdc
# Functional mode clock and test controls
# ============================================================================

# Clock
create_clock -name core_clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Test controls
# test_mode is static and low in this mode, so the clock gates follow their
# functional enables and the reset synchronizer drives the resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

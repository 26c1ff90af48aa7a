# ============================================================================
# handoff_misspelled.sdc
# Plain partition constraints with one port misspelled
# ============================================================================
current_design snare_channel
create_clock -name core_clk -period 7.8125 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 1.0000 -clock [get_clocks {core_clk}] -max [get_ports {in_valid}]
set_input_delay 1.0000 -clock [get_clocks {core_clk}] -max [get_ports {in_vaild}]
set_output_delay 1.0000 -clock [get_clocks {core_clk}] -max [get_ports {out_valid}]

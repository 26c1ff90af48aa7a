# ============================================================================
# snare_channel_ports.sdc
# Port budgets, derates and drive of the channel partition
# ============================================================================

# Each mode file creates exactly one clock on port clk before this file.
set clock_name [get_name [lindex [all_clocks] 0]]
set period     [get_property [get_clocks $clock_name] period]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The strip registers that face the partition launch 0.45 ns after the
# clock at the slow corner and capture with 0.15 ns of setup. Budgets count
# from the mean clock arrival of the partition's own registers.
#
#   ports                      top register               wire       input  output
#   in_*, out_*                strip, under the ports     <2.7 mm    4.0    4.0
#   fetch_*, cmd_*,            strip, die middle          <1 mm      2.6    2.6
#   cfg_*, stat_*
#   hit_* (merge loop)         merger, die middle         <0.5 mm    5.4    6.2
#   scan_in, scan_out          lockup latch in the strip             40% of period
#
# A short wire with one buffer takes about 0.35 ns, and 2 mm of buffered
# Metal5 about 1.2 ns. The sample buses of two copies cross the whole
# strip, from the west ports to the east copies and from the west copies
# to the east ports. Minimum input delays are the fast corner's
# clock-to-output of the strip registers.
#
# The hit ports close a loop through the top in one cycle: the merger
# compares the four partitions' hit registers and returns hit_ready. Each
# partition drives its hit outputs straight from registers and takes
# hit_ready into a short select. With the setup uncertainty the budgets
# give the partition 1.38 ns out and 2.18 ns in, and leave the top 3.79 ns,
# their sum less the period, for the wires both ways and the compare (the
# derivation is in the design specification, section 6.5).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set stream_inputs  [get_ports {in_data[*] in_valid in_seg_start}]
set stream_outputs [get_ports {out_data[*] out_valid out_seg_start}]
set_input_delay  {*}$outside -max 4.0 $stream_inputs
set_input_delay  {*}$outside -min 0.1 $stream_inputs
set_output_delay {*}$outside -max 4.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set strip_inputs  [get_ports {fetch_req_ready fetch_ret_* cfg_* cmd_*}]
set strip_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_req_tag[*] stat_*}]
set_input_delay  {*}$outside -max 2.6 $strip_inputs
set_input_delay  {*}$outside -min 0.1 $strip_inputs
set_output_delay {*}$outside -max 2.6 $strip_outputs
set_output_delay {*}$outside -min 0.0 $strip_outputs

set hit_inputs  [get_ports hit_ready]
set hit_outputs [get_ports {hit_valid hit_index[*] hit_arm_index[*] hit_kind[*] hit_value[*] hit_watermark[*]}]
set_input_delay  {*}$outside -max 5.4 $hit_inputs
set_input_delay  {*}$outside -min 0.1 $hit_inputs
set_output_delay {*}$outside -max 6.2 $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs

set scan_budget [expr {0.4 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the partition's own
# two-flop synchronizer, so it keeps only a bound of one period to the
# synchronizer and no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# snare_top_ports.sdc
# Port budgets, derates and drive of the top level
# ============================================================================

# This file is read after a mode file, which sets the clocks and the
# budgets of the ring and scan ports:
#   stream_clock                     west, east, memory and hit ports
#   ring_clock                       ring ports
#   ring_in_delay, ring_out_delay
#   scan_head                        scan_in, scan_en, top chains' scan_out
#   scan_tail                        partition chains' scan_out
#   scan_in_delay, scan_out_delay
#   scan_pin_clock, scan_tail_out_delay (optional) forwarded clock of the scan ports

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# The west neighbour launches 3.1 ns of the period, and the east neighbour
# and the memory controller keep 3.5 ns, counted from the mean arrival of
# the registers at the pins.
set stream_side [at_mean_arrival $stream_clock]

set west_inputs [get_ports {in*_data[*] in*_valid in*_seg_start}]
set_input_delay {*}$stream_side -max 3.1 $west_inputs
set_input_delay {*}$stream_side -min 0.0 $west_inputs

set east_inputs [get_ports {mem_req_ready mem_ret_* hit_ready}]
set_input_delay {*}$stream_side -max 3.5 $east_inputs
set_input_delay {*}$stream_side -min 0.0 $east_inputs

set east_outputs [get_ports {out*_data[*] out*_valid out*_seg_start mem_req_valid mem_req_addr[*] mem_req_tag[*] hit_valid hit_data[*]}]
set_output_delay {*}$stream_side -max 3.5 $east_outputs
set_output_delay {*}$stream_side -min 0.0 $east_outputs

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------

set ring_side [at_mean_arrival $ring_clock]

set_input_delay  {*}$ring_side -max $ring_in_delay  [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_side -min 0.0             [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_side -max $ring_out_delay [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_side -min 0.0             [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 enter channel 0 on the first phase and leave channel 3 on
# the last one. Chains 8 to 11 stay on the first phase. Where the mode
# names a forwarded clock (scan_pin_clock), the scan ports are timed at the
# pins against it: the tail chains' outputs on its fall, 15 ns after their
# phase rises, and everything else on its rise.
if {[info exists scan_pin_clock]} {
    set head_side [list -clock $scan_pin_clock]
    set tail_side [list -clock $scan_pin_clock -clock_fall]
    set tail_out_delay $scan_tail_out_delay
} else {
    set head_side [at_mean_arrival $scan_head]
    set tail_side [at_mean_arrival $scan_tail]
    set tail_out_delay $scan_out_delay
}

set_input_delay {*}$head_side -max $scan_in_delay [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$head_side -min 0.0            [get_ports {scan_in[*] scan_en}]

set tail_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$tail_side -max $tail_out_delay $tail_outputs
set_output_delay {*}$tail_side -min 0.0             $tail_outputs

set head_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$head_side -max $scan_out_delay $head_outputs
set_output_delay {*}$head_side -min 0.0             $head_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so each keeps a bound of one core period to its
# synchronizer and no hold check.
set_max_delay -ignore_clock_latency 7.8125 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
unset -nocomplain scan_pin_clock

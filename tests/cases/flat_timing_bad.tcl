# ============================================================================
# flat_timing_bad.tcl
# Channel 0 clock root delayed by about two nanoseconds
# ============================================================================

# The cells on the partition's clock input are derated a hundredfold, which
# puts about 2 ns into the copy's clock, as if its root were driven from
# the far side of the die.
set root_cells {}
foreach pin [get_pins -of_objects [get_nets u_channel0/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend root_cells [$pin instance]
}
set_timing_derate -early 100.0 -cell_delay $root_cells
set_timing_derate -late  100.0 -cell_delay $root_cells
puts "bad case: [llength $root_cells] root cells of u_channel0 derated a hundredfold"

# ============================================================================
# views.tcl
# Abstract and timing view of one corner
# ============================================================================

# The session holds one corner alone, because with several loaded every
# view gets the slow corner's clock-to-output. The constraints come without
# their driving cells, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(VIEWS_STAGE).odb views.sdc

set corner $::env(CORNERS)
set views  $::env(CHANNEL_VIEWS)
file mkdir $views

# Parasitics
# The corner's own extraction, never an estimate from placement
set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} {
    utl::error FLW 962 "no extracted parasitics for the $::env(CORNERS) view: $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# Timing view
# The clock's source latency stays out of the model, so that the top adds
# its own tree to the partition's insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name snare_channel_$corner \
    $views/snare_channel_$corner.lib

# Abstract
# The signal layers are blocked whole, so the top routes nothing across the
# partition below TopMetal1. TopMetal1 and up are blocked only at the
# partition's own shapes, so the top can draw its supply straps between the
# partition's straps. Both abstracts are written and their obstructions are
# merged by layer, because the writer bloats every layer alike.
set exact_layers {TopMetal1 TopMetal2}
set abstract     $views/snare_channel.lef
set exact        $views/snare_channel.exact.lef
write_abstract_lef -bloat_occupied_layers $abstract
write_abstract_lef -bloat_factor 0 $exact

proc obstruction_layers {path} {
    set layers [dict create]
    set inside 0
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^  OBS} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^  END} $line]} {
            break
        } elseif {$inside && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
            dict set layers $layer [list $line]
        } elseif {$inside} {
            dict lappend layers $layer $line
        }
    }
    close $stream
    return $layers
}

set bloated [obstruction_layers $abstract]
set shapes  [obstruction_layers $exact]
set merged  {}
dict for {layer lines} $bloated {
    if {$layer ni $exact_layers} {
        lappend merged {*}$lines
    }
}
dict for {layer lines} $shapes {
    if {$layer in $exact_layers} {
        lappend merged {*}$lines
    }
}

set stream [open $abstract]
set text   [split [read -nonewline $stream] \n]
close $stream
set first [lsearch -regexp $text {^  OBS}]
set last  [lsearch -regexp -start $first $text {^  END}]
set stream [open $abstract w]
puts $stream [join [concat [lrange $text 0 $first] $merged [lrange $text $last end]] \n]
close $stream
file delete $exact

# Clock pins at this corner
# The mean arrival at the flops, from the clk pin, goes beside the view,
# because the view gives only the earliest and latest clock pins, an SRAM
# and a flop, and the top balances its own flops to the partition's mean.
set worst_slew 0.0
set arrivals {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
if {[llength $arrivals] == 0} {
    utl::error FLW 963 "no flop clock pin found for the mean insertion delay"
}
set mean_insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set stream [open $views/snare_channel_$corner.insertion w]
puts $stream [format "mean_insertion_ns %.4f" $mean_insertion]
close $stream
utl::info FLW 964 [format "%s mean insertion delay %.3f ns over %d flops" $corner $mean_insertion [llength $arrivals]]
utl::info FLW 961 [format "%s view written; worst clock-pin slew %.3f ns, setup WNS %.3f ns, hold WNS %.3f ns" \
    $corner $worst_slew [sta::worst_slack -max] [sta::worst_slack -min]]

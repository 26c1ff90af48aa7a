# ============================================================================
# eco_finish.tcl
# Database of the changed partition from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

# Kept cells and nets of the start, kept again
set stream [open $::env(ECO_KEPT)]
set kept 0
while {[gets $stream line] >= 0} {
    set kind [lindex [split $line " "] 0]
    set name [string range $line [string length "$kind "] end]
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$kind ni {inst net} || $object == "NULL"} {
        puts "ECO FAIL: kept $kind $name is not in the changed layout"
        exit 1
    }
    $object setDoNotTouch 1
    incr kept
}
close $stream
if {$kept == 0} {
    puts "ECO FAIL: no kept cell or net listed in $::env(ECO_KEPT)"
    exit 1
}
puts "kept $kept cells and nets of the start"

# Rule check of the whole layout
set_thread_count $::env(NUM_CORES)
source $::env(ECO_ROUTE_CHECK)

write_db $::env(RESULTS_DIR)/6_1_fill.odb

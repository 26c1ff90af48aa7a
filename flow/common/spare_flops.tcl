# ============================================================================
# spare_flops.tcl
# Spare flip-flops kept once the clock tree is built
# ============================================================================

# The tree builder stops at a kept flip-flop, so the spare flip-flops, their
# tie cell and tie net are kept only after the tree, ahead of every repair.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_flop* $name] || [string match spare_*_tie_flop $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low_flop [$net getName]]} {
        $net setDoNotTouch 1
    }
}
if {$kept == 0} {
    utl::error FLW 1045 "no spare flip-flop found to keep"
}
utl::info FLW 1046 "spare_flops: $kept spare flip-flops and tie cells kept"

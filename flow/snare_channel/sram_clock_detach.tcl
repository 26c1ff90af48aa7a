# ============================================================================
# sram_clock_detach.tcl
# SRAM clock pins held off the clock tree
# ============================================================================

# The tree builder balances every sink, and it ignores set_clock_latency on
# pins, so the SRAM clock pins leave the clock net here and are hung on an
# earlier tap of the finished tree (sram_clock_attach.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}

utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# -----------------------------------------------------------------------------
# pre_cts.tcl  Macro clock pins taken off before the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which arrives well away
# from the registers and costs hold buffers on every macro path. Their clock
# pins are taken off the clock net here, and post_cts.tcl hangs each one on
# the nearest leaf of the register tree.
set block [ord::get_db_block]

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins $iterm
        $iterm disconnect
    }
}

puts "Macro clock pins taken off the clock net: [llength $::macro_clock_pins]"

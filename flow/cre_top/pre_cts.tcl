# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock root released, slice clock pins taken off
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock multiplexer
# -----------------------------------------------------------------------------
# The tree builder reconnects the multiplexer's inputs when it buffers the
# test clock, which a dont_touch cell refuses (ODB-0370). The flag is lifted
# for the tree alone and set again in post_cts.tcl, ahead of any repair.
# Without the flag the tree's net repair moved the multiplexer 100 um off its
# pin and buffered the port's net, so the later sessions, which find the
# multiplexer as the port's first load, took a buffer for it. It is held
# FIRM at the pin instead.
set ::clock_root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
$::clock_root setDoNotTouch 0
$::clock_root setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Slice clock pins
# -----------------------------------------------------------------------------
# The tree builder puts the slices on a macro tree of their own, which spread
# their pins over 280 ps (run T-CTS-2). Their pins are taken off here, and
# slice_clock.tcl drives them from a branch of their own after the tree.
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    set iterm [$inst findITerm clk]
    lappend ::slice_clock_pins $iterm
    $iterm disconnect
}
if {[llength $::slice_clock_pins] != 8} {
    utl::error FLW 942 "Found [llength $::slice_clock_pins] slice clock pins, not eight."
}
puts "Slice clock pins taken off the clock net: [llength $::slice_clock_pins]"

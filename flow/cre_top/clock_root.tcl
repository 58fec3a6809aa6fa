# -----------------------------------------------------------------------------
# clock_root.tcl  Clock multiplexer kept from repair
# -----------------------------------------------------------------------------
# The clock port must drive one cell, the multiplexer's kit cell, which is
# then marked dont_touch. Sourced by pdn.tcl and by test_mode_after.tcl.
set clock_loads [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
if {[llength $clock_loads] != 1} {
    utl::error FLW 930 "The clock port drives [llength $clock_loads] pins, not one multiplexer."
}
set clock_root [[lindex $clock_loads 0] getInst]
$clock_root setDoNotTouch 1
puts "Clock root [$clock_root getName] ([[$clock_root getMaster] getName]), dont_touch"

# -----------------------------------------------------------------------------
# results_release.tcl  Placement checks, held cells freed
# -----------------------------------------------------------------------------
source [file join $::env(TOP_FLOW_DIR) .. common place_checks.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst held_for_placement] eq "NULL"} continue
    $inst setPlacementStatus PLACED
    incr released
}
if {$released == 0} {
    utl::error FLW 949 "No cell held for the global placement was found to free after it."
}
puts "Cells held for the global placement freed: $released"

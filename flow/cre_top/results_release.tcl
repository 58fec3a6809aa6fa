# -----------------------------------------------------------------------------
# results_release.tcl  Placement checks, results buffer freed
# -----------------------------------------------------------------------------
source [file join $::env(TOP_FLOW_DIR) .. common place_checks.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst results_buffer] eq "NULL"} continue
    $inst setPlacementStatus PLACED
    incr released
}
if {$released == 0} {
    utl::error FLW 949 "No cell of the results buffer was found to free after global placement."
}
puts "Results buffer freed for the resizer and the legalizer: $released cells"

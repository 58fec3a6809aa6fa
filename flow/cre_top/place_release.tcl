# -----------------------------------------------------------------------------
# place_release.tcl  Stage cells unlocked after global placement
# -----------------------------------------------------------------------------
# stage_place.tcl locked the north row's pin flops and their output inverters
# in the row channel for the global placement. Repair and the legalizer may
# then resize and move them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|INV|BUF)} $master]} continue
    $inst setPlacementStatus PLACED
    incr released
}
puts "Stage cells released after global placement: $released"
source $::env(TOP_FLOW_DIR)/../common/place_checks.tcl

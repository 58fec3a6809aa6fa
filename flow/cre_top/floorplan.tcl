# -----------------------------------------------------------------------------
# floorplan.tcl  Top die from the slice array and the two bands
# -----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

eliminate_dead_logic

# -----------------------------------------------------------------------------
# Slice size and channels
# -----------------------------------------------------------------------------
set slice  [$db findMaster cre_slice]
set width  [expr {double([$slice getWidth]) / $dbu}]
set height [expr {double([$slice getHeight]) / $dbu}]

set pitch      $::env(STRAP_PITCH)
set channel    $::env(ARRAY_CHANNEL)
set west_band  $::env(WEST_BAND)
set south_band $::env(SOUTH_BAND)

# The rows are one whole number of strap pitches apart, so the north row's M6
# straps lie under the same M8 straps as the south row's. The channel is the
# smallest such gap of at least 6 um, which stays under 12 um.
set row_step    [expr {ceil(($height + 6.0) / $pitch) * $pitch}]
set row_channel [expr {$row_step - $height}]
if {$row_channel > $channel} {
    utl::error FLW 931 "Row channel of $row_channel um exceeds $channel um."
}
set ::env(ROW_STEP) $row_step

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin     1.08

set core_width  [expr {ceil(($west_band + 4 * $width + 3 * $channel + 2.0) / $site_width) * $site_width}]
set core_height [expr {ceil(($south_band + $row_step + $height + 2.0) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice         %10.3f x %.3f um" $width $height]
puts [format "Channels      %10.3f um between columns, %.3f um between rows" $channel $row_channel]
puts [format "Top die       %10.3f x %.3f um" $die_width $die_height]

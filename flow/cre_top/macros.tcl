# -----------------------------------------------------------------------------
# macros.tcl  Slice array, four columns of two
# -----------------------------------------------------------------------------
# Slice k sits in column k div 2, slice 2c in the south row and 2c + 1 in the
# north row, so each column lies above its own 128 bits of the data ports.
# Both rows are unmirrored, with their pins on the south edge. The band depths
# come from the floorplan step.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 932 "Slice [$inst getName] has no index."
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 8} {
    utl::error FLW 933 "Expected eight slices, found [dict size $slices]."
}

set master [[dict get $slices 0] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set west   [[odb::dbDoubleProperty_find $block west_band] getValue]
set south  [[odb::dbDoubleProperty_find $block south_band] getValue]
set left   [expr {double([$core xMin]) / $dbu + $west}]
set bottom [expr {double([$core yMin]) / $dbu + $south}]
set step_x [expr {$width + $::env(ARRAY_CHANNEL)}]

# The row step is recomputed as the floorplan did, from the slice height.
set height [expr {double([$master getHeight]) / $dbu}]
set pitch  $::env(STRAP_PITCH)
set step_y [expr {ceil(($height + 6.0) / $pitch) * $pitch}]

# Columns start on a common multiple of the site and of the M3 and M5 pitches,
# so the slice pins stay on the top's tracks. Rows start on the row grid, and
# the row step is a whole number of rows.
set grid_x 0.432
set grid_y 0.270
dict for {index inst} $slices {
    set x [expr {round(($left + ($index / 2) * $step_x) / $grid_x) * $grid_x}]
    set y [expr {round($bottom / $grid_y) * $grid_y + ($index % 2) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-24s %9.3f %9.3f" [$inst getName] $x $y]
}

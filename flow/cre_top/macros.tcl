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
set height [expr {double([$master getHeight]) / $dbu}]
foreach name {west_band south_band column_step row_step} {
    set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

# The first column starts on a common multiple of the site and of the M3 and
# M5 pitches, and the column step is one too, so the slice pins stay on the
# top's tracks. Rows start on the row grid, and the row step is a whole
# number of rows.
set grid_x 0.432
set grid_y 0.270
set left   [expr {round((double([$core xMin]) / $dbu + $west_band) / $grid_x) * $grid_x}]
set bottom [expr {round((double([$core yMin]) / $dbu + $south_band) / $grid_y) * $grid_y}]
dict for {index inst} $slices {
    set x [expr {$left + ($index / 2) * $column_step}]
    set y [expr {$bottom + ($index % 2) * $row_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-24s %9.3f %9.3f" [$inst getName] $x $y]
}

# -----------------------------------------------------------------------------
# Channels kept free of cells
# -----------------------------------------------------------------------------
# Every net of the north row turns along the row channel to its pin, and the
# placer filled that channel with drain cells, which left the router short of
# horizontal tracks under slice 5 (run T-GR-1). The blockages are soft, so
# the placer keeps logic out while repair buffers on the nets that cross the
# slices may still stand there: with hard ones, 127 such buffers found no
# legal site within reach (DPL-0036, run T-PL-8).
proc micron_box {block x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

set right [expr {$left + 3 * $column_step + $width}]
set top   [expr {$bottom + $row_step + $height}]
micron_box $block $left [expr {$bottom + $height}] $right [expr {$bottom + $row_step}]
for {set column 0} {$column < 3} {incr column} {
    set channel_left [expr {$left + $column * $column_step + $width}]
    micron_box $block $channel_left $bottom [expr {$left + ($column + 1) * $column_step}] $top
}
puts [format "Channel blockages: row %.3f um, columns %.3f um" \
    [expr {$row_step - $height}] [expr {$column_step - $width}]]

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

set pitch   $::env(STRAP_PITCH)
set channel $::env(ARRAY_CHANNEL)

# The rows are one whole number of strap pitches apart, so the north row's M6
# straps lie under the same M8 straps as the south row's. The row channel is
# the widest such gap within the channel limit, since every net of the north
# row turns along it to reach its pin.
set row_step    [expr {floor(($height + $channel) / $pitch) * $pitch}]
set row_channel [expr {$row_step - $height}]
if {$row_channel < 6.0} {
    utl::error FLW 931 "Row channel of $row_channel um is under 6 um."
}

# Columns step by a multiple of the slice pin grid, so every column channel is
# the same and within the limit.
set grid_x         0.432
set column_step    [expr {floor(($width + $channel) / $grid_x) * $grid_x}]
set column_channel [expr {$column_step - $width}]

set array_width  [expr {4 * $width + 3 * $column_channel}]
set array_height [expr {$row_step + $height}]

# -----------------------------------------------------------------------------
# Cell area by band
# -----------------------------------------------------------------------------
# The west band takes the register block, the TAP, the memory BIST control and
# the clock root: their flops and the logic in front of them. Everything else
# goes to the south band.
# The timer gives names without the escapes that the database keeps.
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area([string map {\\ ""} [$inst getName]]) $cell_area
    set total_area [expr {$total_area + $cell_area}]
}

set west_flops {}
foreach register [all_registers -cells] {
    set register_name [get_full_name $register]
    set is_register($register_name) 1
    if {[regexp {^u_(reg_block|tap|mbist|clock_reset)} $register_name]} {
        lappend west_flops $register
    }
}

set west_area 0.0
foreach cell [concat $west_flops [get_fanin -flat -only_cells -to [get_pins -of_objects $west_flops -filter "direction == input"]]] {
    set name [get_full_name $cell]
    if {[info exists area($name)] && ![info exists is_register($name)]} {
        set west_area [expr {$west_area + $area($name)}]
    }
}
foreach cell $west_flops {
    set west_area [expr {$west_area + $area([get_full_name $cell])}]
}

# Each DFFHQNx flop becomes an SDFHx flop of the same size class when the scan
# flops are swapped in after the floorplan.
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set south_area [expr {($total_area - $west_area) + $scan_growth * (1.0 - $west_area / $total_area)}]
set west_area  [expr {$west_area + $scan_growth * $west_area / $total_area}]

# -----------------------------------------------------------------------------
# Band depths
# -----------------------------------------------------------------------------
# The bands are sized to hold their cells at TOP_BAND_UTILIZATION, which leaves
# the repair and clock tree buffers room. The west band runs beside the array
# and the south band under the whole core. The west band's own logic would fit
# in a few um, so it is given WEST_BAND_MINIMUM for the buffers and first flops
# of its 132 pins.
set utilization $::env(TOP_BAND_UTILIZATION)
set west_band   [expr {max($::env(WEST_BAND_MINIMUM), $west_area / $utilization / ($array_height + 2.0))}]
set west_band   [expr {ceil($west_band / $pitch) * $pitch}]
set core_span   [expr {$west_band + $array_width + 2.0}]
set south_band  [expr {ceil($south_area / $utilization / $core_span / $pitch) * $pitch}]

# The band depths and array steps are kept on the block for the macro
# placement step.
odb::dbDoubleProperty_create $block west_band   $west_band
odb::dbDoubleProperty_create $block south_band  $south_band
odb::dbDoubleProperty_create $block column_step $column_step
odb::dbDoubleProperty_create $block row_step    $row_step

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

set core_width  [expr {ceil($core_span / $site_width) * $site_width}]
set core_height [expr {ceil(($south_band + $array_height + 2.0) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top cells     %10.1f um2, %.1f um2 west and %.1f um2 south with scan flops" $total_area $west_area $south_area]
puts [format "Bands         %10.3f um west, %.3f um south at %.0f%%" $west_band $south_band [expr {100 * $utilization}]]
puts [format "Slice         %10.3f x %.3f um" $width $height]
puts [format "Channels      %10.3f um between columns, %.3f um between rows" $column_channel $row_channel]
puts [format "Top die       %10.3f x %.3f um" $die_width $die_height]

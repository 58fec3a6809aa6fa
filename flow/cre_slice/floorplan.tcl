# -----------------------------------------------------------------------------
# floorplan.tcl  Slice outline from the synthesized cell area
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis leaves buffers and gates that drive nothing (12,000 on the first
# run). They go first, so that the outline follows the live cells.
eliminate_dead_logic

# -----------------------------------------------------------------------------
# Cell and macro area
# -----------------------------------------------------------------------------
# Flops that the scan swap after the floorplan replaces are counted at their
# scan twin's area, so that the outline holds the utilization with scan in.
set db        [ord::get_db]
set excluded  [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "^$"}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]
        && ![regexp $excluded [$inst getName]]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Core at the target utilization and aspect ratio
# -----------------------------------------------------------------------------
# The core is a whole number of rows high and of sites wide, so the figures
# below are rounded up.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height * $aspect / $site_width - 1e-6) * $site_width}]

# The die must stay within the specification's die-area goal, the outline at
# RTL freeze. The frozen RTL's synthesis rounded the core up by one row and
# one site column past it (16,777 um2 against 16,700, run S-SO-11), so the
# core gives up rows until the die fits, a few tenths of a point above the
# target utilization.
while {($core_width + 2 * $margin) * ($core_height + 2 * $margin) > $::env(DIE_AREA_GOAL)} {
    set core_height [expr {$core_height - $row_height}]
    set core_width  [expr {ceil($core_height * $aspect / $site_width - 1e-6) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice cells   %10.1f um2 in %d instances" $cell_area [llength [$block getInsts]]]
puts [format "Slice macros  %10.1f um2" $macro_area]
puts [format "Slice core    %10.3f x %.3f um at %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Slice die     %10.3f x %.3f um" $die_width $die_height]

# -----------------------------------------------------------------------------
# pins.tcl  Top pins: data ports south, register port and test west
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports_matching {block pattern {low 0} {high 1000000}} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![regexp "^($pattern)(\\\[(\\d+)\\\])?\$" [$bterm getName] -> base - bit]} continue
        set bit [expr {$bit eq "" ? -1 : $bit}]
        if {$bit >= 0 && ($bit < $low || $bit > $high)} continue
        lappend names [list $base $bit [$bterm getName]]
    }
    return [lmap entry [lsort -index 0 [lsort -index 1 -integer $names]] {lindex $entry 2}]
}

proc span {inst dbu} {
    set box [$inst getBBox]
    return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Contribution payload under its column
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    if {$index % 2} continue
    set column [expr {$index / 2}]
    set low    [expr {128 * $column}]
    set_io_pin_constraint -region bottom:[span $inst $dbu] \
        -pin_names [ports_matching $block ctb_payload $low [expr {$low + 127}]]
}

# -----------------------------------------------------------------------------
# Results, header and core clock at the centre
# -----------------------------------------------------------------------------
# res_ready reaches every enable of the results register, so the results
# pins and that register lie together within 120 um of the centre.
#
# The results port's own pins are set in bit order at an even pitch on M5
# across the window: res_payload[0] to [511], then res_header[0] to [31] and
# res_valid, so that each 16-bit read group's pins lie side by side over
# about 3 um. Left to the pin placer, which follows the entries' data inputs
# from the lanes, 270 of them went to the window's west 25 um and 270 to its
# east 35 um, with 60 um between nearly empty; the results buffer's columns
# (results_region.tcl), spread evenly by rank, then stood up to 35 um from
# the pins they drive, and a read select's 16 outputs spread over both
# clusters (trial TV-5, placement). The pins are FIXED, so place_pins puts
# the other pins of the window round them.
set die    [$block getDieArea]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set results_pins {}
for {set bit 0} {$bit < 512} {incr bit} {
    lappend results_pins "res_payload\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend results_pins "res_header\[$bit\]"
}
lappend results_pins res_valid
set results_layer [[ord::get_db_tech] findLayer M5]
set results_grid  [$block findTrackGrid $results_layer]
lassign [$results_grid getGridPatternX 0] track_origin track_count track_step
set pitch [expr {int(120.0 * $dbu / [llength $results_pins] / $track_step) * $track_step}]
if {$pitch < 2 * $track_step} {
    utl::error FLW 974 "Results pins: [llength $results_pins] pins do not fit 120 um at two M5 tracks apart."
}
set span  [expr {$pitch * ([llength $results_pins] - 1)}]
set first [expr {round($centre * $dbu - $span / 2.0)}]
set first [expr {$track_origin + (($first - $track_origin) / $track_step) * $track_step}]
set width  [expr {double([$results_layer getWidth]) / $dbu}]
set height [expr {3.5 * $width}]
set x $first
foreach name $results_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 975 "Results pins: no port $name."
    }
    place_pin -pin_name $name -layer M5 \
        -location [list [expr {double($x) / $dbu}] [expr {[$die yMin] / double($dbu)}]] \
        -pin_size [list $width $height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "Results pins: %d on M5 from %.3f to %.3f um, %.3f um apart" [llength $results_pins] \
    [expr {double($first) / $dbu}] [expr {double($first + $span) / $dbu}] [expr {double($pitch) / $dbu}]]

set_io_pin_constraint -region bottom:[expr {$centre - 60}]-[expr {$centre + 60}] \
    -pin_names [ports_matching $block {res_ready|ctb_valid|ctb_ready|ctb_header|clk|rst_n}]

# -----------------------------------------------------------------------------
# Register port, test access port and scan on the west edge
# -----------------------------------------------------------------------------
set_io_pin_constraint -region left:* \
    -pin_names [ports_matching $block {axi_.*|irq|reg_phase|rst_reg_n}]
set_io_pin_constraint -region left:* -group -order \
    -pin_names [ports_matching $block {tck|trst_n|tms|tdi|tdo|test_mode|scan_en|scan_in|scan_out}]

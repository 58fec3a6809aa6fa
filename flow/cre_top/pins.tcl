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
set die    [$block getDieArea]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$centre - 60}]-[expr {$centre + 60}] \
    -pin_names [ports_matching $block {res_valid|res_ready|res_header|res_payload|ctb_valid|ctb_ready|ctb_header|clk|rst_n}]

# -----------------------------------------------------------------------------
# Register port, test access port and scan on the west edge
# -----------------------------------------------------------------------------
set_io_pin_constraint -region left:* \
    -pin_names [ports_matching $block {axi_.*|irq|reg_phase|rst_reg_n}]
set_io_pin_constraint -region left:* -group -order \
    -pin_names [ports_matching $block {tck|trst_n|tms|tdi|tdo|test_mode|scan_en|scan_in|scan_out}]

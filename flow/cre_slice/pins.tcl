# -----------------------------------------------------------------------------
# pins.tcl  Slice pins on the south edge, grouped by interface
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp "^($pattern)(\\\[(\\d+)\\\])?\$" [$bterm getName] -> base - bit]} {
            lappend names [list $base [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
        }
    }
    return [lmap entry [lsort -index 0 [lsort -index 1 -integer $names]] {lindex $entry 2}]
}

# Every pin faces the top's south band.
set_io_pin_constraint -region bottom:* -pin_names [ports_matching $block {.*}]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
foreach pattern {
    {upd_valid|upd_format|upd_row|upd_data}
    {drn_valid|drn_row|credit_return}
    {ret_valid|ret_pop|ret_high}
    {ret_low}
    {clk|rst|init_done|idle}
    {test_mode|scan_en|scan_in|scan_out}
    {bist_.*}
} {
    set_io_pin_constraint -group -order -pin_names [ports_matching $block $pattern]
}

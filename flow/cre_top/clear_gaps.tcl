# -----------------------------------------------------------------------------
# clear_gaps.tcl  Cells over the slice rows moved to the channel or band
# -----------------------------------------------------------------------------
# Repair puts a buffer on the straight line of its net, often over a slice,
# and the legalizer then takes it to the nearest free site, mostly in a gap
# between two columns. The north row's nets then run down the gaps and along
# the row channel instead of across the south row on M7 (run T-GR-13: about
# 780 buffers in the three inner gaps, and slice 1's return through two gaps
# and back). Each such cell is moved straight up or down to the row channel,
# the band or the strip above the north row, whichever is nearest, before
# the caller legalizes, so that its net crosses the slices on M7.
proc ::clear_gaps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set left   1e12
    set right  -1e12
    set rows   {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cre_slice"} continue
        set box [$inst getBBox]
        set left  [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        dict set rows [$box yMin] [$box yMax]
    }
    if {[dict size $rows] != 2} {
        utl::error FLW 985 "Expected two slice rows, found [dict size $rows]."
    }
    lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
    set south_top [dict get $rows $south_bottom]
    set north_top [dict get $rows $north_bottom]

    # Landing rows: the band's top row, the channel's middle and the strip
    # above the north row where the core has one.
    set row_height [expr {round(0.270 * $dbu)}]
    set landings [list [expr {$south_bottom - 2 * $row_height}] \
        [expr {($south_top + $north_bottom) / 2}]]
    if {[$core yMax] - $north_top >= 2 * $row_height} {
        lappend landings [expr {$north_top + $row_height}]
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x < $left || $x >= $right} continue
        if {!(($y >= $south_bottom && $y < $south_top) || ($y >= $north_bottom && $y < $north_top))} continue
        set best [lindex $landings 0]
        foreach landing $landings {
            if {abs($landing - $y) < abs($best - $y)} {
                set best $landing
            }
        }
        $inst setLocation $x $best
        incr moved
    }
    puts "Cells moved off the slice rows to the channel or band: $moved"
}

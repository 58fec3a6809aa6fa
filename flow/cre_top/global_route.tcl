# -----------------------------------------------------------------------------
# global_route.tcl  Full M7 capacity for the north row's nets
# -----------------------------------------------------------------------------
# Over a slice the top has M7 alone, and the nets to the north row's pins
# climb it above their pin groups, up to 129 pins in 10 um. The platform's
# 25% reduction left too few tracks there (run T-PL-6), so M7 keeps its whole
# capacity. Elsewhere the top uses under 3% of M7.
set_global_routing_layer_adjustment M7 0.0

# The lower layers keep 85% of their tracks for the global route instead of
# the platform's 75%. At 75% the router left 111 to 145 overflow in the south
# band over the drain after 25 rounds, then took a clock net's non-default
# rule off and started over (runs T-GR-5 and T-GR-7); at 85% it ended with
# no overflow after 13 rounds (run T-GR-8).
set_global_routing_layer_adjustment M2-M6 0.15

# The clock nets take M5 to M7, at 12 to 19 ohm/um against M4's 20: on M4
# and below the slices' branch took 60 to 90 ps for each 100 um leg at SS
# (run T-GR-13).
set_routing_layers -clock M5-M7

# -----------------------------------------------------------------------------
# Column gaps over the south row narrowed below M7
# -----------------------------------------------------------------------------
# The north row's pins face the row channel, and its nets to the south band
# cross the south row. Below M7 they can do that only through the 12 um gaps
# between the columns, and the router took most of them there on M2 and M3:
# slice 7's return into its stage register (net26720 in run OF-R) had guides
# on M1 to M3 only, 29.2 fF of wire and 250 ps of slew on global routes, and
# 46.9 fF and 643 ps once routed and extracted, since the gap's wires lie
# side by side. That database read 471 slew misses and setup 86 ps worse than
# its global route. With the gaps' lower layers given a tenth of their
# capacity over the south row, most of those nets cross it on M7, as section
# 8.2 of the specification has them, where the estimate and the extraction
# agree better. No slice pin lies in a gap (they are all on the slices'
# south edge), but a repair buffer that legalization puts back in a gap
# needs a track there: with no capacity at all the incremental route after
# the route's slew repair stopped on one such net (GRT-0232, trial GC-1).
#
# The narrowing runs from obstruction to obstruction on M2 to M6, not from
# outline to outline: the slice's obstructions stop 1.08 um inside its
# outline, and the strip between kept its whole capacity. The north row's
# nets climbed there beside the west edges of slices 2, 4 and 6, and the
# detailed route left 44 vias within 88 nm of those obstructions (run
# EDGE-1 on MS-3's route). Narrowed from obstruction to obstruction, the
# global route of MS-5's tree put the crossings on M7 (M7 demand 92,715 to
# 117,909) with no overflow and setup no worse (run GC-4).
proc ::slice_obstruction_span {inst layers} {
    set master [$inst getMaster]
    set low  {}
    set high {}
    foreach obs [$master getObstructions] {
        set layer [$obs getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        set low  [expr {$low eq "" ? [$obs xMin] : min($low, [$obs xMin])}]
        set high [expr {$high eq "" ? [$obs xMax] : max($high, [$obs xMax])}]
    }
    if {$low eq ""} {
        utl::error FLW 943 "Slice [$inst getName] has no obstruction on $layers."
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        return [list [expr {[$box xMin] + $low}] [expr {[$box xMin] + $high}]]
    } elseif {[$inst getOrient] in {MY R180}} {
        set width [$master getWidth]
        return [list [expr {[$box xMin] + $width - $high}] [expr {[$box xMin] + $width - $low}]]
    }
    utl::error FLW 944 "Slice [$inst getName] has orientation [$inst getOrient]."
}

proc ::narrow_south_gaps {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set layers {M2 M3 M4 M5 M6}
    set boxes  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cre_slice"} continue
        set box [$inst getBBox]
        lassign [slice_obstruction_span $inst $layers] west east
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $west $east]
    }
    if {[llength $boxes] != 8} {
        utl::error FLW 986 "Expected eight slices, found [llength $boxes]."
    }
    set south [lindex [lsort -integer -index 1 $boxes] 0 1]
    set row {}
    foreach box $boxes {
        if {[lindex $box 1] == $south} {
            lappend row $box
        }
    }
    set row [lsort -integer -index 0 $row]
    set top [lindex $row 0 3]
    # One micron in from the row's edges, so that the band's and the
    # channel's cells keep their capacity.
    set y1 [expr {double($south) / $dbu + 1.0}]
    set y2 [expr {double($top) / $dbu - 1.0}]
    set gaps 0
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set x1 [expr {double([lindex $row $i 5]) / $dbu}]
        set x2 [expr {double([lindex $row [expr {$i + 1}] 4]) / $dbu}]
        foreach layer $layers {
            set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.9
        }
        puts [format "Gap narrowed below M7: %.3f %.3f %.3f %.3f um" $x1 $y1 $x2 $y2]
        incr gaps
    }
    if {$gaps != 3} {
        utl::error FLW 987 "Expected three gaps in the south row, found $gaps."
    }
}
narrow_south_gaps

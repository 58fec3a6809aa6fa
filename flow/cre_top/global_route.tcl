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

# Through the gaps between the slice columns, the north row's nets ran down
# M3 beside the slices rather than across them on M7 (run GK-1: 22 of 524
# return chains crossed the south row). Beside each slice row, each gap keeps
# a fifth of its vertical layers' capacity, for the nets that end in it and
# the clock's riser. Where the row channel crosses a gap, the channel keeps
# its tracks: with the whole gap cut, its horizontal runs overflowed there
# (run GK-4).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
}
set edges [lsort -integer [dict keys $columns]]
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left  [dict get $columns [lindex $edges [expr {$index - 1}]]]
    set right [lindex $edges $index]
    dict for {bottom top} $rows {
        set region [lmap value [list $left $bottom $right $top] {expr {double($value) / $units}}]
        foreach layer {M3 M5} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.8
        }
        puts [format "Gap %.3f to %.3f um, %.3f to %.3f um: M3 and M5 at a fifth of their capacity" \
            {*}[lmap position {0 2 1 3} {lindex $region $position}]]
    }
}


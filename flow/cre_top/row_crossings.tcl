# -----------------------------------------------------------------------------
# row_crossings.tcl  Clock nets that cross the south slice row
# -----------------------------------------------------------------------------
# The top routes its clock nets on M5 to M7, and over the slices, whose own
# wiring reaches M6, only the column gaps and M7 are left (global_route.tcl).
# A clock net with its driver in the south band and a load in the row channel
# crosses the south row unless it is routed round it, and the router took
# such nets through the narrowed gaps (run T-GR-20: leaf inputs at 584 to
# 1,011 ps of slew at fast against 320 ps), which the placement estimate
# does not see. These procedures find such loads; clock_balance.tcl feeds
# them from the channel and clock_report.tcl counts them at any stage.

proc ::crossing_micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The slice rows' edges and the middle column gap of the south row, in um:
# a dict with south_bottom, south_top, north_bottom, north_top, left, right,
# gap_x and columns, the south row's columns as {x_min x_max} from west to
# east.
proc ::row_geometry {} {
    set block [ord::get_db_block]
    set rows  {}
    set south {}
    set left  1e12
    set right -1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cre_slice"} continue
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
        lappend south [list [$box yMin] [$box xMin] [$box xMax]]
        set left  [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    if {[dict size $rows] != 2} {
        utl::error FLW 990 "Expected two slice rows, found [dict size $rows]."
    }
    lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
    set columns {}
    foreach entry $south {
        lassign $entry bottom x_min x_max
        if {$bottom == $south_bottom} {
            lappend columns [list $x_min $x_max]
        }
    }
    set columns [lsort -integer -index 0 $columns]
    if {[llength $columns] != 4} {
        utl::error FLW 991 "Expected four columns in the south row, found [llength $columns]."
    }
    set gap_left  [lindex $columns 1 1]
    set gap_right [lindex $columns 2 0]
    return [dict create \
        south_bottom [crossing_micron $south_bottom] \
        south_top    [crossing_micron [dict get $rows $south_bottom]] \
        north_bottom [crossing_micron $north_bottom] \
        north_top    [crossing_micron [dict get $rows $north_bottom]] \
        left         [crossing_micron $left] \
        right        [crossing_micron $right] \
        gap_x        [crossing_micron [expr {($gap_left + $gap_right) / 2}]] \
        columns      [lmap column $columns {lmap x $column {crossing_micron $x}}]]
}

# The free strip that x lies in: 0 west of the first column, 1 to 3 in the
# gaps between columns, 4 east of the last, or -1 over a column.
proc ::free_strip {geometry x} {
    set strip 0
    foreach column [dict get $geometry columns] {
        lassign $column x_min x_max
        if {$x < $x_min} {
            return $strip
        }
        if {$x < $x_max} {
            return -1
        }
        incr strip
    }
    return $strip
}

proc ::crossing_location {inst} {
    lassign [$inst getLocation] x y
    return [list [crossing_micron $x] [crossing_micron $y]]
}

# Where an instance stands: band (below the south row), south (in the south
# row's span, such as a column gap), channel (between the rows), north or
# strip (above the north row).
proc ::row_side {geometry y} {
    if {$y < [dict get $geometry south_bottom]} { return band }
    if {$y < [dict get $geometry south_top]}    { return south }
    if {$y < [dict get $geometry north_bottom]} { return channel }
    if {$y < [dict get $geometry north_top]}    { return north }
    return strip
}

# Loads of a net that stand on the far side of a slice row from its driver,
# as a list of {iterm driver_side load_side}: a net driven from the band or
# the channel whose load is in the other, or beyond the north row, unless
# driver and load stand in the same free strip (both in one column gap, as
# the risers of the channel branches do, or both west or east of the
# array). A driver or load inside a row's span (a gap) counts as not
# crossing, since clear_gaps moves such cells out before routing.
proc ::net_crossings {geometry net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [crossing_location $driver] driver_x driver_y
    set driver_side  [row_side $geometry $driver_y]
    set driver_strip [free_strip $geometry $driver_x]
    if {$driver_side in {south north}} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [crossing_location [$iterm getInst]] load_x load_y
        set load_side [row_side $geometry $load_y]
        if {$load_side in {south north} || $load_side eq $driver_side} continue
        if {$driver_strip >= 0 && [free_strip $geometry $load_x] == $driver_strip} continue
        lappend found [list $iterm $driver_side $load_side]
    }
    return $found
}

# Every crossing load on the design's clock nets, as for net_crossings with
# the net first: {net iterm driver_side load_side}.
proc ::clock_crossings {geometry} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach crossing [net_crossings $geometry $net] {
            lappend found [list $net {*}$crossing]
        }
    }
    return $found
}

proc ::report_clock_crossings {geometry} {
    set crossings [clock_crossings $geometry]
    set nets {}
    foreach crossing $crossings {
        lassign $crossing net iterm from to
        dict lappend nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($from to $to)"
    }
    puts "Clock loads across a slice row: [llength $crossings] on [dict size $nets] nets"
    dict for {name loads} $nets {
        puts "  $name: [llength $loads] loads, [lindex $loads 0]"
    }
    return [llength $crossings]
}

# -----------------------------------------------------------------------------
# crossing_facts.tcl  How the nets between the south band and the rows above
#                     it cross the south row, by bus, on a global route
# -----------------------------------------------------------------------------
# openroad -exit -no_init crossing_facts.tcl with CROSSING_DB (a database
# with global-route guides, such as 5_1_grt.odb) and CROSSING_OUT (a CSV).
#
# A net crosses when it has a pin below the south row and one above it. Each
# crossing net is counted once, by the guides that lie within the south
# row's height: on M7 (over the slices), on M2 to M6 in a gap between two
# columns, or round the row's west or east end. A net with guides of more
# than one kind is counted under each. Its bus is read from the names of its
# pins on the north stages or on the slices: ret (return), upd (update), drn
# (drain control), bist, or other (scan, reset, test and the rest).
foreach name {CROSSING_DB CROSSING_OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "crossing_facts.tcl: $name is not set"
        exit 1
    }
}
read_db $::env(CROSSING_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cre_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $slices] != 8} {
    puts stderr "crossing_facts.tcl: expected eight slices, found [llength $slices]"
    exit 1
}
set south_bottom [lindex [lsort -integer -index 1 $slices] 0 1]
set row {}
foreach box $slices {
    if {[lindex $box 1] == $south_bottom} {
        lappend row $box
    }
}
set row [lsort -integer -index 0 $row]
set south_top [lindex $row 0 3]
set west [lindex $row 0 0]
set east [lindex $row end 2]
set gaps {}
for {set i 0} {$i < [llength $row] - 1} {incr i} {
    lappend gaps [list [lindex $row $i 2] [lindex $row [expr {$i + 1}] 0]]
}

proc pin_y {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bus_of {names} {
    foreach name $names {
        if {![regexp {u_north_stage|u_slice} $name]} continue
        foreach {pattern bus} {ret_ ret upd_ upd drn_ drn bist_ bist} {
            if {[string first $pattern [file tail $name]] >= 0 || [regexp "\\.${pattern}|slice_${pattern}" $name]} {
                return $bus
            }
        }
    }
    return other
}

set counts [dict create]
set guided 0
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set below 0
    set above 0
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "cre_slice"} {
            # A slice pin lies on the slice's south edge.
            set y [[$inst getBBox] yMin]
        } else {
            set y [pin_y $iterm]
        }
        if {$y < $south_bottom} { set below 1 }
        if {$y > $south_top} { set above 1 }
        lappend names "[$inst getName].[[$iterm getMTerm] getName]"
    }
    if {!($below && $above)} continue
    incr crossing
    set kinds {}
    set guides [$net getGuides]
    if {[llength $guides]} { incr guided }
    foreach guide $guides {
        set box [$guide getBox]
        if {[$box yMax] <= $south_bottom || [$box yMin] >= $south_top} continue
        set layer [[$guide getLayer] getName]
        set x1 [$box xMin]
        set x2 [$box xMax]
        if {$layer eq "M7" && $x2 > $west && $x1 < $east} {
            set kind M7
        } elseif {$x2 <= $west} {
            set kind west
        } elseif {$x1 >= $east} {
            set kind east
        } else {
            set kind over
            foreach gap $gaps {
                if {$x1 < [lindex $gap 1] && $x2 > [lindex $gap 0]} {
                    set kind gap
                }
            }
        }
        if {$kind ni $kinds} { lappend kinds $kind }
    }
    set bus [bus_of $names]
    foreach kind $kinds {
        dict incr counts "$bus,$kind"
    }
    dict incr counts "$bus,nets"
}
if {$crossing == 0 || $guided == 0} {
    puts stderr "crossing_facts.tcl: $crossing crossing nets, $guided with guides: no global route to read"
    exit 1
}

set out [open $::env(CROSSING_OUT) w]
puts $out "bus,nets,M7,gap,west,east,over"
foreach bus {ret upd drn bist other} {
    set line $bus
    foreach kind {nets M7 gap west east over} {
        append line "," [expr {[dict exists $counts "$bus,$kind"] ? [dict get $counts "$bus,$kind"] : 0}]
    }
    puts $out $line
    puts $line
}
close $out
puts "crossing nets: $crossing, with guides: $guided"

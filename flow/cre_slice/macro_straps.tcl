# -----------------------------------------------------------------------------
# macro_straps.tcl  Denser supply straps over the slice's macros
# -----------------------------------------------------------------------------
# Over every macro the M5 straps go from 2.7 to 0.9 um pitch, and one M6 pair
# is added halfway between each two M6 pin pairs. The new M6 straps are not
# pins, so the slice's abstract keeps its pins.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m4    [$tech findLayer M4]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The new vias are those that the core grid placed at the same crossings.
set vias    [dict create]
set core_m5 [dict create VSS {} VDD {}]
set pin_m6  [dict create VSS {} VDD {}]
foreach net_name {VSS VDD} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict set vias [[[$box getBlockVia] getBottomLayer] getName] [$box getBlockVia]
            } elseif {[$box getTechLayer] eq $m5} {
                dict lappend core_m5 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                dict lappend pin_m6 $net_name [list [$box yMin] [$box yMax]]
            }
        }
    }
}

foreach layer {M4 M5} {
    if {![dict exists $vias $layer]} {
        utl::error FLW 951 "The core grid has no via from $layer up."
    }
}
set via_m4 [dict get $vias M4]
set via_m5 [dict get $vias M5]

set pin_rows  [lsort -integer -index 0 [dict get $pin_m6 VDD]]
set pin_pitch [expr {[lindex $pin_rows 1 0] - [lindex $pin_rows 0 0]}]
if {[llength $pin_rows] < 2 || $pin_pitch <= 0} {
    utl::error FLW 952 "No pitch found between the M6 supply pins."
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    utl::error FLW 953 "No macro found for the macro straps."
}

# -----------------------------------------------------------------------------
# Straps over each macro
# -----------------------------------------------------------------------------
# New pairs keep the core's order (VSS west of VDD, VSS south of VDD), widths
# and spacings, and fill the gaps between core pairs at a third of their
# pitch.
set strap_width  [expr {round(0.120 * $dbu)}]
set pair_spacing [expr {round(0.072 * $dbu)}]
set strap_pitch  [expr {round(0.900 * $dbu)}]
set edge_margin  [expr {round(0.500 * $dbu)}]
set centre_step  [expr {round(0.024 * $dbu)}]
set centre_reach [expr {round(0.200 * $dbu)}]
set pair_offset  [expr {($strap_width + $pair_spacing) / 2}]

set core_pairs {}
foreach strap [dict get $core_m5 VSS] {
    lappend core_pairs [expr {([lindex $strap 0] + [lindex $strap 2]) / 2 + $pair_offset}]
}
set core_pairs [lsort -integer -unique $core_pairs]

# Reports whether a strap centred at x keeps its spacing to every M5 strap
# in the list.
proc strap_fits {x straps width spacing} {
    foreach strap $straps {
        if {[lindex $strap 1] + $spacing > $x - $width / 2 && [lindex $strap 0] - $spacing < $x + $width / 2} {
            return 0
        }
    }
    return 1
}

set added_m5   0
set added_m6   0
set added_vias 0
foreach macro $macros {
    set outline [$macro getBBox]
    set left    [expr {[$outline xMin] + $edge_margin}]
    set right   [expr {[$outline xMax] - $edge_margin}]
    set bottom  [$outline yMin]
    set top     [$outline yMax]
    set centre  [expr {([$outline xMin] + [$outline xMax]) / 2}]

    # M5 strap centres of each net: the gaps between core pairs filled
    set new_m5 [dict create VSS {} VDD {}]
    set taken  {}
    foreach net_name {VSS VDD} {
        foreach strap [dict get $core_m5 $net_name] {
            lappend taken [list [lindex $strap 0] [lindex $strap 2] $net_name]
        }
    }
    foreach first [lrange $core_pairs 0 end-1] next [lrange $core_pairs 1 end] {
        set count [expr {round(double($next - $first) / $strap_pitch)}]
        for {set step 1} {$step < $count} {incr step} {
            set middle [expr {$first + $step * ($next - $first) / $count}]
            if {$middle - $pair_offset - $strap_width / 2 < $left || $middle + $pair_offset + $strap_width / 2 > $right} continue
            foreach net_name {VSS VDD} side {-1 1} {
                set x [expr {$middle + $side * $pair_offset}]
                dict lappend new_m5 $net_name $x
                lappend taken [list [expr {$x - $strap_width / 2}] [expr {$x + $strap_width / 2}] $net_name]
            }
        }
    }

    # The drop analysis draws a macro's current at the middle of its M4
    # stripes, so each net also gets a strap as near the centre line as the
    # spacing allows, unless one is already within 0.2 um of it.
    foreach net_name {VSS VDD} {
        set nearest [expr {$right - $left}]
        foreach strap $taken {
            if {[lindex $strap 2] eq $net_name} {
                set nearest [expr {min($nearest, abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $centre))}]
            }
        }
        if {$nearest <= $centre_reach} continue
        for {set step 0} {$step * $centre_step < $nearest} {incr step} {
            set fitted {}
            foreach x [list [expr {$centre - $step * $centre_step}] [expr {$centre + $step * $centre_step}]] {
                if {[strap_fits $x $taken $strap_width $pair_spacing]} {
                    set fitted $x
                    break
                }
            }
            if {$fitted ne ""} {
                dict lappend new_m5 $net_name $fitted
                lappend taken [list [expr {$fitted - $strap_width / 2}] [expr {$fitted + $strap_width / 2}] $net_name]
                break
            }
        }
    }

    foreach net_name {VSS VDD} {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

        # Macro supply stripes of this net
        set stripes {}
        foreach geometry [[$macro findITerm $net_name] getGeometries] {
            lassign $geometry layer rect
            if {$layer eq $m4} {
                lappend stripes [expr {([$rect yMin] + [$rect yMax]) / 2}]
            }
        }

        # Pin rows over the macro, and new M6 halfway to the next pin row
        set pin_centres {}
        set new_centres {}
        foreach pin [dict get $pin_m6 $net_name] {
            lassign $pin low high
            if {$low >= $bottom && $high <= $top} {
                lappend pin_centres [expr {($low + $high) / 2}]
            }
            set low  [expr {$low + $pin_pitch / 2}]
            set high [expr {$high + $pin_pitch / 2}]
            if {$low >= $bottom && $high <= $top} {
                odb::dbSBox_create $swire $m6 [$outline xMin] $low [$outline xMax] $high STRIPE
                lappend new_centres [expr {($low + $high) / 2}]
                incr added_m6
            }
        }

        # New M5 down to the stripes and up to every M6 row
        foreach x [dict get $new_m5 $net_name] {
            odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] $bottom [expr {$x + $strap_width / 2}] $top STRIPE
            incr added_m5
            foreach y $stripes {
                odb::dbSBox_create $swire $via_m4 $x $y STRIPE
                incr added_vias
            }
            foreach y [concat $pin_centres $new_centres] {
                odb::dbSBox_create $swire $via_m5 $x $y STRIPE
                incr added_vias
            }
        }

        # Core M5 up to the new M6
        foreach strap [dict get $core_m5 $net_name] {
            lassign $strap x_min y_min x_max y_max
            set x [expr {($x_min + $x_max) / 2}]
            if {$x < [$outline xMin] || $x > [$outline xMax]} continue
            foreach y $new_centres {
                if {$y > $y_min && $y < $y_max} {
                    odb::dbSBox_create $swire $via_m5 $x $y STRIPE
                    incr added_vias
                }
            }
        }
    }
}
puts "Macro straps: $added_m5 M5 and $added_m6 M6 straps, $added_vias vias over [llength $macros] macros"

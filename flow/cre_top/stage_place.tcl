# -----------------------------------------------------------------------------
# stage_place.tcl  North row's pin flops placed in the row channel
# -----------------------------------------------------------------------------
# Each bus of a north slice is registered by the slice's stage. The flops
# that drive a north slice's inputs stand in the row channel at the slice's
# pins, so that the wire across the south row ends at a flop (specification,
# section 8.2). This step, after the placement without pins, finds them by
# connectivity rather than by name, packs them into the channel's rows under
# their pins and locks them, so that the full global placement places the
# rest of the stage around them. place_release.tcl unlocks them after it,
# for repair and legalization.
#
# The flops that a slice's outputs drive are left to the placer. Locked in
# the channel as well, the credit return's flop took the stage's send
# decision with it, and its enables crossed the south row to the hold
# entries in the band (run ST-1: -264.8 ps at slow).
proc ::stage_flop_master {master} {
    return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

proc ::stage_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc ::place_stage_flops {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set slices {}
    set rows   {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cre_slice"} continue
        set box [$inst getBBox]
        lappend slices $inst
        dict set rows [$box yMin] [$box yMax]
    }
    if {[dict size $rows] != 2} {
        utl::error FLW 986 "Expected two slice rows, found [dict size $rows]."
    }
    lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
    set south_top [dict get $rows $south_bottom]

    # Channel rows: every placement row between the two slice rows.
    set channel {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
            lappend channel [list [$box yMin] [$box xMin] [$box xMax]]
        }
    }
    if {[llength $channel] == 0} {
        utl::error FLW 987 "No placement rows in the channel between the slice rows."
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]

    # Flops that drive the north slices' inputs, with the pin's x as target.
    set targets {}
    foreach slice $slices {
        if {[[$slice getBBox] yMin] != $north_bottom} continue
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![$iterm isInputSignal]} continue
            set found  {}
            set driver [::stage_driver $net]
            if {$driver ne "NULL" && [::stage_flop_master [[$driver getMaster] getName]]} {
                lappend found $driver
            } elseif {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                # SDFH has only QN, so a flop reaches the pin through an
                # inverter, which goes with it.
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal]} {
                        set flop [::stage_driver [$pin getNet]]
                        if {$flop ne "NULL" && [::stage_flop_master [[$flop getMaster] getName]]} {
                            lappend found $driver $flop
                        }
                    }
                }
            }
            if {[llength $found] == 0} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            foreach inst $found {
                if {![dict exists $targets [$inst getName]]} {
                    dict set targets [$inst getName] [list $x $inst]
                }
            }
        }
    }

    # Greedy packing by target x: each flop goes to the channel row where it
    # lands nearest its target, after the flops already packed there.
    set order {}
    dict for {name entry} $targets {
        lappend order $entry
    }
    set order [lsort -integer -index 0 $order]
    set cursors {}
    foreach row $channel {
        lappend cursors [lindex $row 1]
    }
    set moved 0
    set worst 0
    foreach entry $order {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set best  -1
        set best_x 0
        for {set i 0} {$i < [llength $channel]} {incr i} {
            lassign [lindex $channel $i] y xmin xmax
            set x [expr {max($target - $width / 2, [lindex $cursors $i])}]
            set x [expr {$xmin + (($x - $xmin + $site - 1) / $site) * $site}]
            if {$x + $width > $xmax} continue
            if {$best < 0 || abs($x - $target) < abs($best_x - $target)} {
                set best $i
                set best_x $x
            }
        }
        if {$best < 0} {
            utl::error FLW 988 "The row channel has no room left for [$inst getName]."
        }
        lassign [lindex $channel $best] y
        lset cursors $best [expr {$best_x + $width}]
        $inst setOrient R0
        $inst setLocation $best_x $y
        $inst setPlacementStatus LOCKED
        set worst [expr {max($worst, abs($best_x - $target))}]
        incr moved
    }
    puts [format "Flops and inverters at north slice inputs locked in the row channel: %d, largest offset from the pin %.2f um" \
        $moved [expr {double($worst) / $dbu}]]
}

# The hook after the placement without pins: the stage flops first, so that
# the scan chains are threaded through them where they now stand.
::place_stage_flops
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# results_region.tcl  Results buffer placed under the results pins
# -----------------------------------------------------------------------------
# The drain's results buffer (two entries of 544 bits, read through AND-OR
# multiplexers by one-hot selects) drives res_header, res_payload and
# res_valid (545 ports, 15 of res_header's bits tied low), whose pins lie at
# the die's south edge within 60 um of its centre (pins.tcl). Left to
# itself the placer puts each 16-bit group's multiplexers at the median of
# its entry flops, which follow the lanes across about 200 to 545 um, up to
# 146 um from the group's pins, and each read select lands where it is
# left; the output paths then swung by about 80 ps from one placement to
# the next (runs RP-1a and RP-1b). A scratch move of each group's
# multiplexers, entries and selects under its pins took those ports from
# -80.7 to -4.8 ps on MS-5's tree (run RP-4).
#
# Before the global placement that follows pin placement, the buffer's
# cells are set in rows under the pins, ordered by the mean position of the
# pins that each one reaches, and held FIRM, so that the placer puts the
# rest of the design round them; results_release.tcl frees them again after
# it, for the resizer and the legalizer. A placement region would do the
# same, but the global placer counted 12,440 um2 of row gaps into a region
# of 1,199 um2 here and diverged (trial TV-1).
#
# Members, found from the netlist rather than by name: every cell in the
# combinational fan-in of each results output port back to and including
# the flops that launch it (entries, read selects, res_valid), and for each
# such flop the cell driving its D pin where that cell drives nothing else
# (the entries' load-enable logic, the selects' toggles).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::results_is_flop {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc ::results_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Read selects without synthesis buffers
# -----------------------------------------------------------------------------
# Synthesis drives each read select's 16 multiplexers and its toggle through
# two BUFx2 in series behind the x1 flop, which cost 130 ps of the 342 ps
# from the select to the results pin at slow (trial TV-5, placement: the
# flop 61.6 ps, the buffers 59.4 and 71.1 ps). The flop and its loads lie
# within a few microns here, so those buffers are removed before placement
# and the resizer buffers or sizes the net on its placed load.
set select_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_drain\.select_(zero|one)\\?\[\d+\\?\]} [$inst getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^BUFx} [[$load getMaster] getName]]} continue
            lappend select_buffers [$load getName]
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
# remove_buffers with no argument would remove every buffer of the design.
if {[llength $select_buffers] == 0} {
    utl::error FLW 976 "Results region: no synthesis buffer found behind the read selects."
}
remove_buffers {*}$select_buffers
puts "Read-select buffers removed: [llength $select_buffers]"

# -----------------------------------------------------------------------------
# Members and the pins each one reaches
# -----------------------------------------------------------------------------
set reach   [dict create]
set members [dict create]
set flops   {}
set ports 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(res_valid|res_header|res_payload)(\[|$)} [$bterm getName]]} continue
    incr ports
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set stack [list [list [results_driver [$bterm getNet]] 0]]
    set seen  [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] inst depth
        set stack [lrange $stack 0 end-1]
        if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
        if {[[$inst getMaster] isBlock]} continue
        if {$depth > 8} {
            utl::error FLW 946 "Results region: the fan-in of [$bterm getName] is deeper than 8 cells at [$inst getName]."
        }
        dict set seen [$inst getName] 1
        if {![dict exists $reach [$inst getName]]} {
            dict set members [$inst getName] $inst
            if {[results_is_flop $inst]} {
                lappend flops $inst
            }
        }
        dict lappend reach [$inst getName] $pin_x
        if {[results_is_flop $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend stack [list [results_driver [$iterm getNet]] [expr {$depth + 1}]]
        }
    }
}
if {$ports != 1 + 32 + 512} {
    utl::error FLW 945 "Results region: expected 545 results output ports, found $ports."
}

# The flops that capture res_ready join them at its pin. Of the 71 such
# flops all but the drain's finish flag were members already, and that flag,
# left to the placer beside the job table that reads it, took res_ready 290
# um across the band (trial TV-6, placement: -37.2 ps at slow).
set ready_port [$block findBTerm res_ready]
set box [$ready_port getBBox]
set ready_x [expr {([$box xMin] + [$box xMax]) / 2}]
set stack [list [list [$ready_port getNet] 0]]
set seen  [dict create]
set ready_flops 0
while {[llength $stack]} {
    lassign [lindex $stack end] net depth
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[results_is_flop $inst]} {
            if {![dict exists $reach [$inst getName]]} {
                dict set members [$inst getName] $inst
                dict lappend reach [$inst getName] $ready_x
                lappend flops $inst
                incr ready_flops
            }
            continue
        }
        if {$depth >= 8} {
            utl::error FLW 977 "Results region: res_ready reaches further than 8 cells, at [$inst getName]."
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend stack [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
}
if {$ready_flops > 16} {
    utl::error FLW 978 "Results region: res_ready reaches $ready_flops flops outside the results buffer, more than 16."
}
puts "Flops that capture res_ready added: $ready_flops"

set targets [dict create]
dict for {name xs} $reach {
    set inst [dict get $members $name]
    set total 0.0
    foreach x $xs {
        set total [expr {$total + $x}]
    }
    dict set targets $name [list $inst [expr {$total / [llength $xs]}]]
}

# Single-load drivers of the flops' data inputs, at their flop's position
set feeders 0
foreach flop $flops {
    set pin [$flop findITerm D]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    set driver [results_driver $net]
    if {$driver eq "NULL" || [dict exists $targets [$driver getName]]} continue
    if {[[$driver getMaster] isBlock] || [results_is_flop $driver]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks != 1 || [llength [$net getBTerms]]} continue
    dict set targets [$driver getName] [list $driver [lindex [dict get $targets [$flop getName]] 1]]
    incr feeders
}

# -----------------------------------------------------------------------------
# Rows under the pin window
# -----------------------------------------------------------------------------
set row_site [[lindex [$block getRows] 0] getSite]
set row_h    [$row_site getHeight]
set site_w   [$row_site getWidth]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set centre   [expr {([$die xMin] + [$die xMax]) / 2}]
set x1       [expr {($centre - 60 * $dbu) / $site_w * $site_w}]
set x2       [expr {($centre + 60 * $dbu) / $site_w * $site_w}]
set y1       [expr {[$core yMin] + $::env(RESULTS_REGION_FOOT_ROWS) * $row_h}]

set area 0
dict for {name entry} $targets {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set rows [expr {int(ceil($area / $::env(RESULTS_REGION_DENSITY) / ($x2 - $x1) / $row_h))}]
set y2   [expr {$y1 + $rows * $row_h}]

set orients [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= $y1 && $row_y < $y2} {
        dict set orients $row_y [$row getOrient]
    }
}
if {[dict size $orients] != $rows} {
    utl::error FLW 947 "Results region: found [dict size $orients] rows of the $rows needed under the pins."
}

# Columns of one cell a row, in order of target, spread over the window
set order {}
dict for {name entry} $targets {
    lappend order [list [lindex $entry 1] $name [lindex $entry 0]]
}
set order [lsort -real -index 0 [lsort -index 1 $order]]
set columns {}
for {set first 0} {$first < [llength $order]} {incr first $rows} {
    set column [lrange $order $first [expr {$first + $rows - 1}]]
    set width 0
    foreach entry $column {
        set width [expr {max($width, [[[lindex $entry 2] getMaster] getWidth])}]
    }
    lappend columns [list $width $column]
}
set used 0
foreach column $columns {
    set used [expr {$used + [lindex $column 0]}]
}
set spare [expr {($x2 - $x1 - $used) / [llength $columns] / $site_w * $site_w}]
if {$spare < 0} {
    utl::error FLW 948 "Results region: its cells need [expr {double($used) / $dbu}] um of columns in [expr {double($x2 - $x1) / $dbu}] um."
}

set x $x1
foreach column $columns {
    lassign $column width cells
    set y $y1
    foreach entry $cells {
        set inst [lindex $entry 2]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbBoolProperty_create $inst held_for_placement 1
        set y [expr {$y + $row_h}]
    }
    set x [expr {$x + $width + $spare}]
}

# -----------------------------------------------------------------------------
# Clock multiplexer beside the clock pin
# -----------------------------------------------------------------------------
# The clock pin lies in the same window, and with the rows above it taken
# the placer put the multiplexer 255 um west of it (trial TV-2, at 42.0 um
# against the pin's 297.2 um). The tree's repair then buffered the port's
# net, and the global route's repair, which frees the port's one load to
# buffer test_mode's net into the multiplexer, freed that buffer instead and
# stopped (RSZ-3006). The multiplexer is held in the lowest row at the pin.
set clock_port [$block findBTerm clk]
set clock_loads [[$clock_port getNet] getITerms]
if {[llength $clock_loads] != 1} {
    utl::error FLW 954 "Results region: the clock port drives [llength $clock_loads] pins, not one multiplexer."
}
set clock_mux [[lindex $clock_loads 0] getInst]
set box [$clock_port getBBox]
set lowest_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]] 0 0]
$clock_mux setOrient [$lowest_row getOrient]
$clock_mux setLocation [expr {([$box xMin] + [$box xMax]) / 2 / $site_w * $site_w}] [lindex [$lowest_row getOrigin] 1]
$clock_mux setPlacementStatus FIRM
odb::dbBoolProperty_create $clock_mux held_for_placement 1

set summary [format "Results buffer: %d cells (%d flops, %d data-input drivers) of %.1f um2 from %d ports, held in %.3f %.3f %.3f %.3f um (%d rows, %d columns) at %.0f%%" \
    [dict size $targets] [llength $flops] $feeders [expr {$area / $dbu / $dbu}] $ports \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
    $rows [llength $columns] [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]]
puts $summary
set report [open $::env(REPORTS_DIR)/results_region.txt w]
puts $report $summary
close $report

# -----------------------------------------------------------------------------
# results_region.tcl  The results buffer held under the results pins
# -----------------------------------------------------------------------------
# The drain's results buffer (two entries of 544 bits, read through AND-OR
# multiplexers by one-hot selects) drives res_header, res_payload and
# res_valid (545 ports, 15 of res_header's bits tied low), whose pins lie at the die's south edge within 60 um of its
# centre (pins.tcl). Left to itself the placer puts each 16-bit group's
# multiplexers at the median of its entry flops, which follow the lanes
# across about 200 to 545 um, up to 146 um from the group's pins, and each
# read select lands where it is left; the output paths then swung by about
# 80 ps from one placement to the next (runs RP-1a and RP-1b). A scratch
# move of each group's multiplexers, entries and selects under its pins
# took those ports from -80.7 to -4.8 ps on MS-5's tree (run RP-4).
#
# Here the buffer becomes a placement group with a region under the pins,
# from the pin window's west end to its east end and from a strip left for
# the port buffers up to the height that the members fill at
# RESULTS_REGION_DENSITY, under the placement density so that the global
# placer can spread them. The placers treat such a region as a fence: the
# members stay inside it and other cells stay out (a trial on the flow's
# own small example, gcd: 32 members inside, no other cell inside, after
# detailed placement). On the top's synthesized netlist of the change's
# commit, read by a script of the trial, the fan-in below found 1,805 cells
# (1,127 flops: 1,058 entry bits, 68 selects, res_valid) at depth 2 at most,
# and 1,127 single-load data-input drivers.
#
# Members, found from the netlist rather than by name: every cell in the
# combinational fan-in of each results output port back to and including
# the flops that launch it (entries, read selects, res_valid), and for each
# such flop the cell driving its D pin where that cell drives nothing else
# (the entries' load-enable multiplexers, the selects' toggles). The script
# runs before the first global placement and again before the second; the
# second finds the region in the database and leaves it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[$block findRegion results_buffer] ne "NULL"} {
    puts "Results region: kept from the previous step"
    return
}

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

# Fan-in from the results outputs, through combinational cells, to flops
set members [dict create]
set flops   {}
set ports   0
set stack   {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(res_valid|res_header|res_payload)(\[|$)} [$bterm getName]]} continue
    incr ports
    lappend stack [list [results_driver [$bterm getNet]] 0]
}
if {$ports != 1 + 32 + 512} {
    utl::error FLW 945 "Results region: expected 545 results output ports, found $ports."
}
while {[llength $stack]} {
    lassign [lindex $stack end] inst depth
    set stack [lrange $stack 0 end-1]
    if {$inst eq "NULL" || [dict exists $members [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} continue
    if {$depth > 8} {
        utl::error FLW 946 "Results region: the fan-in of the results ports is deeper than 8 cells at [$inst getName]."
    }
    dict set members [$inst getName] $inst
    if {[results_is_flop $inst]} {
        lappend flops $inst
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend stack [list [results_driver [$iterm getNet]] [expr {$depth + 1}]]
    }
}

# Single-load drivers of the flops' data inputs
set feeders 0
foreach flop $flops {
    set pin [$flop findITerm D]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    set driver [results_driver $net]
    if {$driver eq "NULL" || [dict exists $members [$driver getName]]} continue
    if {[[$driver getMaster] isBlock] || [results_is_flop $driver]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks != 1 || [llength [$net getBTerms]]} continue
    dict set members [$driver getName] $driver
    incr feeders
}

set area 0.0
dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Region: the pin window of pins.tcl, above a strip for the port buffers
set die     [$block getDieArea]
set core    [$block getCoreArea]
set centre  [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set row     [[lindex [$block getRows] 0] getSite]
set row_h   [expr {double([$row getHeight]) / $dbu}]
set site_w  [expr {double([$row getWidth]) / $dbu}]
set density $::env(RESULTS_REGION_DENSITY)
set x1      [expr {round(($centre - 60.0) / $site_w) * $site_w}]
set x2      [expr {round(($centre + 60.0) / $site_w) * $site_w}]
set y1      [expr {double([$core yMin]) / $dbu + $::env(RESULTS_REGION_FOOT_ROWS) * $row_h}]
set rows    [expr {int(ceil($area / $density / ($x2 - $x1) / $row_h))}]
set y2      [expr {$y1 + $rows * $row_h}]

set lowest 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lowest [expr {min($lowest, double([[$inst getBBox] yMin]) / $dbu)}]
}
if {$y2 > $lowest - 2.0} {
    utl::error FLW 947 [format "Results region: its top edge %.3f um reaches the lowest block at %.3f um." $y2 $lowest]
}

set region [odb::dbRegion_create $block results_buffer]
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region results_buffer]
dict for {name inst} $members {
    $group addInst $inst
}

set summary [format "Results region: %d cells (%d flops, %d data-input drivers) of %.1f um2 from %d ports, in %.3f %.3f %.3f %.3f um (%d rows) at %.0f%%" \
    [dict size $members] [llength $flops] $feeders $area $ports $x1 $y1 $x2 $y2 $rows \
    [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
puts $summary
set report [open $::env(REPORTS_DIR)/results_region.txt w]
puts $report $summary
close $report

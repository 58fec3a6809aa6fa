# -----------------------------------------------------------------------------
# route_facts.tcl  Paths, clock depth and M7 use of a routed top
# -----------------------------------------------------------------------------
# Run through ORFS's run target with one corner loaded (CORNERS), on the
# database named by FACTS_DB (5_1_grt.odb by default), and writes its reports
# to FACTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 981 "route_facts.tcl wants one corner, not '$::env(CORNERS)'."
}
set database [expr {[info exists ::env(FACTS_DB)] ? $::env(FACTS_DB) : "5_1_grt.odb"}]
set sdc      [regsub {\.odb$} $database .sdc]
load_design $database $sdc
set corner  $::env(CORNERS)
set out     $::env(FACTS_DIR)
file mkdir $out

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set parasitics [expr {[string match 5_1* $database] ? "-global_routing" : "-placement"}]
# On global routes the estimate's layer RC is scaled as the repair sessions
# scale it (flow/cre_top/route_rc.tcl), so that the gate reads what they do.
if {$parasitics eq "-global_routing" && ![info exists ::env(FACTS_SPEF)]} {
    source [file join $::env(TOP_FLOW_DIR) route_rc.tcl]
    route_estimate_rc
}
if {[info exists ::env(FACTS_SPEF)]} {
    read_spef $::env(FACTS_SPEF)
} else {
    estimate_parasitics $parasitics
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(FACTS_SPEF)]} {
    estimate_parasitics $parasitics
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary [open $out/summary_$corner.txt w]
puts $summary "database $database, corner $corner"
puts $summary "setup wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $summary "setup tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts $summary "setup violating endpoints [sta::endpoint_violation_count max]"
puts $summary "hold wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
puts $summary "hold violating endpoints [sta::endpoint_violation_count min]"

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
foreach kind {max min} {
    report_checks -path_delay $kind -group_path_count 3000 -endpoint_path_count 1 \
        -format end > $out/endpoints_${kind}_$corner.rpt
    report_checks -path_delay $kind -group_path_count 5 -format full_clock_expanded \
        -fields {cap slew fanout} > $out/paths_${kind}_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.rpt

# -----------------------------------------------------------------------------
# Slice pin groups
# -----------------------------------------------------------------------------
# Worst path through each pin group of the south and the north row.
set groups {ret_high ret_low ret_valid credit_return idle init_done bist_fail scan_out
            upd_data upd_row upd_valid upd_format drn_row drn_valid ret_pop
            bist_address bist_data bist_write bist_read bist_expect bist_compare bist_select
            scan_in scan_en test_mode rst}
set slice_report $out/slice_pins_$corner.rpt
close [open $slice_report w]
foreach row {0 1} {
    foreach group $groups {
        set pins {}
        foreach index {0 1 2 3 4 5 6 7} {
            if {$index % 2 != $row} continue
            lappend pins {*}[get_pins -quiet "g_slice\\\[$index\\\].u_slice/${group}*"]
        }
        if {![llength $pins]} continue
        foreach kind {max min} {
            set channel [open $slice_report a]
            puts $channel "=== row $row group $group $kind"
            close $channel
            report_checks -path_delay $kind -through $pins -format full_clock_expanded \
                -fields {cap slew fanout} -digits 1 >> $slice_report
        }
    }
}

# -----------------------------------------------------------------------------
# Clock arrival by sink group
# -----------------------------------------------------------------------------
sta::find_timing
proc arrival_ps {pin kind} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise $kind]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name -> group]} {
    } else {
        set group other
    }
    set value [arrival_ps $pin max]
    if {$value eq ""} continue
    dict lappend arrivals $group $value
}
foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins "g_slice\\\[$index\\\].u_slice/clk"]
    set value [arrival_ps $pin max]
    dict lappend arrivals [expr {$index % 2 ? "slice_north" : "slice_south"}] $value
}
set clocks [open $out/clock_groups_$corner.txt w]
puts $clocks [format "%-20s %7s %9s %9s %9s" group sinks minimum mean maximum]
dict for {group values} $arrivals {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts $clocks [format "%-20s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
        [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# Named stages of the tree
puts $clocks ""
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp {^clock_(slice|root|register)} $inst]} continue
    set pin [get_pins -quiet $inst/A]
    if {![llength $pin]} continue
    puts $clocks [format "%-44s %9.1f" $inst [arrival_ps $pin max]]
}
close $clocks

# -----------------------------------------------------------------------------
# M7 use of the nets to the slices
# -----------------------------------------------------------------------------
# For each net on a slice pin: its guide length on each layer, and whether an
# M7 guide lies over a slice of the other row (the north row's nets crossing
# the south row).
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend outlines [list $index [$inst getBBox]]
}

set wires [open $out/slice_nets_$corner.csv w]
puts $wires "net,slice,row,pin,length_um,M2,M3,M4,M5,M6,M7,m7_over_other_row"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    set row [expr {$index % 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set lengths [dict create M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
        set over 0
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [[$guide getLayer] getName]
            set long  [expr {max([$box dx], [$box dy]) / double($units)}]
            if {[dict exists $lengths $layer]} {
                dict incr lengths $layer [expr {int($long)}]
            }
            if {$layer ne "M7"} continue
            foreach outline $outlines {
                lassign $outline other box_other
                if {$other % 2 == $row} continue
                if {[$box xMax] > [$box_other xMin] && [$box xMin] < [$box_other xMax] &&
                    [$box yMax] > [$box_other yMin] && [$box yMin] < [$box_other yMax]} {
                    set over 1
                }
            }
        }
        set total 0
        dict for {layer value} $lengths {
            incr total $value
        }
        puts $wires [join [list [$net getName] $index $row [[$iterm getMTerm] getName] $total \
            {*}[dict values $lengths] $over] ,]
    }
}
close $wires
close $summary

# -----------------------------------------------------------------------------
# Hold buffers by cause
# -----------------------------------------------------------------------------
# Each hold buffer is followed through buffers to the pins it serves, and
# counted by the kind of the first of them: a scan input, a data input of a
# register, a slice pin, a macro or an output port.
proc load_kinds {net} {
    set kinds {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                continue
            }
            if {$master eq "cre_slice"} {
                lappend kinds "slice pin [regsub {\[.*} $pin {}]"
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                lappend kinds "scan input [lindex [split [$inst getName] .] 0]"
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                lappend kinds "register data [lindex [split [$inst getName] .] 0]"
            } else {
                set name [$inst getName]
                lappend kinds "logic [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : {at the top level}}]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend kinds "output port"
        }
    }
    return [lsort -unique $kinds]
}

set causes [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && ![string match hold* [[$iterm getInst] getName]]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {[llength [$input getBTerms]]} {
        set driver "port [[lindex [$input getBTerms] 0] getName]"
    }
    # Count each buffer once, by the first load kind it serves
    set kinds [load_kinds [[$inst findITerm Y] getNet]]
    set kind [expr {[llength $kinds] ? [lindex $kinds 0] : "none"}]
    if {[string match "port *" $driver]} {
        set kind "from input port: $kind"
    }
    dict incr causes $kind
    incr total
}
set channel [open $out/hold_buffers_$corner.txt w]
puts $channel "hold buffers: $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
    puts $channel [format "%6d  %s" $count $kind]
}
close $channel

# -----------------------------------------------------------------------------
# North row's nets, followed through buffers
# -----------------------------------------------------------------------------
# Each net chain between a north-row pin and the first cell that is not a
# buffer: whether any of its nets crosses a south-row slice on M7, and the
# chain's guide length.
proc guide_facts {net south} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    set over 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / double($units)}]
        if {[[$guide getLayer] getName] ne "M7"} continue
        foreach other $south {
            if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
                [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
                set over 1
            }
        }
    }
    return [list $length $over]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    if {$index % 2 == 0} {
        lappend south [$inst getBBox]
    }
}

set chains [open $out/north_chains_$corner.csv w]
puts $chains "slice,pin,direction,nets,buffers,length_um,crosses_on_m7"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    if {$index % 2 == 0} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk}} continue
        set length 0.0
        set over 0
        set nets 0
        set buffers 0
        if {[$iterm isOutputSignal]} {
            set direction out
            while {$net ne "NULL" && $nets < 40} {
                lassign [guide_facts $net $south] piece crossed
                set length [expr {$length + $piece}]
                set over [expr {$over || $crossed}]
                incr nets
                set next NULL
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [llength [$net getITerms]] == 2 &&
                        [string match BUF* [[[$load getInst] getMaster] getName]]} {
                        set next [[[$load getInst] findITerm Y] getNet]
                        incr buffers
                    }
                }
                set net $next
            }
        } else {
            set direction in
            while {$net ne "NULL" && $nets < 40} {
                lassign [guide_facts $net $south] piece crossed
                set length [expr {$length + $piece}]
                set over [expr {$over || $crossed}]
                incr nets
                set driver [net_driver $net]
                set net NULL
                if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set net [[[$driver getInst] findITerm A] getNet]
                    incr buffers
                }
            }
        }
        puts $chains [join [list $index $pin $direction $nets $buffers [format %.1f $length] $over] ,]
    }
}
close $chains
puts "Facts written to $out"

# -----------------------------------------------------------------------------
# clock_report.tcl  Clock latencies of the top at one corner
# -----------------------------------------------------------------------------
# One corner is loaded at a time, so that the slice views and the divided
# clock keep their own latencies.
set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "Clock report at the $corner corner on $stage"

# -----------------------------------------------------------------------------
# Latency and skew
# -----------------------------------------------------------------------------
# The internal latency is the slices' own tree, from their views.
report_clock_latency -include_internal_latency
report_clock_skew

# -----------------------------------------------------------------------------
# Arrival by branch
# -----------------------------------------------------------------------------
# Each register is counted under the first clock gate or multiplexer above
# it, found by walking up through the tree's buffers.
proc branch_of {net} {
    global branch_cache
    set name [$net getName]
    if {[info exists branch_cache($name)]} {
        return $branch_cache($name)
    }
    set result "undriven"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [$inst findITerm A]
            set result [branch_of [$input getNet]]
        } else {
            set result "[$inst getName] ($master)"
        }
    }
    set branch_cache($name) $result
    return $result
}

proc arrival_ps {pin} {
    sta::find_timing
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "cre_slice"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} continue
    lappend arrivals([branch_of $net]) $arrival
}

puts [format "%-52s %7s %8s %8s %8s" Branch Sinks Min Mean Max]
foreach branch [lsort [array names arrivals]] {
    set values $arrivals($branch)
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts [format "%-52s %7d %8.1f %8.1f %8.1f" $branch [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

puts "Arrival at each slice clock pin"
foreach cell [get_cells -filter "ref_name == cre_slice" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    puts [format "  %-28s %8.1f" [get_full_name $pin] [arrival_ps $pin]]
}

# -----------------------------------------------------------------------------
# Clock nets across a slice row
# -----------------------------------------------------------------------------
source [file join $::env(TOP_FLOW_DIR) row_crossings.tcl]
report_clock_crossings [row_geometry]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -format full_clock_expanded -fields {fanout}
report_check_types -max_slew -max_capacitance -violators

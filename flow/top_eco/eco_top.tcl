# -----------------------------------------------------------------------------
# eco_top.tcl  Timing repair on the routed top, one corner a session
# -----------------------------------------------------------------------------
# The common ECO session (flow/common/eco_timing.tcl) routes the routed
# database globally before its repair. On the top, with pin access left out
# as the slice's ECO stage has it, that route took none of the routed nets
# (GRT-0014: 0 nets), repair_design saw no slew miss against the
# extraction's 471, and the incremental route after the repair stopped with
# GRT-0232 (trial OF-E on OF-R's database). This session follows the order
# of an ECO round on a routed database instead: the extraction of a session
# of its own, the fillers out, an incremental global route opened with the
# top's route settings, the repair, the moved cells legalized, the wires of
# every changed net taken off, the incremental route closed and the changed
# nets routed in detail. Nets that the repair changes are timed from the
# placement estimate until the session ends; the final stage extracts the
# whole database again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 991 "eco_top.tcl wants one corner, not '$::env(CORNERS)'."
}
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

puts "ECO input at $::env(CORNERS)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > \
    $::env(REPORTS_DIR)/5_4_eco_electrical_before_$::env(CORNERS).rpt
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
puts "hold violating endpoints: [sta::endpoint_violation_count min]"

# -----------------------------------------------------------------------------
# Net snapshot
# -----------------------------------------------------------------------------
# A net keeps its wires only if its pins, their cells and their places are
# unchanged by the repair.
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $items]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

set before [dict create]
foreach net [signal_nets $block] {
    dict set before [$net getName] [net_signature $net]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
source [file join $::env(TOP_FLOW_DIR) global_route.tcl]
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# Slew and load first, against the extraction: the routed top read 471
# slew or load misses at slow where its global route read 8 (OF-R, OF-S).
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

clear_gaps
detailed_placement
check_placement -verbose

set changed 0
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO nets to route again: $changed"
global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_eco_$::env(CORNERS).rpt

puts "ECO repair at $::env(CORNERS), changed nets on estimates"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Detailed routing of the changed nets
# -----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$::env(CORNERS).rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

source [file join $::env(ECO_COMMON_DIR) route_retry.tcl]
route_with_retry $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    utl::error FLW 992 "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

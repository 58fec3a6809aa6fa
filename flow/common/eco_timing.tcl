# -----------------------------------------------------------------------------
# eco_timing.tcl  Timing repair on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global routes and extracted parasitics
# -----------------------------------------------------------------------------
# The routed database keeps no global routes, which the repair needs to
# estimate the nets it changes. Every other net is timed from the extraction
# of a separate session, since extraction reorders the wires it reads.
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

puts "ECO input"
report_worst_slack -max
report_worst_slack -min
report_tns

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
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# Slew and capacitance first: extraction can raise a slew above the
# placement estimate, which timing repair leaves alone (4 pins at 0.343 ns
# against 0.32 ns at SS, run S-SO-8).
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Wires of changed nets
# -----------------------------------------------------------------------------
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

# -----------------------------------------------------------------------------
# Detailed routing of the changed nets
# -----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

source [file join [file dirname [info script]] route_retry.tcl]
route_with_retry $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
# Changed nets are timed here from their global routes. The final stage
# extracts the whole database again.
puts "ECO output"
report_worst_slack -max
report_worst_slack -min
report_tns

if {![design_is_routed]} {
    utl::error FLW 931 "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

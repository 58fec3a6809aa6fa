# -----------------------------------------------------------------------------
# route_hold.tcl  Repair on global-route parasitics, one corner a session
# -----------------------------------------------------------------------------
# Hold repaired after the tree on placement estimates is missed again on the
# global routes, where the gated branches and the port paths are longer
# (run GJ-4: -64.8 ps at slow on 393 endpoints, -88.8 ps at fast on 1,049).
# The session is started with CORNERS set to one corner, as for the repair
# after the tree (repair_corner.tcl), since with both corners loaded the
# register clock mixes their latencies (run T-CTS-7). The nets it changes are
# routed again, and the database 5_1_grt.odb is read and written in place.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 971 "route_hold.tcl wants one corner, not '$::env(CORNERS)'."
}

# REPAIR_STEPS names what the session repairs (hold by default). The shift
# step reads the shift constraints in place of the flow's. The flow holds
# test_mode at 0 and times the register port's inputs against clk_reg, so
# no session timed them in shift, where tck reaches their channel registers
# through the multiplexer and the register clock's gate, later than the
# tree's mean arrival that the inputs count from (run T-SO-10: hold -62.0 ps
# at SS on 70 endpoints).
set steps [expr {[info exists ::env(REPAIR_STEPS)] ? $::env(REPAIR_STEPS) : "hold"}]
if {"shift" in $steps} {
    if {$steps ne "shift"} {
        utl::error FLW 973 "The shift step takes a session of its own, not '$steps'."
    }
    set mode_sdc $::env(SHIFT_SDC)
    file copy -force $mode_sdc $::env(RESULTS_DIR)/5_1_shift.sdc
    load_design 5_1_grt.odb 5_1_shift.sdc
} else {
    set mode_sdc $::env(FLOW_SDC)
    load_design 5_1_grt.odb 5_1_grt.sdc
}
set_dont_use $::env(DONT_USE_CELLS)

# The incremental route keeps the first route's layer settings only if they
# are given again. Without them it routed the clock nets that legalization
# touched on M2 and M3 through the column gaps, and a branch into the row
# channel reached its leaf buffers with 722 ps of slew (run ST-1: hold
# -94.7 ps at fast; -35.1 ps with the whole route run again under them).
source [file join $::env(TOP_FLOW_DIR) global_route.tcl]

# The estimate's layer RC is scaled to what the routed top's extraction
# reads (route_rc.tcl).
source [file join $::env(TOP_FLOW_DIR) route_rc.tcl]
route_estimate_rc

# As after the tree, the port budgets count from the mean arrival of the
# propagated clocks, so the constraints are read again once they are.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "Repair on global routes at corner $::env(CORNERS): $steps"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
puts "setup violating endpoints: [sta::endpoint_violation_count max]"

# Setup is repaired on global routes at slow as well, since the tree's
# repair read placement estimates and the routes then cost 66 ps (run ST-2:
# -3.6 ps after the tree, -69.7 ps on global routes). The setup repair keeps
# every buffer: with buffer removal the incremental route stopped after 200
# rounds with an edge usage of 65534 (GRT-0228, trial ST-2S at -43.6 ps).
global_route -start_incremental
foreach step $steps {
    switch -- $step {
        setup   {
            set ::env(SKIP_BUFFER_REMOVAL) 1
            repair_timing_helper -setup
        }
        hold    { repair_timing_helper -hold }
        shift   { repair_timing_helper -hold }
        default { utl::error FLW 972 "Unknown repair step '$step'." }
    }
}

# Hold buffers and the moves of legalization leave a few slews over the
# limit (run GK-1: 24 pins at slow after the last session), which the
# route gate refuses, so slew and load are repaired once more.
repair_design_helper
clear_gaps
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_$::env(CORNERS).rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

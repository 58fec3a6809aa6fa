# -----------------------------------------------------------------------------
# repair_corner.tcl  Timing repair after the tree, one corner a session
# -----------------------------------------------------------------------------
# The session is started with CORNERS set to one corner, so that the register
# clock clk_reg, generated at the register clock gate, takes that corner's
# latency alone, as sign-off reads it. With both corners loaded, its latency
# mixed them, and repair buffered hold misses that neither corner has
# (run T-CTS-7). REPAIR_STEPS names what this session repairs: setup, hold or
# both. The database 4_1_cts.odb is read and written in place.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 961 "repair_corner.tcl wants one corner, not '$::env(CORNERS)'."
}
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the mean arrival of the finished tree at this
# corner, so the constraints are read again once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Repair at corner $::env(CORNERS): $::env(REPAIR_STEPS)"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
puts "setup violating endpoints: [sta::endpoint_violation_count max]"

foreach step $::env(REPAIR_STEPS) {
    switch -- $step {
        setup   { repair_timing_helper -setup }
        hold    { repair_timing_helper -hold }
        default { utl::error FLW 962 "Unknown repair step '$step'." }
    }
}
clear_gaps
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -format full_clock_expanded -fields {fanout}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb

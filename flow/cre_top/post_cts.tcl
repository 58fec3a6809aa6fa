# -----------------------------------------------------------------------------
# post_cts.tcl  Clock balance, port budgets and repair
# -----------------------------------------------------------------------------
$::clock_root setDoNotTouch 1

# -----------------------------------------------------------------------------
# Gated branches and slice clocks
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# The port budgets count from the mean arrival of the finished tree.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -format full_clock_expanded -fields {fanout}

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

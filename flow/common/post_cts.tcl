# -----------------------------------------------------------------------------
# post_cts.tcl  Port budgets from the built tree, then timing repair
# -----------------------------------------------------------------------------
# The budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min

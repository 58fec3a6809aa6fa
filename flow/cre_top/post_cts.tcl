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
source $::env(TOP_FLOW_DIR)/scan_restitch.tcl

# The port budgets count from the mean arrival of the finished tree.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------
# Timing is repaired after this step, one corner a session (repair_corner.tcl):
# with both corners loaded, the register clock clk_reg, generated at the
# register clock gate, took its latency from both corners at once (the slow
# tree against a fast launch), and repair buffered about 300 ps of hold on
# crossings between clk and clk_reg that neither corner has alone (run
# T-CTS-7: -281.86 ps after repair, 8,038 hold buffers; the same database
# read one corner a session: +12.4 ps and +39.9 ps on those crossings).
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -format full_clock_expanded -fields {fanout}

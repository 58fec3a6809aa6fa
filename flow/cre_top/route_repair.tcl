# -----------------------------------------------------------------------------
# route_repair.tcl  Slew and capacitance repair on global-route parasitics
# -----------------------------------------------------------------------------
# Placement repair buffers a net by its straight length. Between the slice
# rows and the south band the routes go round the slices through the gaps
# between the columns, and one such net, 73 fF behind a BUFx3, took 470 ps
# on global-route parasitics (run GJ-3: slice 1's credit_return into the
# ingress). Its slew and load are over the limits there, so repair_design on
# the routes buffers it. The flow's own repair at global route stays off
# (SKIP_INCREMENTAL_REPAIR), since its timing repair would repair hold with
# both corners loaded, where the register clock mixes their latencies (runs
# T-CTS-7, HT-1); repair_design touches no hold path. The nets it changes
# are routed again, and the guides written again for the detailed route.
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
source [file join $::env(TOP_FLOW_DIR) route_rc.tcl]
route_estimate_rc
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/route_repair_before.rpt

# test_mode is static in every mode but must meet the slew limit all the
# same; its net reached 883 ps at slice 3's pin on global routes (run
# T-GR-13), since the flow SDC holds it by case analysis and the resizer
# skips a constant net. As at placement (test_mode.tcl), the case analysis
# is lifted and the clock multiplexer freed for this repair alone.
unset_case_analysis [get_ports test_mode]
set clock_root [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
$clock_root setDoNotTouch 0
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
source [file join $::env(TOP_FLOW_DIR) clock_root.tcl]

global_route -start_incremental
clear_gaps
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/route_repair_after.rpt
write_guides $::env(RESULTS_DIR)/route.guide

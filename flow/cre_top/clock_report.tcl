# -----------------------------------------------------------------------------
# clock_report.tcl  Slow-corner clock latencies of the top after the tree
# -----------------------------------------------------------------------------
# Only the slow corner is loaded, so that the slice views and the divided
# clock keep their own latencies.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Latency and skew
# -----------------------------------------------------------------------------
# The internal latency is the slices' own tree, from their views.
report_clock_latency -include_internal_latency
report_clock_skew

puts "Arrival at each slice clock pin"
foreach cell [get_cells -filter "ref_name == cre_slice" *] {
    report_arrival [get_pins -of_objects $cell -filter "name == clk"]
}

report_worst_slack -max
report_worst_slack -min
report_tns

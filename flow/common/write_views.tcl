# -----------------------------------------------------------------------------
# write_views.tcl  Abstract and timing view of a hardened block
# -----------------------------------------------------------------------------
# One session writes one corner's Liberty view. With several corners loaded
# the fast view gets the slow clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views  $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(LAYER_PARASITICS_FILE)

# The flow constraints give the clock port no driver, which the timing model
# would otherwise add to every arc.
set ::clock_tree_built [string match {[4-6]_*} $source]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# -----------------------------------------------------------------------------
# write_views.tcl  Abstract, timing view, netlist and SPEF of a block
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

# -----------------------------------------------------------------------------
# Constraints without input drivers
# -----------------------------------------------------------------------------
# write_timing_model adds a port's driving cell into every arc from it, and
# the top times its own drivers, so the flow constraints are read here with
# their set_driving_cell lines taken out.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set view_sdc $views/${design}_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built [string match {[4-6]_*} $source]
read_sdc $view_sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed database is extracted. The SPEF is read back so that the loads the
# constraints set after it are timed with it.
if {[string match {6_*} $source]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}

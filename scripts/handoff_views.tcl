# -----------------------------------------------------------------------------
# handoff_views.tcl  Hand-off views of a routed database, one corner
# -----------------------------------------------------------------------------
# One session writes one corner. With several corners loaded the fast
# Liberty view gets the slow clock-to-output, which hides hold at the next
# level up.
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set views  $::env(HANDOFF_WRITE)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
source $::env(LAYER_PARASITICS_FILE)

# The top's final report gives M8 and M9 their resistance before extraction,
# since the platform gives them none.
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne ""} {
    source $::env(PRE_FINAL_REPORT_TCL)
}

# -----------------------------------------------------------------------------
# Netlists and abstract
# -----------------------------------------------------------------------------
if {"verilog" in $views} {
    write_verilog $folder/$design.v
}
if {"verilog_pg" in $views} {
    write_verilog -include_pwr_gnd $folder/${design}_pg.v
}
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# As the flow's final report extracts, in a session that writes no database.
if {"spef" in $views} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/${design}_$corner.spef
    read_spef $folder/${design}_$corner.spef
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The constraints are read after the parasitics, so that the port budgets
# count from the clock arrivals on the extracted tree. They carry no input
# driver, since write_timing_model would add its delay into every arc.
if {"liberty" in $views} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_MODEL_SDC)
    set_propagated_clock [all_clocks]

    # Only the port clocks lose their source latency. A generated clock keeps
    # the tree from its master's port to its gate, without which clk_reg's
    # registers were timed about 560 ps early (run HO-5).
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            set_clock_latency -source 0 $clock
        }
    }

    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
}

# -----------------------------------------------------------------------------
# extract_spef.tcl  Parasitics of a routed database
# -----------------------------------------------------------------------------
# Extraction reorders the database's wires and can drop short patches, so it
# runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_OUTPUT)

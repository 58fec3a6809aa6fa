# -----------------------------------------------------------------------------
# final_report.tcl  Resistance of the top supply layers
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Netlist names
source [file join $::env(TOP_FLOW_DIR) .. common net_names.tcl]

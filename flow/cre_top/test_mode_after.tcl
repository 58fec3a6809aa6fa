# -----------------------------------------------------------------------------
# test_mode_after.tcl  Clock multiplexer kept from repair again (POST_RESIZE_TCL)
# -----------------------------------------------------------------------------
# test_mode.tcl freed the multiplexer for the resize step, so that repair
# could buffer the test_mode net into its select pin. It must still be one
# cell that drives the whole core tree.
source [file join $::env(TOP_FLOW_DIR) clock_root.tcl]

# Buffers of the resize step off the slice rows, ahead of legalization
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
clear_gaps

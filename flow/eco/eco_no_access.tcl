# -----------------------------------------------------------------------------
# eco_no_access.tcl  Routed timing ECO without the router's pin access
# -----------------------------------------------------------------------------
# The slice's ECO stopped twice in its hold repair with a segmentation fault
# in the detailed router's pin access (build b11, stack in
# drt::FlexPA::genInstRowPattern), which the incremental global route calls
# for each cell that the repair adds once pin access has been run. This
# session leaves pin access out, so the global route estimates the changed
# nets from the pins' shapes, and the detailed route of the changed nets
# computes its own access points as before.
proc pin_access {args} {
    puts "pin_access left out of this session"
}

source [file join $::env(ECO_COMMON_DIR) eco_timing.tcl]

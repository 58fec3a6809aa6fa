# -----------------------------------------------------------------------------
# eco_route.tcl  The top's routed timing ECO with the top's route settings
# -----------------------------------------------------------------------------
# The common ECO session (eco_timing.tcl) routes the database globally once
# before its repair, and then the changed nets again. For the top those
# routes need the layer settings and the closed column gaps of its first
# global route (global_route.tcl), or the changed north-row nets go through
# the gaps again and the clock nets onto M2 and M3. They are given before
# the session's first global route. Pin access is left out as in the
# slice's ECO stage (eco_no_access.tcl), whose session this one sources.
rename global_route ::cre_global_route_stock
proc global_route {args} {
    if {![info exists ::cre_route_settings]} {
        source [file join $::env(TOP_FLOW_DIR) global_route.tcl]
        set ::cre_route_settings 1
    }
    uplevel 1 [list ::cre_global_route_stock {*}$args]
}

source [file join $::env(ECO_NO_ACCESS_DIR) eco_no_access.tcl]

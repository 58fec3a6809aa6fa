# -----------------------------------------------------------------------------
# route_rc.tcl  Layer RC of the global-route estimate, scaled to the routed top
# -----------------------------------------------------------------------------
# The estimate on global routes uses the platform's layer RC, which the
# routed top's extraction exceeds: T-GR-15's database read -22.6 ps at slow
# (18 endpoints, 0.23 ns of TNS) on the estimate, and the same netlist routed
# and extracted -99.6 ps (438 endpoints, 16.6 ns; T-RT-6). With M2 to M7 at
# 1.1 times the resistance and 1.2 times the capacitance, the estimate of
# that database reads -70.6 ps over 606 endpoints and 14.6 ns (trial CAL-2),
# so the repair sessions on global routes and the route gate judge against
# that. The factors are ROUTE_RC_SCALE_R and ROUTE_RC_SCALE_C; a session
# applies them once, after its layer RC is set.
proc ::route_estimate_rc {} {
    if {[info exists ::route_estimate_rc_scaled]} return
    set r_scale $::env(ROUTE_RC_SCALE_R)
    set c_scale $::env(ROUTE_RC_SCALE_C)
    set tech [[ord::get_db] getTech]
    foreach scene [sta::scenes] {
        foreach name {M2 M3 M4 M5 M6 M7} {
            set layer [$tech findLayer $name]
            set r [est::layer_resistance $layer $scene]
            set c [est::layer_capacitance $layer $scene]
            est::set_layer_rc_cmd $layer $scene [expr {$r * $r_scale}] [expr {$c * $c_scale}]
        }
    }
    set ::route_estimate_rc_scaled 1
    puts "Global-route estimate: layer RC of M2 to M7 at $r_scale R and $c_scale C"
}

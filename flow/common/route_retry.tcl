# -----------------------------------------------------------------------------
# route_retry.tcl  Detailed route again past a pin without access
# -----------------------------------------------------------------------------
# A pin beside a moved or new cell can lose its access point while its net
# keeps its old wires, and the router then stops (DRT-1231 on a scan input
# of the slice's input queue in the routed ECO with 20 ps of hold margin,
# run S-ECO-5, and on a return FIFO flop in the grid stage of the same
# slice). The router names the pin in the log only, so the log is read,
# that pin's net loses its wires too, and the route runs again.
proc ::route_with_retry {route_args} {
    if {![info exists ::env(RUN_LOG_NAME_STEM)]} {
        utl::error FLW 988 "route_with_retry needs RUN_LOG_NAME_STEM to read the router's messages."
    }
    set block    [ord::get_db_block]
    set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set cleared  {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} break
        set channel [open $log_file]
        set text [read $channel]
        close $channel
        set pins {}
        foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $cleared} {
                lappend pins $pin
            }
        }
        if {$attempt > 4 || ![llength $pins]} {
            error "detailed route failed: $message"
        }
        foreach pin $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "detailed route failed on $pin, which names no instance"
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend cleared $pin
            puts "Wires of [$net getName] taken off for $pin, route attempt [expr {$attempt + 1}]"
        }
    }
}

# -----------------------------------------------------------------------------
# route_rerun.tcl  The ECO's detailed route, and pins without access
# -----------------------------------------------------------------------------
# A pin beside a moved or new cell can lose its access point while its net
# keeps its old wires, and the router then stops (DRT-1231). Routing again
# in the same session, with that pin's net taken off, went wrong on MS-3's
# top: the first attempt stood at 5,637 violations at 80% of its first pass
# when it stopped, the second ended that pass at 12,659 and its next pass
# came down slowly (run T-ECO-3). So the session records the pins that the
# router names, in $pin_file, and fails; make runs the session again from
# its input (mk/eco.mk), and that session takes the recorded pins' nets off
# with the changed ones, before the incremental global route closes, so
# that they have new guides too.

# Nets of the pins recorded by an earlier session of the same stage.
proc ::eco_recorded_nets {pin_file} {
    set nets {}
    if {![file exists $pin_file]} {
        return $nets
    }
    set block [ord::get_db_block]
    set channel [open $pin_file]
    foreach pin [split [string trim [read $channel]] "\n"] {
        if {$pin eq ""} continue
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            utl::error FLW 986 "Recorded pin $pin names no instance."
        }
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 985 "Recorded pin $pin has no net."
        }
        lappend nets [$iterm getNet]
    }
    close $channel
    puts "Nets of [llength $nets] recorded pins without access to route again"
    return $nets
}

proc ::eco_route {route_args pin_file} {
    if {![info exists ::env(RUN_LOG_NAME_STEM)]} {
        utl::error FLW 984 "eco_route needs RUN_LOG_NAME_STEM to read the router's messages."
    }
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set known {}
    if {[file exists $pin_file]} {
        set channel [open $pin_file]
        set known [split [string trim [read $channel]] "\n"]
        close $channel
    }
    set new {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        # The router prints names as the database holds them, brackets
        # escaped, and findInst takes them so.
        if {$pin ni $known && $pin ni $new} {
            lappend new $pin
        }
    }
    if {![llength $new]} {
        utl::error FLW 983 "Detailed route failed: $message"
    }
    set channel [open $pin_file a]
    foreach pin $new {
        puts $channel $pin
    }
    close $channel
    utl::error FLW 982 "Detailed route stopped on [llength $new] pins without access ($new), recorded in $pin_file for the next session."
}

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

# The incremental global route of the changed nets is allowed to end with
# congestion: in build b13 one M2 cell overflowed by one track after 36 hold
# buffers and stopped the session (GRT-0116). The detailed route below then
# has to clear it, and the session fails if any violation is left.
rename global_route global_route_checked
proc global_route {args} {
    if {"-start_incremental" in $args} {
        set ::cells_before [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    if {"-end_incremental" in $args} {
        mark_changed_nets
        lappend args -allow_congestion
    }
    global_route_checked {*}$args
}

# The incremental route takes only the nets whose pins the repair changed
# through its own calls, and a net that the session's snapshot finds changed
# otherwise loses its wires without a new guide. In build b13 that left
# 2,367 nets to route again against 1,112 in the global route, and the
# detailed route stalled at 3,969 violations. Each changed net has one pin
# taken off and put back while the route is open, so that it gets a guide.
proc mark_changed_nets {} {
    set marked 0
    foreach net [signal_nets [ord::get_db_block]] {
        set name [$net getName]
        if {[dict exists $::before $name] && [dict get $::before $name] eq [net_signature $net]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} continue
            $iterm disconnect
            $iterm connect $net
            incr marked
            break
        }
    }
    puts "Changed nets marked for the incremental route: $marked"
}

# Cells that the repair left alone are locked while the new and resized ones
# are legalized. In build b13 the legalizer shifted their neighbours (353.8 um
# in all), 2,367 nets lost their wires, and the router then stalled at 3,969
# violations against the kept wires of nets it may not move.
rename detailed_placement detailed_placement_all
proc detailed_placement {args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} continue
        if {[dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "Cells locked while the changed ones are legalized: [llength $locked]"
    detailed_placement_all {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

source [file join $::env(ECO_COMMON_DIR) eco_timing.tcl]

if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 964 "The ECO's detailed route left [detailed_route_num_drvs] violations."
}

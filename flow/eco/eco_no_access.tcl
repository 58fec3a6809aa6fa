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

# The slice is routed again whole once the repair is legalized. In build
# b13 the detailed route of the changed nets alone (1,797 to 2,367 of them)
# stalled at 2,969 to 3,969 shorts and spacing violations against the kept
# wires, the same in every pass up to the 64th, with and without the
# unchanged cells locked and with every changed net given a new guide.
# With no wire kept, the global and detailed routes run as in the route
# stage.
rename global_route global_route_incremental
proc global_route {args} {
    if {"-start_incremental" in $args} {
        set ::cells_before [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    # The incremental route's guides are replaced below, so congestion in
    # them (one M2 cell in build b13, GRT-0116) does not stop the session.
    if {"-end_incremental" in $args} {
        lappend args -allow_congestion
    }
    global_route_incremental {*}$args
    if {"-end_incremental" in $args} {
        set cleared 0
        foreach net [signal_nets [ord::get_db_block]] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
        puts "Wires taken off every signal net for the route: $cleared"
        global_route_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
            {*}$::env(GLOBAL_ROUTE_ARGS)
    }
}

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that the repair's timing holds on the new route.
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

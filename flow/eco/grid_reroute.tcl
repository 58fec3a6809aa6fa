# -----------------------------------------------------------------------------
# grid_reroute.tcl  Macro straps before the fill, violating nets rerouted
# -----------------------------------------------------------------------------
# The strap session (flow/common/eco_grid.tcl) routes only the nets that its
# new straps cut. In build b12, started on the filled database, its detailed
# route ended with 16 spacing violations on the slice's top clock nets at
# the input pins of their BUFx12 buffers (M1 and M2 against the rails),
# none of them on the eight nets it had cut, and held that count for 60
# passes (FLW-0962). Taking those nets off and routing them again, with and
# without their non-default rule, gave the same 16 shapes at the same
# places each time, so the route's pin access in that session is taken to
# be the cause: the session now starts from the route before the fill
# cells, as the main route did, and places the fill cells at its end.
#
# While violations are left, the session still takes every net named in
# the route's report off and routes it again from a global route, up to
# GRID_REROUTE_ROUNDS times, the nets losing their non-default rule from
# the second round.
rename detailed_route ::grid_route_once

proc detailed_route {args} {
    ::grid_route_once {*}$args
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    set block  [ord::get_db_block]
    for {set round 1} {$round <= $::env(GRID_REROUTE_ROUNDS)} {incr round} {
        if {[detailed_route_num_drvs] == 0} break
        set channel [open $report]
        set text [read $channel]
        close $channel
        set names {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
            if {$name ni $names && $name ni {VDD VSS}} {
                lappend names $name
            }
        }
        if {![llength $names]} {
            error "the detailed route left [detailed_route_num_drvs] violations that name no signal net"
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the route's report names net $name, which the database does not hold"
            }
            if {$round > 1 && [$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "Reroute round $round: [detailed_route_num_drvs] violations, [llength $names] nets taken off: [join $names { }]"
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        ::grid_route_once {*}$args
    }
}

source [file join $::env(GRID_COMMON_DIR) eco_grid.tcl]

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(GRID_OUTPUT)

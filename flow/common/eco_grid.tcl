# -----------------------------------------------------------------------------
# eco_grid.tcl  Supply straps added on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRID_INPUT) 5_route.sdc

set block [ord::get_db_block]
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------
set old_swires {}
foreach net $supply_nets {
    lappend old_swires {*}[$net getSWires]
}

source $::env(GRID_STRAPS)

# Each new wire with its outline, and each of its shapes with the layers it
# takes: a strap its metal, a via both metals and the cut between them
set new_wires {}
foreach net $supply_nets {
    foreach swire [$net getSWires] {
        if {$swire in $old_swires} continue
        set shapes {}
        set outline {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via    [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                foreach via_box [$via getBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list [lsort -unique $layers] {*}$rect]
            if {![llength $outline]} {
                set outline $rect
            }
            lassign $outline x_min y_min x_max y_max
            set outline [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
                [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
        }
        if {[llength $shapes]} {
            lappend new_wires [list $outline $shapes]
        }
    }
}
if {![llength $new_wires]} {
    utl::error FLW 961 "The strap script added no supply shape."
}

# -----------------------------------------------------------------------------
# Signal nets in the way
# -----------------------------------------------------------------------------
# A signal wire or via within the clearance of a new shape on a shared layer
# loses its whole route. The clearance covers the spacing and end-of-line
# rules of M4 to M6.
set clearance [expr {round(0.100 * [$block getDbUnitsPerMicron])}]

set blocked {}
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $path_iterator begin $wire
    while {!$hit && [$path_iterator getNextPath $path]} {
        while {!$hit && [$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set x_min [expr {[$shape xMin] - $clearance}]
            set y_min [expr {[$shape yMin] - $clearance}]
            set x_max [expr {[$shape xMax] + $clearance}]
            set y_max [expr {[$shape yMax] + $clearance}]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach new_wire $new_wires {
                lassign [lindex $new_wire 0] new_x_min new_y_min new_x_max new_y_max
                if {$x_max <= $new_x_min || $x_min >= $new_x_max || $y_max <= $new_y_min || $y_min >= $new_y_max} continue
                foreach new_shape [lindex $new_wire 1] {
                    lassign $new_shape new_layers new_x_min new_y_min new_x_max new_y_max
                    if {$x_max <= $new_x_min || $x_min >= $new_x_max || $y_max <= $new_y_min || $y_min >= $new_y_max} continue
                    foreach layer $layers {
                        if {$layer in $new_layers} {
                            set hit 1
                        }
                    }
                }
            }
        }
    }
    if {$hit} {
        lappend blocked $net
    }
}
puts "Signal nets in the way of the new straps: [llength $blocked]"

foreach net $blocked {
    odb::dbWire_destroy [$net getWire]
}

# -----------------------------------------------------------------------------
# Routing of those nets
# -----------------------------------------------------------------------------
# Global routing skips every net that keeps its wires.
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_grid_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
source [file join [file dirname [info script]] route_retry.tcl]
route_with_retry $route_args

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 962 "Routing around the new straps left [detailed_route_num_drvs] violations."
}
if {![design_is_routed]} {
    utl::error FLW 963 "Routing around the new straps left unrouted nets."
}
foreach net $supply_nets {
    check_power_grid -net [$net getName]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(GRID_OUTPUT)

# -----------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, port budgets and timing repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each pin that pre_cts.tcl took off joins the leaf net whose driver is
# nearest to it, so the macro is clocked with the registers around it.
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {[dict exists $leaves [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$net getName] [list $net {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    if {![dict size $leaves]} {
        utl::error FLW 931 "No leaf of the register tree found for the macro clock pins."
    }

    foreach iterm $::macro_clock_pins {
        set box [$iterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {name leaf} $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best          $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "  %-36s on %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName]]
    }
}

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# The budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, port budgets and timing repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each pin that pre_cts.tcl took off gets a buffer of its own, of the tree's
# buffer cell, beside the leaf driver nearest to it and fed from that
# driver's input, so the macro is clocked with the registers around it.
# Hung on the leaf itself, a macro pin stretched the leaf's net to the macro
# at the core edge, and 8 registers on it read 75 ps of clock slew at TT
# against 60 ps (run S-SO-8).
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins]} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {[dict exists $leaves [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict set leaves [$net getName] [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    if {![dict size $leaves]} {
        utl::error FLW 931 "No buffered leaf of the register tree found for the macro clock pins."
    }

    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set count  0
    foreach iterm $::macro_clock_pins {
        set box [$iterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {name leaf} $leaves {
            lassign $leaf driver leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best          $leaf
                set best_distance $distance
            }
        }
        lassign $best driver leaf_x leaf_y
        set input [[$driver findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
        $buffer setLocation $leaf_x $leaf_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set net [odb::dbNet_create $block "macro_clock_buffer_${count}_out"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts [format "  %-36s on macro_clock_buffer_%d, fed like %s" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $count [$driver getName]]
        incr count
    }
    global_connect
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

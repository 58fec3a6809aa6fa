# -----------------------------------------------------------------------------
# clock_balance.tcl  Gated branches trimmed, slices fed to their latency
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]
set buffer [lindex $::env(CTS_BUF_LIST) 0]

proc ::sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ::micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::location {inst} {
    lassign [$inst getLocation] x y
    return [list [micron $x] [micron $y]]
}

# Worst arrival over the loaded corners, in ps, which is the slow corner's.
proc ::clock_arrival {iterm} {
    sta::find_timing
    set vertex [lindex [sta::Pin_vertices [sta_pin $iterm]] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        utl::error FLW 951 "No clock arrives at [[$iterm getInst] getName]."
    }
    return [expr {[$path arrival] * 1e12}]
}

proc ::mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Registers below a net, through the tree's buffers. The builder's dummy
# loads are buffers with no output net.
proc ::registers_below {net} {
    set registers {}
    set gates     {}
    set pending   [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match ICG* $master]} {
                lappend gates $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $gates]
}

proc ::remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# The builder may buffer the port ahead of the multiplexer.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
while {[string match BUF* [[$root getMaster] getName]]} {
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set root [$iterm getInst]
        }
    }
}
set root_net [[$root findITerm Y] getNet]
lassign [registers_below $root_net] registers gates
puts "Clock root [$root getName] ([[$root getMaster] getName]): [llength $registers] registers, [llength $gates] clock gates"

# -----------------------------------------------------------------------------
# Builder's delay buffers
# -----------------------------------------------------------------------------
# The builder delays the shallower branches with chains of delay buffers.
# A chain that feeds one clock gate alone is kept for trimming below. Every
# other chain, such as the 35 buffers it put between the clock port and the
# multiplexer (run T-CTS-3), adds latency to all registers alike and is
# taken out.
set chains {}
foreach gate $gates {
    set chain {}
    set driver [driver_of [$gate getNet]]
    while {$driver ne "NULL" && [string match delaybuf_* [$driver getName]]
           && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
        lappend chain $driver
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    dict set chains $gate $chain
}
set kept [concat {*}[dict values $chains]]

set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || $inst in $kept} continue
    remove_buffer $inst
    incr removed
}
estimate_parasitics -placement
set reference [mean_arrival $registers]
puts [format "Delay buffers taken out: %d, kept ahead of gates: %d, mean register arrival %.1f ps" \
    $removed [llength $kept] $reference]

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------
# A gated branch that ends later than the mean register loses buffers from
# its chain, the delay of one measured on the first.
foreach gate $gates {
    set gated [lindex [registers_below [[[$gate getInst] findITerm GCLK] getNet]] 0]
    set chain [dict get $chains $gate]
    set late  [expr {[mean_arrival $gated] - $reference}]
    set count 0
    if {$late > 10.0 && [llength $chain]} {
        set chain [lassign $chain first]
        remove_buffer $first
        estimate_parasitics -placement
        set now   [expr {[mean_arrival $gated] - $reference}]
        set step  [expr {max(3.0, $late - $now)}]
        set count [expr {1 + min([llength $chain], int(round($now / $step)))}]
        foreach inst [lrange $chain 0 [expr {$count - 2}]] {
            remove_buffer $inst
        }
        estimate_parasitics -placement
    }
    puts [format "  %-44s %5d registers, %2d of %2d chain buffers out, mean %7.1f ps" \
        [[$gate getInst] getName] [llength $gated] $count [llength [dict get $chains $gate]] [mean_arrival $gated]]
}
set reference [mean_arrival $registers]

# -----------------------------------------------------------------------------
# Clock stages
# -----------------------------------------------------------------------------
proc ::output_net {inst name} {
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType CLOCK
        $output connect $net
    }
    return [$output getNet]
}

# A buffer at x y driven by another, with repeaters on a leg of more than
# 100 um, horizontal leg first. Repeaters every 60 um made the pins later
# on placement estimates (552 to 658 ps against 524 to 608 ps, run T-CTS-4),
# but once routed, stages of up to 200 um took 250 to 270 ps each at SS in
# sign-off (run T-SO-3: nets of 220 to 340 um, a third of them on M2 to M4),
# so that the slices were clocked up to 400 ps after the estimate. A wire's
# delay grows with the square of its length, so legs are now cut at 100 um.
proc ::clock_stage {driver name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    lassign [location $driver] x0 y0
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
    set count  [expr {max(1, int(ceil($length / 100.0)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / $count}]
        if {$along <= abs($x - $x0)} {
            set stage_x [expr {$x0 + ($x >= $x0 ? $along : -$along)}]
            set stage_y $y0
        } else {
            set stage_x $x
            set rise    [expr {$along - abs($x - $x0)}]
            set stage_y [expr {$y0 + ($y >= $y0 ? $rise : -$rise)}]
        }
        set stage_name [expr {$index == $count ? $name : "${name}_repeater_$index"}]
        set inst [odb::dbInst_create $block $master $stage_name]
        $inst setLocation [expr {round($stage_x * 1000)}] [expr {round($stage_y * 1000)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [output_net $driver [$driver getName]_out]
        set driver $inst
    }
    return $driver
}

# Delay cells of the kit cell "cell" ahead of an input pin, beside it at
# location, until the mean arrival at sinks comes within 5 ps of target, with
# limit cells at most. The delay of one cell is measured on the first. The
# cells are named stem_0, stem_1 and so on; their count is returned.
proc ::delay_cells {pin sinks target location stem cell limit} {
    set early [expr {$target - [mean_arrival $sinks]}]
    set count 0
    set step  0.0
    while {$early > 5.0 && $count < $limit} {
        set before [mean_arrival $sinks]
        set cells  [expr {$step > 0 ? max(1, int($early / $step)) : 1}]
        for {set index 0} {$index < $cells} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [sta_pin $pin] \
                -location $location -buffer_name ${stem}_$count -net_name ${stem}_$count
            incr count
        }
        estimate_parasitics -placement
        set step  [expr {max(3.0, ([mean_arrival $sinks] - $before) / $cells)}]
        set early [expr {$target - [mean_arrival $sinks]}]
    }
    return $count
}

# -----------------------------------------------------------------------------
# Row channel feed
# -----------------------------------------------------------------------------
# The builder groups sinks by distance alone, and put leaf buffers in the row
# channel on nets driven from the south band (build b16: four leaf buffers at
# y 169 to 176 um on nets driven from y 47 to 63 um). Such a net crosses the
# south row (row_crossings.tcl), and on the global routes their inputs read
# 584 to 1,011 ps of slew at fast (run T-GR-20), which the placement estimate
# does not see. Each load of the register tree above the clock gates that
# stands in the channel with its driver in the band is fed from the channel
# instead: a branch from the multiplexer rises through the middle column gap,
# as the north slices' does, runs along the channel to a feed beside each
# group of loads (60 um wide at most), and delay cells ahead of each feed
# bring its group to the mean arrival that the builder gave it.
source [file join $::env(TOP_FLOW_DIR) row_crossings.tcl]
set geometry [row_geometry]
report_clock_crossings $geometry

set tree_nets {}
set pending   [list $root_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend pending $output
        }
    }
}
set channel_loads {}
foreach net $tree_nets {
    foreach crossing [net_crossings $geometry $net] {
        lassign $crossing iterm from to
        if {$from eq "band" && $to eq "channel"} {
            lappend channel_loads [list $iterm [clock_arrival $iterm] [lindex [location [$iterm getInst]] 0]]
        }
    }
}

if {[llength $channel_loads]} {
    set groups {}
    set group  {}
    foreach load [lsort -real -index 2 $channel_loads] {
        if {[llength $group] && [lindex $load 2] - [lindex $group 0 2] > 60.0} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group

    set emptied {}
    foreach load $channel_loads {
        set iterm [lindex $load 0]
        set net   [$iterm getNet]
        $iterm disconnect
        if {$net ni $emptied} {
            lappend emptied $net
        }
    }
    # Buffers whose loads have all gone, such as the wire buffers that the
    # builder's net repair put on a crossing net, are taken out.
    set removed 0
    while {[llength $emptied]} {
        set emptied [lassign $emptied net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [driver_of $net]
        if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && $input ni $emptied} {
            lappend emptied $input
        }
    }

    set channel_y [expr {([dict get $geometry south_top] + [dict get $geometry north_bottom]) / 2}]
    set gap_x     [dict get $geometry gap_x]
    set riser [clock_stage $root clock_channel_riser $gap_x [expr {[dict get $geometry south_bottom] - 4.0}]]
    set entry [clock_stage $riser clock_channel_entry $gap_x $channel_y]
    estimate_parasitics -placement
    set index 0
    foreach group $groups {
        set xs     [lmap load $group {lindex $load 2}]
        set x      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set feed   [clock_stage $entry clock_channel_feed_$index $x $channel_y]
        set net    [output_net $feed clock_channel_feed_${index}_out]
        set iterms {}
        set target 0.0
        foreach load $group {
            lassign $load iterm arrival
            $iterm connect $net
            lappend iterms $iterm
            set target [expr {$target + $arrival / [llength $group]}]
        }
        estimate_parasitics -placement
        set count [delay_cells [$feed findITerm A] $iterms $target [location $feed] \
            clock_channel_delay_$index $::env(CLOCK_DELAY_CELL) 40]
        puts [format "  channel feed %2d at x %7.1f um: %3d loads, %2d delay cells, mean %7.1f ps, due %7.1f ps" \
            $index $x [llength $group] $count [mean_arrival $iterms] $target]
        incr index
    }
    puts [format "Row channel feed: %d loads in %d groups, %d emptied buffers taken out" \
        [llength $channel_loads] [llength $groups] $removed]
    report_clock_crossings $geometry
}
set reference [mean_arrival $registers]

# -----------------------------------------------------------------------------
# Slice insertion delay from the views
# -----------------------------------------------------------------------------
# The views give the slice's own tree from its clock pin to its flops as the
# clock-tree-path arcs of that pin. Each slice pin is clocked that much ahead
# of the mean register, so that both ends of a path between the top and a
# slice see the same clock.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *cre_slice_slow.lib]
set channel [open $view]
set text [read $channel]
close $channel
set clock_pin [string range $text [string first {pin("clk")} $text] end]
foreach kind {min max} {
    set pattern [string cat timing_type {\s*:\s*} $kind {_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $clock_pin -> tree($kind)]} {
        utl::error FLW 952 "No ${kind}_clock_tree_path arc on the slice clock pin in $view."
    }
}
set insertion [expr {($tree(min) + $tree(max)) / 2.0}]
set target    [expr {$reference - $insertion}]
puts [format "Slice tree %.1f to %.1f ps from the views, pins due at %.1f ps" $tree(min) $tree(max) $target]

# -----------------------------------------------------------------------------
# Slice branch
# -----------------------------------------------------------------------------
# The register tree reaches the slices too late, since its nets that arrive
# in time are few and far away (pins at 1,380 to 1,580 ps against 431 ps due
# when fed from it, run T-CTS-4). The slices get a branch of their own from
# the multiplexer: a buffer beside it, one at the centre of the array, one
# under each half and one under each column, which drives the south slice's
# pin and a buffer beside the north slice's pin.
set columns {}
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    dict set columns [expr {$index / 2}] [expr {$index % 2}] \
        [list $pin [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [$box yMin]]]
    set outline [$inst getBBox]
    dict set outlines [expr {$index / 2}] [expr {$index % 2}] \
        [list [micron [$outline xMin]] [micron [$outline yMin]] [micron [$outline xMax]] [micron [$outline yMax]]]
}

set start [clock_stage $root clock_slice_root {*}[location $root]]
set centre 0.0
dict for {column rows} $columns {
    set centre [expr {$centre + [lindex [dict get $rows 0] 1] / 4.0}]
}
set south [lindex [dict get $columns 0 0] 2]
set trunk [clock_stage $start clock_slice_trunk $centre [expr {$south - 4.0}]]

# The north row is fed from the channel between the rows, which a branch of
# its own reaches through the gap between the middle columns. A leg from a
# south column's buffer straight up to the north pin, over the south slice
# where the top has only M7, was routed round through the nearest gap
# instead (255 um against 111 um, 165 ps at SS in run GJ-1), which the
# placement estimate did not see.
lassign [dict get $outlines 1 0] - - gap_left south_top
lassign [dict get $outlines 2 0] gap_right
lassign [dict get $outlines 1 1] - north_bottom
set gap_x     [expr {($gap_left + $gap_right) / 2}]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set riser   [clock_stage $start clock_slice_riser $gap_x [expr {$south - 4.0}]]
set channel [clock_stage $riser clock_slice_channel $gap_x $channel_y]

set feeds {}
foreach half {0 1} {
    set left  [lindex [dict get $columns [expr {2 * $half}] 0] 1]
    set right [lindex [dict get $columns [expr {2 * $half + 1}] 0] 1]
    set half_buffer [clock_stage $trunk clock_slice_half_$half [expr {($left + $right) / 2}] [expr {$south - 4.0}]]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        lassign [dict get $columns $column 0] south_pin x y
        lassign [dict get $columns $column 1] north_pin north_x north_y
        set column_buffer [clock_stage $half_buffer clock_slice_column_$column $x [expr {$y - 3.0}]]
        $south_pin connect [output_net $column_buffer clock_slice_column_${column}_out]
        set north [clock_stage $channel clock_slice_north_$column $north_x [expr {$north_y - 2.0}]]
        $north_pin connect [output_net $north clock_slice_north_${column}_out]
        lappend feeds $south_pin $column_buffer $north_pin $north
    }
}
clear_gaps
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------
# Even the short branch reaches the slices after they are due (524 and
# 608 ps against 431 ps, run T-CTS-4), so the register tree's root is
# delayed by tree buffers at the multiplexer until the latest slice pin is
# due. The delay of one buffer is measured on the first.
set slice_pins [lmap {pin -} $feeds {set pin}]
proc ::slice_lateness {pins reference insertion} {
    set worst -1e9
    foreach pin $pins {
        set worst [expr {max($worst, [clock_arrival $pin] + $insertion - $reference)}]
    }
    return $worst
}

# The multiplexer is a small kit cell. One buffer beside it drives both
# trees, which took the registers from 654 to 581 ps and the slice pins from
# 526 to 405 ps before any delay (run T-CTS-4).
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
set root_buffer [clock_stage $root clock_root_buffer {*}[location $root]]
set root_buffer_net [output_net $root_buffer clock_root_buffer_out]
set tree_pins {}
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $root_buffer_net
    if {[$iterm getInst] ne $start} {
        lappend tree_pins $iterm
    }
}
estimate_parasitics -placement
set reference [mean_arrival $registers]

set late  [slice_lateness $slice_pins $reference $insertion]
set count 0
set step  0.0
while {$late > 5.0 && $count < 20} {
    set cells [expr {$step > 0 ? max(1, int(ceil($late / $step))) : 1}]
    for {set index 0} {$index < $cells} {incr index} {
        set delay [clock_stage $root_buffer clock_register_delay_$count {*}[location $root]]
        set net   [output_net $delay clock_register_delay_${count}_out]
        foreach iterm $tree_pins {
            $iterm disconnect
            $iterm connect $net
        }
        set tree_pins [list [$delay findITerm A]]
        incr count
    }
    estimate_parasitics -placement
    set before    $reference
    set reference [mean_arrival $registers]
    set step      [expr {max(3.0, ($reference - $before) / $cells)}]
    set late      [slice_lateness $slice_pins $reference $insertion]
}
set target [expr {$reference - $insertion}]
puts [format "Register tree root delayed by %d buffers, mean register arrival %.1f ps, slice pins due at %.1f ps" \
    $count $reference $target]

# -----------------------------------------------------------------------------
# Slice delay cells
# -----------------------------------------------------------------------------
# An early pin gets delay cells beside the buffer that drives it, never more
# than its lead. The delay of one cell is measured on the first.
foreach {pin feed} $feeds {
    set stem  clock_delay_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
    set count [delay_cells $pin [list $pin] $target [location $feed] $stem $::env(CLOCK_DELAY_CELL) 40]
    puts [format "  %-24s %2d delay cells, arrival %7.1f ps, due %7.1f ps" \
        [[$pin getInst] getName] $count [clock_arrival $pin] $target]
}
clear_gaps
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# TAP clock
# -----------------------------------------------------------------------------
source [file join $::env(TOP_FLOW_DIR) tap_balance.tcl]
detailed_placement
estimate_parasitics -placement

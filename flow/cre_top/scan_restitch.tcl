# -----------------------------------------------------------------------------
# scan_restitch.tcl  Top scan flops threaded again by clock leaf
# -----------------------------------------------------------------------------
# The chains are threaded by location before placement (scan_stitch.tcl),
# when the tree does not exist. A link between two leaves of the tree
# carries their skew, and the drain's scan inputs took 5,371 hold buffers
# on global routes (run RF-1). Threading the flops by clock gate before
# placement halved that but moved the ingress's registers and their clock
# (run GK-2). Once the tree is built, each chain's top segment is threaded
# again here, leaf by leaf, so that a scan input comes from a flop on the
# same leaf wherever it can. The chains keep their heads at the slices'
# last scan outputs and their tails at the test_mode gates of scan_out.
set block [ord::get_db_block]

proc ::driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Chain heads and tails
# -----------------------------------------------------------------------------
set heads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    dict set heads $index [[$inst findITerm "scan_out\[1\]"] getNet]
}
set chains [dict size $heads]

# The tail is the input of the test_mode gate ahead of scan_out[k] (through
# its port buffer) that test_mode does not drive.
set mode_net [[$block findBTerm test_mode] getNet]
set mode_nets {}
set pending [list $mode_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend mode_nets [$net getName]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}

set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gate [[driver_iterm $net] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
        set gate [[driver_iterm [[$gate findITerm A] getNet]] getInst]
    }
    set tail NULL
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ni $mode_nets} {
            set tail $iterm
        }
    }
    if {$tail eq "NULL"} {
        utl::error FLW 987 "No chain input on the gate [$gate getName] of scan_out\[$chain\]."
    }
    dict set tails $chain $tail
}

# -----------------------------------------------------------------------------
# Top scan flops by leaf
# -----------------------------------------------------------------------------
set leaves {}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq "NULL"} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    incr count
}

set order {}
dict for {leaf members} $leaves {
    set total 0
    foreach inst $members {
        incr total [lindex [$inst getLocation] 0]
    }
    lappend order [list [expr {$total / [llength $members]}] $leaf]
}
set flops {}
foreach entry [lsort -integer -index 0 $order] {
    set members {}
    foreach inst [dict get $leaves [lindex $entry 1]] {
        lassign [$inst getLocation] x y
        lappend members [list $x $y $inst]
    }
    foreach member [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
        lappend flops [lindex $member 2]
    }
}

# -----------------------------------------------------------------------------
# Links again
# -----------------------------------------------------------------------------
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
dict for {chain tail} $tails {
    $tail disconnect
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first    [expr {$chain * $count / $chains}]
    set last     [expr {($chain + 1) * $count / $chains - 1}]
    set previous [dict get $heads $chain]
    foreach inst [lrange $flops $first $last] {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    [dict get $tails $chain] connect $previous
}

# Buffers that placement put on the old links, and the scan nets that no
# longer reach anything, go
set buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        if {[$output getSigType] eq "CLOCK"} continue
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr buffers
        set found 1
    }
}

set removed 0
foreach net [$block getNets] {
    if {![string match *_scan [$net getName]]} continue
    if {[llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Top scan flops threaded again: $count on [dict size $leaves] clock leaves, $buffers buffers and $removed scan nets removed"

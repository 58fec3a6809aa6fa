# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# -----------------------------------------------------------------------------
# The scan flops are split into SCAN_CHAINS columns from west to east, and each
# column is threaded in bands of ten rows, alternately east and west, so that
# every link is short. Chain k runs from scan_in[k] to scan_out[k]. SDFHx has
# only QN, so each link inverts the shifted data.
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band   [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# -----------------------------------------------------------------------------
# Flops by column and band
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 912 "Only $count scan flops for $chains chains."
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $count / $chains}]
    set last   [expr {($chain + 1) * $count / $chains - 1}]
    set column {}
    foreach entry [lrange $flops $first $last] {
        lassign $entry x y inst
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend column [list $row $key $inst]
    }
    set column [lsort -integer -index 0 [lsort -integer -index 1 $column]]

    # -------------------------------------------------------------------------
    # Links from scan_in[k] through the column
    # -------------------------------------------------------------------------
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $column {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        puts $report "$chain [$inst getName]"
    }

    # -------------------------------------------------------------------------
    # Last flop to scan_out[k]
    # -------------------------------------------------------------------------
    # The RTL ties scan_out low. The tie goes, and a buffer drives the port so
    # that the port load stays off the last flop's functional net.
    set port     [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set drivers  {}
    set loads    0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $drivers {
            odb::dbInst_destroy $tie
        }
    } else {
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $column end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain: [llength $column] flops"
}
close $report

global_connect

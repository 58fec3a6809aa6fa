# -----------------------------------------------------------------------------
# scan_stitch.tcl  Top scan flops appended to the slice chains
# -----------------------------------------------------------------------------
# The RTL runs chain k from scan_in[k] through both chains of slice k to the
# test_mode gate of scan_out[k]. The top's own scan flops are threaded by
# location, cut into eight equal segments, and segment k is put between
# slice k's last scan_out and that gate. SDFHx has only QN, so each link
# inverts the shifted data.
set block [ord::get_db_block]
set band  [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# -----------------------------------------------------------------------------
# Slice chain ends
# -----------------------------------------------------------------------------
set ends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    dict set ends $index [[$inst findITerm "scan_out\[1\]"] getNet]
}
set chains [dict size $ends]

# -----------------------------------------------------------------------------
# Top flops in bands
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first    [expr {$chain * $count / $chains}]
    set last     [expr {($chain + 1) * $count / $chains - 1}]
    set previous [dict get $ends $chain]

    # The gate of scan_out[k] moves from the slice's output to the segment's
    # last flop.
    set loads {}
    foreach iterm [$previous getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }

    foreach entry [lrange $flops $first $last] {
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

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    puts "Scan chain $chain: [expr {$last - $first + 1}] top flops after slice $chain"
}
close $report

global_connect

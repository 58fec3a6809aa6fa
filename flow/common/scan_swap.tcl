# -----------------------------------------------------------------------------
# scan_swap.tcl  Rising-edge flops to multiplexed scan flops
# -----------------------------------------------------------------------------
# The flow's scan_replace fails on ASAP7, so each DFFHQNx flop is replaced by
# the SDFHx flop of the same drive and Vt, under the same name. The scan input
# stays open until the chains are stitched on the placed cells. Flops with an
# asynchronous reset or a falling clock have no scan twin and are kept, and
# so are those whose names match SCAN_EXCLUDE (synchronizer stages), which no
# chain may pass through.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Port scan_en has no net."
}

set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "^$"}]
set swapped  0
set kept     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    if {[regexp $excluded [$inst getName]]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan flops swapped in: $swapped, flops kept without scan: $kept"

# -----------------------------------------------------------------------------
# test_mode.tcl  Buffers on test_mode and the scan outputs (PRE_RESIZE_TCL)
# -----------------------------------------------------------------------------
# The flow SDC holds test_mode at 0, so that the clock multiplexer passes clk
# alone. That also made the test_mode net and the scan_out gates it drives
# constant, and the resizer skips constant nets: buffer_ports left test_mode
# and the eight scan_out ports without a buffer, and repair_design never
# buffered the port's net to the 35 lane clock gates' SE pins (10.05 ns slew
# at SS, run T-SO-3). For this step alone the case analysis is lifted: the
# ports get buffers here, and repair_design, which follows this hook, then
# buffers their nets. Later steps read the SDC again, with the case analysis.
# The clock multiplexer, which test_mode selects, is kept from repair
# (pdn.tcl), and the resizer stops on a net it cannot buffer for such a load
# (RSZ-3006), so the multiplexer is free for this step alone and kept again
# once repair is done (test_mode_after.tcl, POST_RESIZE_TCL).
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
$clock_root setDoNotTouch 0

proc cre_port_buffer {block dbu port_name cell} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 950 "No port $port_name."
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [regsub -all {[^A-Za-z0-9_]} $port_name _]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    puts [format "Port buffer %s_port_buffer on %s at %.1f %.1f" $name $port_name $x $y]
}

cre_port_buffer $block $dbu test_mode BUFx4f_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        cre_port_buffer $block $dbu [$bterm getName] BUFx2_ASAP7_75t_R
    }
}

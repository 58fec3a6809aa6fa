# -----------------------------------------------------------------------------
# eco_top.tcl  Timing repair on the routed top, by session
# -----------------------------------------------------------------------------
# The common ECO session (flow/common/eco_timing.tcl) routes the routed
# database globally before its repair. On the top, with pin access left out
# as the slice's ECO stage has it, that route took none of the routed nets
# (GRT-0014: 0 nets), repair_design saw no slew miss against the
# extraction's 471, and the incremental route after the repair stopped with
# GRT-0232 (trial OF-E on OF-R's database). This session follows the order
# of an ECO round on a routed database instead: the extraction of a session
# of its own, the fillers out, an incremental global route opened with the
# top's route settings, the repair, the moved cells legalized, the wires of
# every changed net taken off, the incremental route closed and the changed
# nets routed in detail. Nets that the repair changes are timed from the
# placement estimate until the session ends, with the signal wire RC scaled
# by ECO_WIRE_RC_SCALE; MS-2's ECO timed them without wire, read -15.1 ps
# and came out at -79.8 ps once extracted (T-ECO-1, T-FIN-3). The final
# stage extracts the whole database again.
#
# ECO_STEPS lists what the session repairs, in this order: clock (slow clock
# leaves and the clk port registers' skew, flow/top_eco/clock_fix.tcl), vt
# (setup by threshold swaps that keep the wires, flow/top_eco/vt_setup.tcl),
# unhold (hold buffers taken off paths that miss setup, for the hold step to
# place again where setup has room), skew (register leaves clocked later
# where their inputs miss setup), design (slew and load), shift (hold with
# test_mode and scan_en at 1), setup (sizing and pin swaps only), hold.
#
# A session loads one corner or two (CORNERS); mk/eco.mk gives each one
# corner, since with the slow corner beside the fast one the register
# clock's latency at fast takes the slow corner's up to its divider (hold
# -285.9 ps on 220 endpoints, trial ET-14).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction is the same at every corner of the kit's rules, so one
# file serves each corner that the session loads, read once a corner.
set corners $::env(CORNERS)
if {[llength $corners] == 1} {
    read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
} elseif {[llength $corners] == 2} {
    foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    }
} else {
    utl::error FLW 991 "eco_top.tcl wants one or two corners, not '$corners'."
}

# Nets that the repair makes or changes are not in the extraction, and with
# no estimate source set they are timed without wire: MS-2's ECO read
# -15.1 ps on them and -79.6 ps once they were extracted.
est::set_parasitics_src placement

puts "ECO input at $::env(CORNERS)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > \
    $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_electrical_before.rpt
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
puts "hold violating endpoints: [sta::endpoint_violation_count min]"

source [file join [file dirname [info script]] clock_fix.tcl]
source [file join [file dirname [info script]] vt_setup.tcl]
set steps $::env(ECO_STEPS)
foreach step $steps {
    if {$step ni {clock vt unhold skew design shift setup hold}} {
        utl::error FLW 996 "Unknown ECO step '$step'."
    }
}

# The flavour swaps of the port registers' clock buffers change no wire, so
# they come before the net snapshot and their nets keep their routes.
set port_inputs  {ctb_valid ctb_header* ctb_payload* res_ready}
set port_outputs {ctb_ready res_valid res_header* res_payload* reg_phase}
if {"clock" in $steps} {
    eco_port_skew $port_inputs $port_outputs $::env(ECO_PORT_SKEW_PS)
}
# Threshold swaps keep every wire too, and are timed on the extraction.
if {"vt" in $steps} {
    eco_vt_setup $::env(ECO_VT_MARGIN_PS) $::env(ECO_VT_ROUNDS)
}

# -----------------------------------------------------------------------------
# Net snapshot
# -----------------------------------------------------------------------------
# A net keeps its wires only if its pins, their cells and their places are
# unchanged by the repair. A cell's threshold flavour does not count: the
# kit's LVT, RVT and SLVT twins have the same outline and pin shapes, so a
# threshold swap leaves the wires valid. MS-3's ECO (T-ECO-2) counted them
# and routed the nets of its clock buffers' swaps again.
proc footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t}]
}

proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
            [footprint $inst] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $items]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

set before [dict create]
foreach net [signal_nets $block] {
    dict set before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
source [file join $::env(TOP_FLOW_DIR) global_route.tcl]
source [file join $::env(TOP_FLOW_DIR) clear_gaps.tcl]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that the repair makes or changes have no extraction and are timed
# from the placement estimate: its signal wire RC is scaled here.
set wire_scale $::env(ECO_WIRE_RC_SCALE)
foreach scene [sta::scenes] {
    set r [expr {[est::wire_signal_resistance $scene] * $wire_scale}]
    set c [expr {[est::wire_signal_capacitance $scene] * $wire_scale}]
    est::set_h_wire_signal_rc_cmd $scene $r $c
    est::set_v_wire_signal_rc_cmd $scene $r $c
}
puts "ECO placement estimate: signal wire RC at $wire_scale times the platform's"

if {"unhold" in $steps} {
    eco_unhold $::env(ECO_VT_MARGIN_PS)
}
if {"clock" in $steps} {
    eco_clock_slew $::env(ECO_CLOCK_SLEW_PS) $::env(ECO_CLOCK_REACH_UM) [lindex $::env(CTS_BUF_LIST) 0]
}
if {"skew" in $steps} {
    eco_useful_skew $::env(ECO_SKEW_MARGIN_PS) $::env(ECO_SKEW_LIMIT_PS) $::env(ECO_SKEW_BUFFER) \
        [eco_port_registers $port_inputs $port_outputs] $::env(ECO_PORT_SKEW_PS)
}
# Slew and load first, against the extraction: the routed top read 471
# slew or load misses at slow where its global route read 8 (OF-R, OF-S).
if {"design" in $steps} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {"shift" in $steps} {
    eco_shift_hold $::env(HOLD_SLACK_MARGIN)
}
if {"setup" in $steps} {
    # Gate cloning, timed on estimates, swung the worst slack between -57.1
    # and -148.8 ps (trial ET-3).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
if {"hold" in $steps} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only those move: the legalizer
# otherwise shifted their neighbours, and each shifted cell's nets were
# routed again (the fast session on MS-3's route: 404 buffers, 2,985 nets,
# trial ET-12b).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [footprint $inst] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "Cells locked while the changed ones are legalized: [llength $locked]"
clear_gaps
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

puts "ECO repair at $::env(CORNERS), changed nets on estimates"
report_worst_slack -max
report_worst_slack -min
report_tns

# The incremental route opens only now: open during the repair, it stopped
# with GRT-0703 after some hundred resizes and pin swaps (trials ET-1,
# ET-4). A changed net has one pin taken off and put back inside it, so
# that the route takes it as changed.
proc route_again {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $net
        return
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $net
        return
    }
    utl::error FLW 997 "Net [$net getName] changed but has no pin that can be taken off."
}

# Nets whose pins the router found without access in an earlier session
# of this stage are routed again too (flow/top_eco/route_rerun.tcl).
source [file join [file dirname [info script]] route_rerun.tcl]
set pin_file [file join $::env(RESULTS_DIR) $::env(RUN_LOG_NAME_STEM)_no_access.txt]
set recorded [eco_recorded_nets $pin_file]

global_route -start_incremental
set changed 0
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] && $net ni $recorded} continue
    route_again $net
    incr changed
}
puts "ECO nets to route again: $changed"
global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed routing of the changed nets
# -----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router otherwise runs to its 64th pass: MS-4's slow session stood at
# 1,813 violations after its first pass, 57 after its fourth, 42 after its
# seventh, 40 after its twelfth and 36 after its seventeenth, about 1.5
# minutes a pass from the fourth on (T-ECO-4).
lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

eco_route $route_args $pin_file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    utl::error FLW 992 "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# -----------------------------------------------------------------------------
# clock_fix.tcl  Clock leaves, port-register skew and shift hold on the routed top
# -----------------------------------------------------------------------------
# Procedures of the top's ECO session (eco_top.tcl), which sources this file
# after its extraction is read. Each works on the routed database with the
# extraction for the nets that it does not change.
#
# Sign-off's clock and shift checks on MS-2's final top (run SO-TIM-1) read:
#   clock slew at TT 142.7 ps against 60 ps on 7 pins of the TAP's data
#     register, whose four far flops sit 96 um from the tree's last buffer;
#   clk port-register skew at SS 62.7 ps against 53.3 ps, on 28 of 1,676
#     contribution and result port registers that the tree reaches late;
#   hold in shift -65.6 ps at FF, -46.7 ps at SS, from the memory-test
#     status (u_mbist.fail_map) into the TAP's data register, a path that
#     the flow's constraints do not time for hold, since the flow holds
#     test_mode at 0 and takes the TAP's crossings as static.

proc ::eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::eco_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Latest clock arrival at a register's clock pin, in ps, at the loaded corner.
proc ::eco_clock_arrival {pin_name} {
    sta::find_timing
    set vertex [lindex [sta::Pin_vertices [get_pins $pin_name]] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        utl::error FLW 993 "No clock arrives at $pin_name."
    }
    return [expr {[$path arrival] * 1e12}]
}

proc ::eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Register clock pins by net: every flop's and clock gate's CLK pin.
proc ::eco_clock_sinks {} {
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend sinks [[$iterm getNet] getName] $iterm
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Slow clock leaves
# -----------------------------------------------------------------------------
# Register clock pins whose slew at the loaded corner is over $limit ps get a
# buffer of the tree's cell at their centre, and one more half way when that
# centre lies more than $reach um (Manhattan) from the net's driver. A group
# that sits at its driver is reported and left, since a buffer there would
# not shorten its wire.
proc ::eco_clock_slew {limit reach buffer} {
    set block [ord::get_db_block]
    set fixed 0
    sta::find_timing
    dict for {net_name iterms} [eco_clock_sinks] {
        set net    [$block findNet $net_name]
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} continue
        set slow {}
        set pins {}
        set worst 0.0
        set sx 0.0
        set sy 0.0
        foreach iterm $iterms {
            set pin  [get_pins [eco_pin_name $iterm]]
            set slew [get_property $pin slew_max]
            if {$slew <= $limit} continue
            lappend slow $iterm
            lappend pins $pin
            set worst [expr {max($worst, $slew)}]
            lassign [[$iterm getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        if {![llength $slow]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set dx [eco_um $dx]
        set dy [eco_um $dy]
        set cx [eco_um [expr {$sx / [llength $slow]}]]
        set cy [eco_um [expr {$sy / [llength $slow]}]]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance < 10.0} {
            puts [format "Clock net %s: %d register pins up to %.1f ps at %.1f um from %s, left" \
                $net_name [llength $slow] $worst $distance [[$driver getInst] getName]]
            continue
        }
        set name clock_slew_$fixed
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $cx $cy] \
            -buffer_name $name -net_name $name
        set made [eco_net_driver [[lindex $slow 0] getNet]]
        if {$made eq $driver} {
            utl::error FLW 994 "No clock buffer was put ahead of the pins of $net_name."
        }
        set extra ""
        if {$distance > $reach} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins [[$made getInst] getName]/A] \
                -location [list [expr {($cx + $dx) / 2.0}] [expr {($cy + $dy) / 2.0}]] \
                -buffer_name ${name}_half -net_name ${name}_half
            set extra " and one half way"
        }
        puts [format "Clock net %s: %d register pins up to %.1f ps, %.1f um from %s, buffered at (%.1f, %.1f)%s" \
            $net_name [llength $slow] $worst $distance [[$driver getInst] getName] $cx $cy $extra]
        incr fixed
    }
    puts "Clock nets buffered for slew: $fixed"
    return $fixed
}

# -----------------------------------------------------------------------------
# Port-register skew
# -----------------------------------------------------------------------------
# The registers that capture a clk input port or launch a clk output port
# must lie within the limit of their mean clock arrival. The last buffer of
# a register that is later than $limit ps is swapped to its faster threshold
# flavour, and of one earlier than that to its slower, in place; the swap
# needs no new wires. Each further round goes one level up the tree.
proc ::eco_port_registers {inputs outputs} {
    set found [dict create]
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
        set db [sta::sta_to_db_pin $pin]
        if {$db eq "NULL"} continue
        set clock [[$db getInst] findITerm CLK]
        if {$clock ne "NULL"} {
            dict set found [eco_pin_name $clock] $clock
        }
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        set db [sta::sta_to_db_pin $pin]
        if {$db eq "NULL" || [[$db getMTerm] getName] ne "CLK"} continue
        dict set found [eco_pin_name $db] $db
    }
    return [dict values $found]
}

proc ::eco_swap_flavour {inst from to} {
    set master [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_$from" $master]} {
        return 0
    }
    set new [[ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]]
    if {$new eq "NULL"} {
        return 0
    }
    $inst swapMaster $new
    return 1
}

proc ::eco_port_skew {inputs outputs limit} {
    set registers [eco_port_registers $inputs $outputs]
    if {![llength $registers]} {
        utl::error FLW 995 "No port register found for the port skew."
    }
    set swapped {}
    for {set round 0} {$round < 4} {incr round} {
        sta::find_timing
        set total 0.0
        set arrival {}
        foreach iterm $registers {
            set value [eco_clock_arrival [eco_pin_name $iterm]]
            lappend arrival $value
            set total [expr {$total + $value}]
        }
        set mean [expr {$total / [llength $registers]}]
        set late {}
        set early {}
        set worst 0.0
        foreach iterm $registers value $arrival {
            set worst [expr {max($worst, abs($value - $mean))}]
            if {$value - $mean > $limit} {
                lappend late $iterm
            } elseif {$mean - $value > $limit} {
                lappend early $iterm
            }
        }
        puts [format "Port registers: %d, mean clock arrival %.1f ps, worst skew %.1f ps, %d late and %d early beyond %.1f ps" \
            [llength $registers] $mean $worst [llength $late] [llength $early] $limit]
        if {![llength $late] && ![llength $early]} break
        set changed 0
        foreach {group from to} [list $late L SL $early L R] {
            set drivers {}
            foreach iterm $group {
                set driver [eco_net_driver [$iterm getNet]]
                for {set level 0} {$level < $round && $driver ne "NULL"} {incr level} {
                    set input [[$driver getInst] findITerm A]
                    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
                    set driver [eco_net_driver [$input getNet]]
                }
                if {$driver ne "NULL"} {
                    lappend drivers [$driver getInst]
                }
            }
            foreach inst [lsort -unique $drivers] {
                if {[eco_swap_flavour $inst $from $to]} {
                    lappend swapped "[$inst getName]:$to"
                    incr changed
                }
            }
        }
        puts "Port skew round $round: $changed clock buffers swapped"
    }
    puts "Port skew: [llength $swapped] clock buffers swapped: $swapped"
    return [llength $swapped]
}

# -----------------------------------------------------------------------------
# Useful skew on register leaves
# -----------------------------------------------------------------------------
# A leaf whose registers miss setup at their inputs while the paths that
# they launch have room is clocked later by a chain of delay buffers ahead
# of its buffer. MS-2's drain lane inputs missed by up to 79.8 ps on leaves
# clocked about 20 ps before the register mean, with +60 to +400 ps on their
# outputs (SKEW-1). The delay is the input miss plus $margin, at most the
# output slack less $margin, the hold slack at the inputs less $margin, and
# $limit ps. Scan inputs do not bound it, since their hold misses are
# mended later by buffers that no setup path sees. A port register may move
# up to $port_limit ps past the port registers' mean, which keeps it inside
# sign-off's port-register skew: port registers sat up to 76 ps before the
# registers' mean arrival that the port budgets count from (the drain's
# read selects, T-GR-16). Leaves that hold a clock gate or anything
# but registers are left, and so are leaves under a clock gate.
proc ::eco_pin_slack {iterm kind} {
    return [get_property [get_pins [eco_pin_name $iterm]] slack_$kind]
}

proc ::eco_useful_skew {margin limit buffer port_registers port_limit} {
    set block [ord::get_db_block]
    set ports [dict create]
    set total 0.0
    foreach iterm $port_registers {
        set arrival [eco_clock_arrival [eco_pin_name $iterm]]
        dict set ports [[$iterm getInst] getName] $arrival
        set total [expr {$total + $arrival}]
    }
    set port_mean [expr {$total / max(1, [llength $port_registers])}]
    sta::find_timing
    set plans {}
    dict for {net_name iterms} [eco_clock_sinks] {
        set net    [$block findNet $net_name]
        set driver [eco_net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} continue
        set gated 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {$gated} continue
        set in_setup  1e9
        set in_hold   1e9
        set out_setup 1e9
        set port_room 1e9
        set usable 1
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set usable 0
                break
            }
            if {[dict exists $ports [$inst getName]]} {
                set port_room [expr {min($port_room, $port_mean + $port_limit - [dict get $ports [$inst getName]])}]
            }
            foreach pin [$inst getITerms] {
                if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
                set name [[$pin getMTerm] getName]
                if {$name eq "CLK"} continue
                if {[$pin isOutputSignal]} {
                    set out_setup [expr {min($out_setup, [eco_pin_slack $pin max])}]
                } elseif {[$pin isInputSignal]} {
                    set in_setup [expr {min($in_setup, [eco_pin_slack $pin max])}]
                    if {$name ne "SI"} {
                        set in_hold [expr {min($in_hold, [eco_pin_slack $pin min])}]
                    }
                }
            }
        }
        if {!$usable} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            set load [$iterm getInst]
            set dummy [expr {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] eq "NULL"}]
            if {!$dummy} {
                set usable 0
            }
        }
        if {!$usable} continue
        if {$in_setup >= 0.0} continue
        set delay [expr {min($margin - $in_setup, $out_setup - $margin, $in_hold - $margin, $port_room, $limit)}]
        if {$delay < 10.0} continue
        lappend plans [list $net_name [$driver getInst] $delay $in_setup $out_setup $in_hold [lindex $iterms 0]]
    }

    set count 0
    foreach plan $plans {
        lassign $plan net_name leaf delay in_setup out_setup in_hold sink
        set sink_pin [eco_pin_name $sink]
        set start    [eco_clock_arrival $sink_pin]
        lassign [$leaf getLocation] x y
        set location [list [eco_um $x] [eco_um $y]]
        set added 0
        while {[eco_clock_arrival $sink_pin] - $start < $delay - 5.0 && $added < 8} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins [$leaf getName]/A] -location $location \
                -buffer_name clock_skew_${count} -net_name clock_skew_${count}
            incr added
            incr count
        }
        puts [format "Leaf %s: inputs %.1f ps, outputs %.1f ps, hold %.1f ps, clock later by %.1f ps (%d buffers)" \
            $net_name $in_setup $out_setup $in_hold [expr {[eco_clock_arrival $sink_pin] - $start}] $added]
    }
    puts "Useful skew: [llength $plans] leaves, $count delay buffers"
    return $count
}

# -----------------------------------------------------------------------------
# Hold in shift
# -----------------------------------------------------------------------------
# The flow's constraints hold test_mode at 0, so the core registers take clk
# and their paths into the TAP are static crossings without a hold check.
# In shift, test_mode and scan_en are 1 and the core takes tck through the
# multiplexer, so the same paths are tck to tck with hold timed, as the
# shift constraints time them. The session sets that case, repairs hold,
# and sets the flow's case again.
proc ::eco_shift_hold {margin} {
    set test_mode [get_ports test_mode]
    set scan_en   [get_ports scan_en]
    unset_case_analysis $test_mode
    set_case_analysis 1 $test_mode
    set_case_analysis 1 $scan_en
    puts "Shift case (test_mode 1, scan_en 1) before its hold repair:"
    report_worst_slack -min
    puts "shift hold violating endpoints: [sta::endpoint_violation_count min]"
    repair_timing -hold -hold_margin $margin -verbose
    puts "Shift case after its hold repair:"
    report_worst_slack -min
    puts "shift hold violating endpoints: [sta::endpoint_violation_count min]"
    unset_case_analysis $scan_en
    unset_case_analysis $test_mode
    set_case_analysis 0 $test_mode
}

# -----------------------------------------------------------------------------
# handoff_read.tcl  Hand-off views read back by OpenROAD
# -----------------------------------------------------------------------------
# Each view named in the environment is read as the next level would read
# it, and one READBACK line is printed for it. The session ends in an error
# if any view fails.
set level $::env(READ_LEVEL)
set failed {}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

proc verdict {path problems detail} {
    set name [file tail $path]
    if {[llength $problems]} {
        puts "READBACK $name fail [join $problems {; }] ($detail)"
        lappend ::failed $name
    } else {
        puts "READBACK $name pass $detail"
    }
}

# Bit names of a Liberty cell's pins, and signal or supply pins of a master
proc liberty_pins {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [sta::get_name [$members next]]
            }
            $members finish
        } else {
            lappend names [sta::get_name $port]
        }
    }
    $ports finish
    return [lsort $names]
}

proc master_pins {master {supply 0}} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {([$mterm getSigType] in {POWER GROUND}) == $supply} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

# The timing models and the netlist with supply pins carry VDD and VSS as
# ordinary ports, so they are set aside before pins are compared.
proc signal_names {names master} {
    set kept {}
    foreach name $names {
        if {$name ni [master_pins $master 1]} {
            lappend kept $name
        }
    }
    return $kept
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
set liberty_pins {}
foreach path [env_list READ_LIBERTY] {
    if {[catch {read_liberty $path} message]} {
        verdict $path [list "read_liberty: $message"] "not read"
        continue
    }
    set library [sta::find_liberty [file rootname [file tail $path]]]
    set problems {}
    set detail "no library named after the file"
    if {$library eq "NULL" || $library eq ""} {
        lappend problems "library [file rootname [file tail $path]] not found"
    } else {
        set cell [$library find_liberty_cell $level]
        if {$cell eq "NULL" || $cell eq ""} {
            lappend problems "no cell $level"
            set detail "library [$library name]"
        } else {
            set pins [liberty_pins $cell]
            set arcs [llength [$cell timing_arc_sets]]
            set detail "cell $level, [llength $pins] pins, $arcs timing arc sets"
            if {!$arcs} {
                lappend problems "no timing arc"
            }
            if {[llength $liberty_pins] && $pins ne $liberty_pins} {
                lappend problems "signal pins differ from the first corner's"
            }
            set liberty_pins $pins
        }
    }
    verdict $path $problems $detail
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
# The netlist is linked against the kit's and the blocks' views. The level's
# abstract, read back in a session of its own, is read here only to compare
# the ports.
set netlist [env_list READ_NETLIST]
if {$netlist ne ""} {
    foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) [env_list ADDITIONAL_LEFS]] {
        read_lef $path
    }
    # The kit's macro Liberty has no supply pins, so a link through it drops
    # the macros' supply connections. The netlist with supply pins is linked
    # against the LEF masters alone.
    set supply [expr {[info exists ::env(READ_SUPPLY)] && $::env(READ_SUPPLY)}]
    if {!$supply} {
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
        foreach path $::env(SLOW_LIB_FILES) {
            read_liberty $path
        }
    }
    if {[catch {read_verilog $netlist; link_design $level} message]} {
        verdict $netlist [list "link: $message"] "not linked"
        utl::error FLW 962 "Read-back failed: [join $failed {, }]"
    }

    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    set ports [lsort $ports]
    set problems {}
    set instances [llength [$block getInsts]]
    if {!$instances} {
        lappend problems "no instance"
    }
    set reference [env_list READ_PORTS_LEF]
    if {$reference ne ""} {
        read_lef $reference
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL" || [master_pins $master] ne [signal_names $ports $master]} {
            lappend problems "ports differ from the pins of [file tail $reference]"
        } elseif {$supply} {
            foreach name [master_pins $master 1] {
                if {$name ni $ports} {
                    lappend problems "no supply port $name"
                }
            }
        }
    }

    # With supply pins every instance's supply terminals must reach a net.
    set floating 0
    if {$supply} {
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr floating
                }
            }
        }
        if {$floating} {
            lappend problems "$floating supply terminals unconnected"
        }
    }
    set detail "$instances instances, [llength $ports] ports"
    if {$supply} {
        append detail ", $floating supply terminals unconnected"
    }
    verdict $netlist $problems $detail
}

# Each SPEF in turn replaces the parasitics of the linked netlist. A name in
# the SPEF that the netlist lacks is warned of by read_spef, and handoff.py
# fails the session on any such warning in its log. Here every driver that
# is left unannotated must drive no load: tie cells, the tree's dummy loads
# and unused ports have no wire to extract.
foreach path [env_list READ_SPEF] {
    if {[catch {read_spef $path} message]} {
        verdict $path [list "read_spef: $message"] "not read"
        continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set problems {}
    set unannotated 0
    set loaded 0
    set partial ""
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
        if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "" || $net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            incr loaded
        }
    }
    if {$partial eq ""} {
        lappend problems "unparsed annotation report"
    } elseif {$partial} {
        lappend problems "$partial partially annotated drivers"
    }
    if {$loaded} {
        lappend problems "$loaded unannotated drivers with loads"
    }
    verdict $path $problems "$unannotated unannotated drivers, $loaded of them with a load; $partial partially annotated"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set abstract [env_list READ_LEF]
if {$abstract ne ""} {
    if {![ord::db_has_tech]} {
        read_lef $::env(TECH_LEF)
    }
    if {[catch {read_lef $abstract} message]} {
        set message "read_lef: $message"
    } else {
        set message "no macro $level"
    }
    set master [[ord::get_db] findMaster $level]
    set problems {}
    if {$master eq "NULL"} {
        verdict $abstract [list $message] "abstract"
    } else {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set pins [master_pins $master]
        if {[$master getType] ne "BLOCK"} {
            lappend problems "class [$master getType], expected BLOCK"
        }
        if {[llength [master_pins $master 1]] < 2} {
            lappend problems "supply pins [master_pins $master 1]"
        }
        if {[llength $liberty_pins] && $pins ne [signal_names $liberty_pins $master]} {
            lappend problems "signal pins differ from the Liberty pins"
        }
        verdict $abstract $problems "size $width x $height um, [llength $pins] signal pins"
    }
}

if {[llength $failed]} {
    utl::error FLW 961 "Read-back failed: [join $failed {, }]"
}

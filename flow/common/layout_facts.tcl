# -----------------------------------------------------------------------------
# layout_facts.tcl  Floorplan, pin and scan facts as JSON
# -----------------------------------------------------------------------------
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc box {rect} {
    return "\[[microns [$rect xMin]], [microns [$rect yMin]], [microns [$rect xMax]], [microns [$rect yMax]]\]"
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# -----------------------------------------------------------------------------
# Outline and cells
# -----------------------------------------------------------------------------
set cells      {}
set cell_area  0.0
set macros     {}
set flops      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros "{\"name\": [quoted [$inst getName]], \"orient\": \"[$inst getOrient]\",\
            \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]]}"
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    lappend cells "\[[quoted $name], [box [$inst getBBox]]\]"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pins {}
foreach bterm [$block getBTerms] {
    set layers {}
    set boxes  {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [quoted [[$shape getTechLayer] getName]]
            lappend boxes  [box $shape]
        }
    }
    lappend pins "{\"name\": [quoted [$bterm getName]], \"use\": \"[$bterm getSigType]\",\
        \"layers\": \[[join $layers ", "]\], \"boxes\": \[[join $boxes ", "]\]}"
}

# -----------------------------------------------------------------------------
# Supply wiring layers
# -----------------------------------------------------------------------------
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers} {
                lappend supply_layers $layer
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain is followed from its scan_in port through the SI pins. Buffers and
# inverters that repair added on a link are passed through.
proc link_targets {net visited} {
    set found {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $visited [$inst getName]]} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set visited {}
    set end     ""
    set targets [link_targets [$bterm getNet] $visited]
    while {[llength $targets] == 1} {
        lassign [lindex $targets 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        dict set visited [$object getName] 1
        set targets [link_targets [[$object findITerm QN] getNet] $visited]
    }
    lappend chains "{\"index\": $index, \"flops\": [dict size $visited],\
        \"end\": [quoted $end], \"branches\": [llength $targets]}"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set facts [open $::env(LAYOUT_FACTS) w]
puts $facts "{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],\
    \"cell_area\": [format %.3f $cell_area], \"macros\": \[[join $macros ", "]\],\
    \"cells\": \[[join $cells ", "]\], \"pins\": \[[join $pins ", "]\],\
    \"supply_layers\": \[[join [lmap layer $supply_layers {quoted $layer}] ", "]\],\
    \"chains\": \[[join $chains ", "]\]}"
close $facts

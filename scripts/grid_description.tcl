# -----------------------------------------------------------------------------
# grid_description.tcl  Supply grid shapes of a routed database, as facts
# -----------------------------------------------------------------------------
# Writes one tab-separated line a fact for grid_description.py. Straps and
# rails are written one a shape, vias and other shapes counted by kind.
set level $::env(GRID_LEVEL)
set facts [open $::env(GRID_FACTS) w]

# The top's bump array is laid by the flow's own script, which reads the
# database itself and writes its sign-off table under REPORTS_DIR.
if {[info exists ::env(GRID_BUMPS)] && $::env(GRID_BUMPS) ne ""} {
    source $::env(GRID_BUMPS)
} else {
    read_db $::env(GRID_ODB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc fact {args} {
    puts $::facts [join $args "\t"]
}

# -----------------------------------------------------------------------------
# Outline and blocks
# -----------------------------------------------------------------------------
fact level $level [$block getName]
fact die {*}[box_um [$block getDieArea]]
fact core {*}[box_um [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        fact block [$inst getName] [[$inst getMaster] getName] {*}[box_um [$inst getBBox]]
    }
}

# -----------------------------------------------------------------------------
# Supply shapes
# -----------------------------------------------------------------------------
set kinds [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    fact net $name [$net getSigType]
    set vias [dict create]
    set others [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                dict incr vias [$via getName]
                dict set kinds [$via getName] $via
                continue
            }
            set shape [$box getWireShapeType]
            set layer [[$box getTechLayer] getName]
            if {$shape in {STRIPE FOLLOWPIN RING}} {
                fact wire $name $layer $shape {*}[box_um $box]
            } else {
                dict incr others [list $layer $shape [um [$box getDX]] [um [$box getDY]]]
            }
        }
    }
    dict for {via count} $vias {
        fact vias $name $via $count
    }
    dict for {other count} $others {
        fact other $name {*}$other $count
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            fact pin $name [[$box getTechLayer] getName] {*}[box_um $box]
        }
    }
}

# -----------------------------------------------------------------------------
# Via kinds
# -----------------------------------------------------------------------------
# Cut size and pitch come from the via's generation rule where it has one,
# else from its cut shapes.
dict for {name via} $kinds {
    set bottom [[$via getBottomLayer] getName]
    set top    [[$via getTopLayer] getName]
    if {[$via hasParams]} {
        set rule [$via getViaParams]
        set cut_layer [[$rule getCutLayer] getName]
        set size_x [$rule getXCutSize]
        set size_y [$rule getYCutSize]
        set pitch_x [um [expr {$size_x + [$rule getXCutSpacing]}]]
        set pitch_y [um [expr {$size_y + [$rule getYCutSpacing]}]]
        set cut_rows [$rule getNumCutRows]
        set cut_columns [$rule getNumCutCols]
    } else {
        set cuts {}
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                lappend cuts $box
            }
        }
        set cut_layer [[[lindex $cuts 0] getTechLayer] getName]
        set size_x [[lindex $cuts 0] getDX]
        set size_y [[lindex $cuts 0] getDY]
        set xs [lsort -integer -unique [lmap cut $cuts {$cut xMin}]]
        set ys [lsort -integer -unique [lmap cut $cuts {$cut yMin}]]
        set pitch_x [expr {[llength $xs] > 1 ? [um [expr {[lindex $xs 1] - [lindex $xs 0]}]] : "-"}]
        set pitch_y [expr {[llength $ys] > 1 ? [um [expr {[lindex $ys 1] - [lindex $ys 0]}]] : "-"}]
        set cut_rows [llength $ys]
        set cut_columns [llength $xs]
    }
    fact via $name $bottom $cut_layer $top [um $size_x] [um $size_y] $pitch_x $pitch_y $cut_rows $cut_columns
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
if {[info exists columns]} {
    fact bump_array $columns $rows $pitch $pad $first_x $first_y
    foreach net {VDD VSS} {
        foreach point [dict get $points $net] {
            regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $point -> layer x y
            fact bump_point $net $layer $x $y
        }
    }
}
close $facts

# -----------------------------------------------------------------------------
# bumps.tcl  Bump array as sign-off power sources
# -----------------------------------------------------------------------------
# The array is centred on the die at BUMP_PITCH in both directions, with VDD
# and VSS alternating along rows and columns. Each bump is given as points on
# the M9 straps of its net that lie under its pad.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad   $::env(BUMP_PAD)

# -----------------------------------------------------------------------------
# M9 straps by net
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list \
                [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}] \
                [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Array
# -----------------------------------------------------------------------------
set die    [$block getDieArea]
set left   [expr {double([$die xMin]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set width  [expr {double([$die xMax]) / $dbu - $left}]
set height [expr {double([$die yMax]) / $dbu - $bottom}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows    [expr {int(($height - $pad) / $pitch) + 1}]
set first_x [expr {$left + ($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$bottom + ($height - ($rows - 1) * $pitch) / 2}]

# Points every 3.5 um along each strap, at least 1 um inside the pad's edge
set step    3.5
set steps   [expr {int(($pad / 2 - 1) / $step)}]
set points  [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
set missing 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x   [expr {$first_x + $column * $pitch}]
        set y   [expr {$first_y + $row * $pitch}]
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x strap_bottom strap_top
            if {abs($strap_x - $x) > $pad / 2} continue
            for {set index -$steps} {$index <= $steps} {incr index} {
                set point_y [expr {$y + $index * $step}]
                if {$point_y < $strap_bottom || $point_y > $strap_top} continue
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                set found 1
            }
        }
        if {$found} {
            dict incr bumps $net
        } else {
            puts [format "Bump at %.1f %.1f (%s) has no strap of its net under it" $x $y $net]
            incr missing
        }
    }
}

# -----------------------------------------------------------------------------
# Sign-off table
# -----------------------------------------------------------------------------
set output [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $output [format "# %d x %d bumps at %.0f um, %d VDD and %d VSS, pads of %.0f um" \
    $columns $rows $pitch [dict get $bumps VDD] [dict get $bumps VSS] $pad]
puts $output "\[power\]"
foreach net {VDD VSS} {
    puts $output "sources.$net = \[\n    [join [dict get $points $net] ",\n    "]\n\]"
}
close $output
puts [format "Bumps: %d x %d, %d VDD, %d VSS, %d without a strap" \
    $columns $rows [dict get $bumps VDD] [dict get $bumps VSS] $missing]
if {$missing} {
    utl::error FLW 941 "$missing bumps have no strap of their net under the pad."
}

# -----------------------------------------------------------------------------
# supply_sources.tcl  Supply feed points of a block for sign-off
# -----------------------------------------------------------------------------
# The parent joins the block's top supply straps only where its own straps
# cross them, so the drop is computed with the supply fed at those crossings
# and not along the whole strap.
read_db $::env(LAYOUT_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layer  $::env(SOURCE_LAYER)
set pitch  $::env(SOURCE_PITCH)
set offset $::env(SOURCE_OFFSET)
set left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]

set output [open $::env(SOURCES_TOML) w]
puts $output "# [string repeat - 77]"
puts $output "# [file tail $::env(SOURCES_TOML)]  Supply feed points, written by supply_sources.tcl"
puts $output "# [string repeat - 77]"
puts $output "# One point every $pitch um along each $layer supply pin, where the parent's"
puts $output "# straps cross it. Made by 'make slice-sources' from [file tail $::env(LAYOUT_ODB)]."
puts $output "\[power\]"

foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        utl::error FLW 941 "The block has no $net pin."
    }
    set lines {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set x_min [expr {double([$box xMin]) / $dbu}]
            set x_max [expr {double([$box xMax]) / $dbu}]
            set y     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set points {}
            for {set x [expr {$left + $offset}]} {$x <= $x_max} {set x [expr {$x + $pitch}]} {
                if {$x >= $x_min} {
                    lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
                }
            }
            if {[llength $points]} {
                lappend lines "    [join $points {, }]"
            }
        }
    }
    if {![llength $lines]} {
        utl::error FLW 942 "No $layer shape on the $net pin."
    }
    puts $output "sources.$net = \["
    puts $output [join $lines ",\n"]
    puts $output "\]"
    puts "$net: [llength $lines] pin straps"
}
close $output

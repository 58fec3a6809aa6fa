# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid: rails to M6 in the bands, M7 to M9 over the die
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap offset from the slices' M6 supply pins
# -----------------------------------------------------------------------------
# The M6 straps of the top are laid on the slices' M6 pins, which come in
# VSS and VDD pairs 0.384 um apart at the strap pitch. pdngen puts the centre
# of the first strap of a pair, which is the VSS strap, at the offset.
set pitch  $::env(STRAP_PITCH)
set core   [$block getCoreArea]
set lowest [dict create VDD "" VSS ""]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cre_slice"} continue
    lassign [$inst getOrigin] x y
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                if {[dict get $lowest $net] eq "" || $centre < [dict get $lowest $net]} {
                    dict set lowest $net $centre
                }
            }
        }
    }
    break
}
set low_pin [expr {min([dict get $lowest VDD], [dict get $lowest VSS])}]
set offset  [expr {fmod(double($low_pin - [$core yMin]) / $dbu, $pitch)}]

# -----------------------------------------------------------------------------
# Straps from M7 up
# -----------------------------------------------------------------------------
# Sign-off's drop analysis feeds the grid at the bumps (50 um, VDD and VSS
# alternating) and gives M7 to M9 0.4 ohm a square. With M8 straps of 0.288 um
# and one M9 pair under each bump column, the routed top dropped 9.1% and
# 9.6% (run T-SO-3), most of it sideways through M8 and M9 between the bumps
# and the slices. M8 and M9 carry no signals, so both are now dense meshes.
# The deck judges only their width (at most 2 um, M8.W.5 and M9.W.5) and a
# 40 nm space; its wide-metal spacing rules are among those that stock
# blocks break and are not judged. M8 has two pairs in each strap pitch,
# 1.25 um straps 0.1 um apart, 46% of the layer for each net; M9 has pairs
# of 2 um straps at 4.2 um, 48% for each net.
set mesh_pitch   [expr {$pitch / 2}]
set mesh_spacing 0.1
set mesh_width   [expr {$mesh_pitch / 2 - $mesh_spacing}]
set top_pitch    4.2
set top_width    2.0
set top_spacing  0.1

# One M8 pair lies on each pair of slice pins, the gap between its straps
# centred between the pins, so that each pin lies under an M8 strap of its
# net and the via stacks through M7 are short.
set pin_middle  [expr {double([dict get $lowest VDD] + [dict get $lowest VSS]) / 2 / $dbu}]
set mesh_offset [expr {fmod($pin_middle - double([$core yMin]) / $dbu - ($mesh_spacing + $mesh_width) / 2 + $mesh_pitch, $mesh_pitch)}]

# Slice columns: centre line of the first column and the column pitch
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cre_slice"} continue
    set box [$inst getBBox]
    lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] < 2} {
    utl::error FLW 931 "Found [llength $centres] slice columns, expected at least two."
}
set column_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set centre_width 0.544
set centre_gap   0.096
set centre_offset [expr {[lindex $centres 0] - double([$core xMin]) / $dbu - ($centre_width + $centre_gap) / 2}]

# -----------------------------------------------------------------------------
# Standard cell rows and straps
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe  -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.000
# Sign-off's drop analysis draws a slice's whole current from its pins at
# the slice's centre line, where the 10.8 um M7 pitch left up to 5 um of
# 0.288 um M6 pin to the nearest via (about 24 mV at slice 5 in run T-SO-3).
# So each column of slices gets one more M7 pair, its VDD strap just left of
# the centre line and its VSS strap just right of it. A macro grid's own
# stripes would take the core grid's M7 off the slices, so the pair belongs
# to the core grid, at the column pitch.
add_pdn_stripe  -grid core -layer M7 -width $centre_width -spacing $centre_gap -starts_with POWER \
    -pitch $column_pitch -offset $centre_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Each slice's M6 straps are its supply pins. They join the top's M7 straps
# that cross them.
define_pdn_grid -name slices -macro -cells cre_slice -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Clock multiplexer
# -----------------------------------------------------------------------------
# The core clock leaves the test multiplexer through one kit cell, which
# placement repair once cloned and so split the tree in two (run T-CTS-2).
# It is kept from repair once its supplies are joined, since global_connect
# skips a dont_touch cell.
source [file join $::env(TOP_FLOW_DIR) clock_root.tcl]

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
# The M6 and M8 straps of the top are laid on the slices' M6 pins, so that the
# M8 straps run directly above them. pdngen puts the centre of the first strap
# of a pair, which is the VSS strap, at the offset, so the offset is taken from
# the centre of the lowest M6 pin of either net.
set pitch  $::env(STRAP_PITCH)
set core   [$block getCoreArea]
set lowest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cre_slice"} continue
    lassign [$inst getOrigin] x y
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                if {$lowest eq "" || $centre < $lowest} {
                    set lowest $centre
                }
            }
        }
    }
    break
}
set offset [expr {fmod(double($lowest - [$core yMin]) / $dbu, $pitch)}]

# -----------------------------------------------------------------------------
# M9 pairs under the bump columns
# -----------------------------------------------------------------------------
# The bump array is centred on the die. Each bump column covers one VSS and one
# VDD strap, so every pad of the alternating array lands on a strap of its own
# net.
set bump_pitch   $::env(BUMP_PITCH)
set pair_spacing 6.4
set die          [$block getDieArea]
set die_width    [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set columns      [expr {int(($die_width - $::env(BUMP_PAD)) / $bump_pitch) + 1}]
set first_column [expr {double([$die xMin]) / $dbu + ($die_width - ($columns - 1) * $bump_pitch) / 2}]
set pair_offset  [expr {$first_column - double([$core xMin]) / $dbu - (1.6 + $pair_spacing) / 2}]

# -----------------------------------------------------------------------------
# Standard cell rows and straps
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing $pair_spacing -pitch $bump_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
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
set clock_loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $clock_loads] != 1} {
    utl::error FLW 930 "The clock port drives [llength $clock_loads] pins, not one multiplexer."
}
set clock_root [[lindex $clock_loads 0] getInst]
$clock_root setDoNotTouch 1
puts "Clock root [$clock_root getName] ([[$clock_root getMaster] getName]), dont_touch"

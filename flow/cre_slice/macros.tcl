# -----------------------------------------------------------------------------
# macros.tcl  Bank macro placement
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Macros by bank and word
# -----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank(\d)\W+(high|low)_macro} [$inst getName] -> bank word]} {
        utl::error FLW 901 "Macro [$inst getName] belongs to no bank."
    }
    dict set macros $bank $word $inst
}
if {[dict size $macros] != 2} {
    utl::error FLW 902 "Expected two banks of macros, found [dict size $macros]."
}

set master [[dict get $macros 0 high] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set halo   [lindex $::env(MACRO_PLACE_HALO) 1]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The macro pins lie on M4 tracks only when the macro's origin is a whole
# number of M4 pitches (48 nm) from the die origin.
set pitch 0.048
set north [expr {floor(($core_top - $height) / $pitch) * $pitch}]

proc place_bank_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Two stacks against the west and east edges
# -----------------------------------------------------------------------------
# Bank 0 is mirrored so that its pins face east, into the core. Bank 1 keeps
# its pins on the west side, which also faces the core.
if {$core_top - $core_bottom >= 2 * $height + $halo} {
    set east [expr {$core_right - $width}]
    place_bank_macro [dict get $macros 0 high] $core_left $north MY
    place_bank_macro [dict get $macros 0 low]  $core_left [expr {$north - $height}] MY
    place_bank_macro [dict get $macros 1 high] $east $north R0
    place_bank_macro [dict get $macros 1 low]  $east [expr {$north - $height}] R0
    puts "Macros stacked against the west and east edges"

# -----------------------------------------------------------------------------
# Row along the north edge
# -----------------------------------------------------------------------------
# The outline is shorter than two macros. Each bank becomes a facing pair
# with a channel for the pins of both.
} else {
    set channel 10.0
    set pair    [expr {2 * $width + $channel}]
    place_bank_macro [dict get $macros 0 high] $core_left $north MY
    place_bank_macro [dict get $macros 0 low]  [expr {$core_left + $width + $channel}] $north R0
    place_bank_macro [dict get $macros 1 high] [expr {$core_right - $pair}] $north MY
    place_bank_macro [dict get $macros 1 low]  [expr {$core_right - $width}] $north R0
    puts "Macros in a row along the north edge"
}

foreach bank {0 1} {
    foreach word {high low} {
        set inst [dict get $macros $bank $word]
        set box  [$inst getBBox]
        puts [format "  %-24s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

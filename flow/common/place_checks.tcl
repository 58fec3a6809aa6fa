# -----------------------------------------------------------------------------
# place_checks.tcl  Constraint, macro and supply checks after global placement
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set misses 0

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A name that matches nothing is only a warning to the timer, so the
# constraints are read again here and their messages are kept.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {not found|no objects|matched no} $line]} {
        puts "Constraint matches nothing: $line"
        incr misses
    }
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    puts "Constraints leave endpoints or registers untimed"
    incr misses
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Macro $name is not fixed"
        incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Macro $name lies outside the core"
        incr misses
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "Macro $name is off the manufacturing grid"
        incr misses
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "Macro $name overlaps [$other getName]"
            incr misses
        }
    }
    lappend placed $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Timing-driven placement adds buffers without supply connections, so they
# are connected first.
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "Supply pins without a net: $open_supplies"
    incr misses
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

if {$misses} {
    utl::error FLW 921 "Placement checks failed: $misses misses."
}
puts "Placement checks passed"

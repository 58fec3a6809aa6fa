# -----------------------------------------------------------------------------
# net_names.tcl  Nets named like an instance renamed
# -----------------------------------------------------------------------------
# A Verilog netlist cannot hold a wire and a cell of one name, and the
# top's clock balance named the nets of its slice branch after their
# drivers (clock_slice_column_0 and others, run T-RT-2), which stopped every
# netlist reader. Such a net gets the suffix _net; no wire changes.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "Nets renamed for a name clash with an instance: $renamed"

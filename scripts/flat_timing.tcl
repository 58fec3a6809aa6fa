# -----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels in one session
# -----------------------------------------------------------------------------
foreach name {FLAT_TOP FLAT_BLOCK FLAT_VIEW FLAT_LIBS FLAT_NETLISTS FLAT_SDC FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT ERROR $name is not set"
        exit 1
    }
}
set files [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    lappend files $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)
}
foreach path $files {
    if {![file exists $path]} {
        puts "FLAT ERROR missing file $path"
        exit 1
    }
}

# Design
# The block's flat copies are the netlist module FLAT_BLOCK, the others its
# Liberty view FLAT_VIEW.
foreach path $::env(FLAT_LIBS) {
    read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
}
link_design $::env(FLAT_TOP)
puts "FLAT CELLS [llength [get_cells -hierarchical *]]"
set copies [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
puts "FLAT COPIES [llength $copies]"
puts "FLAT VIEWS [llength [get_cells -hierarchical -filter "ref_name == $::env(FLAT_VIEW)"]]"

# Parasitics, each flat copy by its instance path
# Each net is reduced to a pi model with Elmore delays as it is read, which
# the default delay calculator does in any case. A net that crosses a flat
# copy's edge keeps the network read last, so the top's comes last: its wire
# to the pin outweighs the stub inside the block.
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    foreach copy $copies {
        read_spef -reduce -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
    }
    read_spef -reduce $::env(FLAT_TOP_SPEF)
}

# Constraints
# With the tree built, as in sign-off, the port budgets count from the mean
# clock arrival and every clock is propagated. Ideal clocks serve only a
# development run before the tree.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
foreach path $::env(FLAT_SDC) {
    read_sdc $path
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitic annotation
# -----------------------------------------------------------------------------
# A driver without parasitics counts only where the timing graph gives it a
# load, which leaves out unconnected outputs and unused inputs.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {$loaded} {
            return 1
        }
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation

set unannotated 0
set section     ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
    } elseif {[regexp {^Found} $line]} {
        set section ""
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> driver] && [has_loads $driver]} {
        incr unannotated
    }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
    puts "FLAT ERROR no annotation report"
    exit 1
}
puts "FLAT UNANNOTATED $unannotated"
puts "FLAT PARTIAL $partial"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# Slacks come in seconds and are printed in the libraries' unit (ps)
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
puts [format "FLAT RESULT setup_wns=%.2f setup_tns=%.2f hold_wns=%.2f hold_tns=%.2f" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

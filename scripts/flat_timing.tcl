# -----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels, one corner and mode
# -----------------------------------------------------------------------------
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_BLOCK FLAT_LIBS FLAT_NETLISTS FLAT_SDC} {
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
foreach path $::env(FLAT_LIBS) {
    read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
    read_verilog $path
}
link_design $::env(FLAT_TOP)

# Parasitics, each copy of the block by its instance path
set copies [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
puts "FLAT COPIES [llength $copies]"
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
    }
}

read_sdc $::env(FLAT_SDC)

# Results
# Slacks come in seconds and are printed in the libraries' unit (ps)
puts "FLAT CELLS [llength [get_cells -hierarchical *]]"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "FLAT RESULT corner=%s mode=%s setup_wns=%.2f setup_tns=%.2f hold_wns=%.2f hold_tns=%.2f" \
    $::env(FLAT_CORNER) $::env(FLAT_MODE) $setup_wns $setup_tns $hold_wns $hold_tns]

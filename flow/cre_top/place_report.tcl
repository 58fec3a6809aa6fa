# -----------------------------------------------------------------------------
# place_report.tcl  Slow-corner timing, congestion and picture of the top
# -----------------------------------------------------------------------------
# Only the slow corner is loaded, so that the slice views and the divided
# clock keep their own latencies.
set stage   [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set reports $::env(REPORTS_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

foreach clock {clk clk_reg tck} {
    puts "Worst setup path to $clock"
    report_checks -path_delay max -to [get_clocks $clock] -format full -fields {fanout}
}

puts "Worst setup paths by endpoint"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set interfaces [dict create \
    contributions [get_ports {ctb_valid ctb_header* ctb_payload*}] \
    results_ready [get_ports res_ready] \
    results_out   [get_ports {ctb_ready res_valid res_header* res_payload*}] \
    slice_inputs  [get_pins -of_objects [get_cells -filter "ref_name == cre_slice"] -filter "direction == input"] \
    slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == cre_slice"] -filter "direction == output"]]
foreach name {contributions results_ready} {
    puts "Worst setup path from $name"
    report_checks -path_delay max -from [dict get $interfaces $name] -format full
}
puts "Worst setup path to results_out"
report_checks -path_delay max -to [dict get $interfaces results_out] -format full
puts "Worst setup path to slice_inputs"
report_checks -path_delay max -to [dict get $interfaces slice_inputs] -format full
puts "Worst setup path from slice_outputs"
report_checks -path_delay max -from [dict get $interfaces slice_outputs] -format full

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A few rounds give the overflow map of a placement. The full 50 rounds of
# rip-up take over an hour on this die.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The GUI cannot write images on this machine, so the boxes go to a file and a
# script draws them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [open $reports/${stage}_boxes.txt w]

proc microns {rect} {
    global dbu
    return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        format %.3f [expr {double($value) / $dbu}]
    }]
}

puts $boxes "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind slice
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[string match {*_drain*} [$inst getName]]} {
        set kind drain
    } elseif {[string match {*_ingress*} [$inst getName]]} {
        set kind ingress
    } elseif {[string match {*_job_table*} [$inst getName]]} {
        set kind jobs
    } elseif {[regexp {_(reg_block|tap|mbist|clock_reset)} [$inst getName]]} {
        set kind control
    } else {
        set kind other
    }
    puts $boxes "$kind [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $boxes "pin [microns $shape]"
        }
    }
}
close $boxes
# The router writes the congestion report only where it leaves overflow.
set picture [list $reports/${stage}_boxes.txt $reports/${stage}.png]
if {[file exists $reports/${stage}_congestion.rpt]} {
    lappend picture $reports/${stage}_congestion.rpt
}
exec python3 [file dirname [info script]]/place_image.py {*}$picture
puts "Picture written to $reports/${stage}.png"

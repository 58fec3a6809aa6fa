# -----------------------------------------------------------------------------
# cre_top_shift.sdc  Top constraints, scan shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set test_period 10000.0

create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 32 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The core clock multiplexer selects tck and every scan flop shifts, so only
# the chains and the TAP are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset asserts asynchronously and is released through its synchronizer,
# so only a bound on the wire to the synchronizer is kept. rst_n also reaches
# a synchronizer on tck that clears the TAP's start request, whose output
# keeps recovery and removal checks on tck. trst_n also resets the TAP's
# controller, instruction register and tdo directly, and their release is held
# two tck edges by the synchronizer, so the bound covers that pin too.
set resets [get_ports {rst_n rst_reg_n trst_n}]
set_max_delay $test_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Every port on the test clock
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival tck]
set test_in    {}
foreach port [all_inputs -no_clocks] {
    if {[get_property $port name] ni {clk rst_n rst_reg_n trst_n}} {
        lappend test_in $port
    }
}
set test_out   [all_outputs]

set_input_delay  {*}$test_clock -max 5000 $test_in
set_input_delay  {*}$test_clock -min 0    $test_in
set_output_delay {*}$test_clock -max 5000 $test_out
set_output_delay {*}$test_clock -min 0    $test_out

# tdo leaves on the falling edge of tck, so half the period is outside.
set_output_delay {*}$test_clock -max 2500 [get_ports tdo]

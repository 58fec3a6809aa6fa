# -----------------------------------------------------------------------------
# cre_top_flow.sdc  Top constraints for synthesis and layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set period      1066.667
set test_period 10000.0

create_clock -name clk -period $period      [get_ports clk]
create_clock -name tck -period $test_period [get_ports tck]

# The register clock is the core clock gate passing every second pulse, so it
# keeps the high time of clk and rises every second clk edge. The gate is a kit
# clock gate whose only arc to GCLK is from CLK, so no combinational clock is
# needed ahead of it.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
    [get_pins *u_register_gate*/GCLK]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# test_mode is held at 0, so that only clk passes the core clock multiplexer.
# With test_mode free, clk and tck both reached the multiplexer, and the timer
# checked each as gating the other there, which asked hold repair for 4.8 ns
# on the clock path that no mode has. scan_en and the BIST select stay free,
# so the shift and memory test paths are still repaired, under clk on the same
# tree that tck drives in shift. The sign-off modes set test_mode themselves.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Test access port and core
# -----------------------------------------------------------------------------
# tck never runs while clk runs. The TAP's MBIST start request enters the core
# through a two-flop synchronizer, and the core's copy of that request and the
# status that the TAP reads are static while tck runs. The bound keeps the
# wires short.
set core_clocks [get_clocks {clk clk_reg}]
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
set_max_delay $period -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------
# scan_en and scan_in are held while clk runs, so they are timed only against
# tck, which clocks every scan flop in shift.
set_false_path -from [get_ports {scan_en scan_in*}] -to [get_clocks {clk clk_reg}]

# Outside scan every scan_out is held low by test_mode, so the chain ends are
# timed only from tck.
set_false_path -from [get_clocks {clk clk_reg}] -to [get_ports scan_out*]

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
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Transition limit
# -----------------------------------------------------------------------------
# The kit's cells carry a 320 ps limit on their pins, the slice's views none,
# so repair left a net into a slice input at 736 ps on global routes (run
# GJ-4, slice 7's drn_row[6]). Every pin gets the kit's limit.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Contributions, results and register phase
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_in    [get_ports {ctb_valid ctb_header* ctb_payload* res_ready}]
set core_out   [get_ports {ctb_ready res_valid res_header* res_payload* reg_phase}]

set_input_delay  {*}$core_clock -max 693 $core_in
set_input_delay  {*}$core_clock -min 0   $core_in
set_output_delay {*}$core_clock -max 693 $core_out
set_output_delay {*}$core_clock -min 0   $core_out

# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------
set register_clock [at_mean_arrival clk_reg]
set register_in    [get_ports axi_* -filter "direction == input"]
set register_out   [concat [get_ports axi_* -filter "direction == output"] [get_ports irq]]

set_input_delay  {*}$register_clock -max 960 $register_in
set_input_delay  {*}$register_clock -min 0   $register_in
set_output_delay {*}$register_clock -max 960 $register_out
set_output_delay {*}$register_clock -min 0   $register_out

# -----------------------------------------------------------------------------
# Test access port and scan
# -----------------------------------------------------------------------------
set test_clock [at_mean_arrival tck]
set test_in    [get_ports {tms tdi test_mode scan_en scan_in*}]
set test_out   [get_ports scan_out*]

set_input_delay  {*}$test_clock -max 5000 $test_in
set_input_delay  {*}$test_clock -min 0    $test_in
set_output_delay {*}$test_clock -max 5000 $test_out
set_output_delay {*}$test_clock -min 0    $test_out

# tdo leaves on the falling edge of tck, so half the period is outside.
set_output_delay {*}$test_clock -max 2500 [get_ports tdo]
set_output_delay {*}$test_clock -min 0    [get_ports tdo]

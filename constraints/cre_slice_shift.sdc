# -----------------------------------------------------------------------------
# cre_slice_shift.sdc  Slice constraints, scan shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# The top's test clock reaches the slice on its clk pin.
set period 10000.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# Every scan flop shifts, so only the chains are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 20 [all_outputs]
set_load 60 [get_ports {ret_high[*] ret_low[*] ret_valid credit_return[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Top chain segments and test controls
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.50 * $period}]

set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

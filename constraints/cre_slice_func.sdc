# -----------------------------------------------------------------------------
# cre_slice_func.sdc  Slice constraints, function mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period 1066.667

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
# Scan is off in function mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The memory test is inactive in function mode. Its select is timed in mbist.
set_case_analysis 0 [get_ports bist_select]

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
set_load 20 [all_outputs]
set_load 60 [get_ports {ret_high[*] ret_low[*] ret_valid credit_return[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Top staging flops and top capture flops
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.40 * $period}]

set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

# -----------------------------------------------------------------------------
# Budgets of the groups that cross the top
# -----------------------------------------------------------------------------
# The top's paths between the slice rows and the south band take most of the
# cycle (run T-GR-13), so the returns leave the slice early and the drain,
# update-row and memory-test controls reach its registers late.
set returns  [get_ports {ret_high[*] ret_low[*] ret_valid credit_return[*]}]
set controls [get_ports {drn_row[*] drn_valid ret_pop upd_row[*] bist_expect bist_data rst}]

set_output_delay {*}$outside -max [expr {0.60 * $period}] $returns
set_input_delay  {*}$outside -max [expr {0.65 * $period}] $controls

# -----------------------------------------------------------------------------
# cre_slice_flow.sdc  Slice constraints for synthesis and layout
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

# test_mode, scan_en and bist_select are left free, so that the layout repairs
# the scan and memory test paths at the function period. The sign-off modes
# hold them by case analysis.

# -----------------------------------------------------------------------------
# Port loads and drivers
# -----------------------------------------------------------------------------
# The clock port has no driver here, because the slice's timing views are
# written from these constraints and a driver would enter every arc.
set_load 20 [all_outputs]
set_load 60 [get_ports {ret_high[*] ret_low[*] ret_valid credit_return[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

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
# The layout aims 2% of the period beyond sign-off's budgets for these groups.
set returns  [get_ports {ret_high[*] ret_low[*] ret_valid credit_return[*]}]
set controls [get_ports {drn_row[*] drn_valid ret_pop upd_row[*] bist_expect bist_data rst}]

set_output_delay {*}$outside -max [expr {0.62 * $period}] $returns
set_input_delay  {*}$outside -max [expr {0.67 * $period}] $controls

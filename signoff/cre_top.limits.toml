# cre_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
# The first estimate was 14,500 cells of its own. Synthesis of the frozen RTL
# gives about 105,100 logic cells (four renormalizer lanes with FP64 and FP32
# two-sums), so the planned size is corrected to that and the ceiling is twice it.
cells = 210000

# Static drop at 1.25x peak is at most 18.9 mV (3% of 0.63 V) over both levels.
# Drop is linear in current, so at the 1.0x peak that signoff runs the sum must
# stay under 15.1 mV. Signoff states it as a share of the typical corner's
# 0.70 V: 1.7% for the top (bumps to slice pins) and 0.45% for the slice.
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# Register-port clock: the core clock divided by two
[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.032]

# Test clock: TAP in every mode, every scan flop in shift
[[timing.clock]]
name = "tck"
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# Contributions and results: 65% of the core period outside
[[timing.port]]
name = ["ctb_*", "res_*", "reg_phase"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite register port and its interrupt, on the register-port clock
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# TDO leaves on the falling edge of the test clock
[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.5]
load_ff = 10

# Test access port and scan: half the test clock period outside
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained random-address FP64 workload against the 400 Gb/s port
[[goal]]
figure = "bench_throughput_gbps"
min = 400

# One accumulator must take an update every 16 cycles
[[goal]]
figure = "bench_same_address_cycles"
max = 16

# Outline: 4 x 2 slices with their channels and the two bands, 693.252 x 277.830 um
[[goal]]
figure = "die_area_um2"
max = 192700

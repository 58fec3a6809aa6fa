# cre_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
# The first estimate was 25,000 cells. Synthesis of the frozen RTL gives about
# 72,300 logic cells with NUM_SLICES at 8, so the planned size is corrected to
# that and the ceiling is twice it.
cells = 145000

[limits]
ir_drop_pct = 0.45                 # slice share of 18.9 mV at 1.25x peak: 3.15 mV of 0.70 V at 1.0x

[power]
macro_mw.fakeregfile_128x64 = 3.0  # estimate: the macro models carry no power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 937.5 MHz in function and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# Scan shift: the test clock reaches the slice on its clk port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

# Outline at RTL freeze: 155.52 x 103.68 um core at 54% and 1.5:1, 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 16700

# cre_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
cells = 50000                      # twice the slice's estimate of 25,000 cells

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

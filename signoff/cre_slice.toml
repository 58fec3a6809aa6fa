# -----------------------------------------------------------------------------
# cre_slice.toml  Sign-off configuration of the slice partition
# -----------------------------------------------------------------------------
include = ["signoff/cre_slice.limits.toml", "signoff/cre_slice_sources.toml"]
design  = "designs/cre_slice.json"

[files]
synth = "build/cre_slice/results/1_2_yosys.v"
odb   = "build/cre_slice/results/6_final.odb"
gds   = "build/cre_slice/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cre_slice_mbist.sdc"]

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

# Power and drop
# The activity is that of the bench's workload run, eight FP64 jobs open with
# every beat to a random row, over its steady part only: after reset, the row
# clear and the first opens, and before the final drain (452.5 to 12,479.1 ns
# in run W-1). The supply enters at the feed points in the included sources
# file.
[power]
mode     = "func"
workload = "test=workload,seed=1"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# Ports without a reader
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's two chains end at the top, which gates each scan_out with test_mode, and the slice has no clock gate or test logic of its own that reads it"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# Port budgets
# Every slice pin is driven or captured by a top flop, so 40% of the period
# is left outside on each side (specification, slice port budgets).
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.4267]
output_ns = [0.0, 0.4267]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Pin groups that cross the top between the slice rows and the south band.
# The top's global routes give their load and the time they take outside
# (run T-GR-13); the slice constraints set these budgets in func and mbist.
[[timing.port]]
name      = ["ret_high*", "ret_low*", "ret_valid", "credit_return*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.640]
load_ff   = 60

[[timing.port]]
name      = ["drn_row*", "drn_valid", "ret_pop", "upd_row*", "bist_expect", "bist_data", "rst"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.6933]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

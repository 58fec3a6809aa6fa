# -----------------------------------------------------------------------------
# cre_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/cre_top.limits.toml"
design  = "design.json"
patience = 6

[files]
synth = "build/cre_top/results/1_2_yosys.v"
odb   = "build/cre_top/results/6_final.odb"
gds   = "build/cre_top/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cre_top_mbist.sdc"]

# Memories and the hardened slice
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "cre_slice"
lef  = "build/cre_slice/views/cre_slice.lef"
gds  = "build/cre_slice/results/6_final.gds"
lib  = { slow = "build/cre_slice/views/cre_slice_slow.lib", typical = "build/cre_slice/views/cre_slice_typical.lib", fast = "build/cre_slice/views/cre_slice_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# Coverage exclusions
[[coverage.exclude]]
module = "cre_clock_mux"
text   = ["select_test ? clk_test : clk_function"]
reason = "tck is the core clock only in scan shift, and test_mode must be 0 in functional operation and memory BIST, which are what the bench drives"

[[coverage.exclude]]
module = "fakeregfile_128x64"
text   = ["if (wen_in && waddr_in == raddr_in) begin"]
reason = "the design never reads and writes one row at the same edge (asserted in cre_bank); the model inverts such a read only to make reliance on it fail"

[[coverage.exclude]]
module = "cre_bist_collar"
text   = ["end else if (bist_compare && mismatch) begin"]
reason = "a compare mismatch needs a faulty macro, and the macro model is fault-free while the bench may not reach inside the design to plant a fault"

[[coverage.exclude]]
module = "cre_mbist_ctrl"
text   = ["default: begin"]
reason = "the state register never holds the two unused codes of its three bits; the default arm only returns it to idle"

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

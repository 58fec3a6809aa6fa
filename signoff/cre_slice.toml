# -----------------------------------------------------------------------------
# cre_slice.toml  Sign-off configuration of the slice partition
# -----------------------------------------------------------------------------
include = "signoff/cre_slice.limits.toml"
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

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

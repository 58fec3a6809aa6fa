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

# Bumps as power sources: the points where each pad meets the M9 straps of
# its net. The table below is written by flow/cre_top/bumps.tcl (make
# top-bumps) from the placed database and pasted here.
# 14 x 6 bumps at 50 um, 42 VDD and 42 VSS, pads of 16 um
[power]
sources.VDD = [
    ["M9", 16.392, 7.995],
    ["M9", 16.392, 11.495],
    ["M9", 16.392, 14.995],
    ["M9", 16.392, 18.495],
    ["M9", 16.392, 21.995],
    ["M9", 16.392, 107.995],
    ["M9", 16.392, 111.495],
    ["M9", 16.392, 114.995],
    ["M9", 16.392, 118.495],
    ["M9", 16.392, 121.995],
    ["M9", 16.392, 207.995],
    ["M9", 16.392, 211.495],
    ["M9", 16.392, 214.995],
    ["M9", 16.392, 218.495],
    ["M9", 16.392, 221.995],
    ["M9", 66.392, 57.995],
    ["M9", 66.392, 61.495],
    ["M9", 66.392, 64.995],
    ["M9", 66.392, 68.495],
    ["M9", 66.392, 71.995],
    ["M9", 66.392, 157.995],
    ["M9", 66.392, 161.495],
    ["M9", 66.392, 164.995],
    ["M9", 66.392, 168.495],
    ["M9", 66.392, 171.995],
    ["M9", 66.392, 257.995],
    ["M9", 66.392, 261.495],
    ["M9", 66.392, 264.995],
    ["M9", 66.392, 268.495],
    ["M9", 66.392, 271.995],
    ["M9", 116.392, 7.995],
    ["M9", 116.392, 11.495],
    ["M9", 116.392, 14.995],
    ["M9", 116.392, 18.495],
    ["M9", 116.392, 21.995],
    ["M9", 116.392, 107.995],
    ["M9", 116.392, 111.495],
    ["M9", 116.392, 114.995],
    ["M9", 116.392, 118.495],
    ["M9", 116.392, 121.995],
    ["M9", 116.392, 207.995],
    ["M9", 116.392, 211.495],
    ["M9", 116.392, 214.995],
    ["M9", 116.392, 218.495],
    ["M9", 116.392, 221.995],
    ["M9", 166.392, 57.995],
    ["M9", 166.392, 61.495],
    ["M9", 166.392, 64.995],
    ["M9", 166.392, 68.495],
    ["M9", 166.392, 71.995],
    ["M9", 166.392, 157.995],
    ["M9", 166.392, 161.495],
    ["M9", 166.392, 164.995],
    ["M9", 166.392, 168.495],
    ["M9", 166.392, 171.995],
    ["M9", 166.392, 257.995],
    ["M9", 166.392, 261.495],
    ["M9", 166.392, 264.995],
    ["M9", 166.392, 268.495],
    ["M9", 166.392, 271.995],
    ["M9", 216.392, 7.995],
    ["M9", 216.392, 11.495],
    ["M9", 216.392, 14.995],
    ["M9", 216.392, 18.495],
    ["M9", 216.392, 21.995],
    ["M9", 216.392, 107.995],
    ["M9", 216.392, 111.495],
    ["M9", 216.392, 114.995],
    ["M9", 216.392, 118.495],
    ["M9", 216.392, 121.995],
    ["M9", 216.392, 207.995],
    ["M9", 216.392, 211.495],
    ["M9", 216.392, 214.995],
    ["M9", 216.392, 218.495],
    ["M9", 216.392, 221.995],
    ["M9", 266.392, 57.995],
    ["M9", 266.392, 61.495],
    ["M9", 266.392, 64.995],
    ["M9", 266.392, 68.495],
    ["M9", 266.392, 71.995],
    ["M9", 266.392, 157.995],
    ["M9", 266.392, 161.495],
    ["M9", 266.392, 164.995],
    ["M9", 266.392, 168.495],
    ["M9", 266.392, 171.995],
    ["M9", 266.392, 257.995],
    ["M9", 266.392, 261.495],
    ["M9", 266.392, 264.995],
    ["M9", 266.392, 268.495],
    ["M9", 266.392, 271.995],
    ["M9", 316.392, 7.995],
    ["M9", 316.392, 11.495],
    ["M9", 316.392, 14.995],
    ["M9", 316.392, 18.495],
    ["M9", 316.392, 21.995],
    ["M9", 316.392, 107.995],
    ["M9", 316.392, 111.495],
    ["M9", 316.392, 114.995],
    ["M9", 316.392, 118.495],
    ["M9", 316.392, 121.995],
    ["M9", 316.392, 207.995],
    ["M9", 316.392, 211.495],
    ["M9", 316.392, 214.995],
    ["M9", 316.392, 218.495],
    ["M9", 316.392, 221.995],
    ["M9", 366.392, 57.995],
    ["M9", 366.392, 61.495],
    ["M9", 366.392, 64.995],
    ["M9", 366.392, 68.495],
    ["M9", 366.392, 71.995],
    ["M9", 366.392, 157.995],
    ["M9", 366.392, 161.495],
    ["M9", 366.392, 164.995],
    ["M9", 366.392, 168.495],
    ["M9", 366.392, 171.995],
    ["M9", 366.392, 257.995],
    ["M9", 366.392, 261.495],
    ["M9", 366.392, 264.995],
    ["M9", 366.392, 268.495],
    ["M9", 366.392, 271.995],
    ["M9", 416.392, 7.995],
    ["M9", 416.392, 11.495],
    ["M9", 416.392, 14.995],
    ["M9", 416.392, 18.495],
    ["M9", 416.392, 21.995],
    ["M9", 416.392, 107.995],
    ["M9", 416.392, 111.495],
    ["M9", 416.392, 114.995],
    ["M9", 416.392, 118.495],
    ["M9", 416.392, 121.995],
    ["M9", 416.392, 207.995],
    ["M9", 416.392, 211.495],
    ["M9", 416.392, 214.995],
    ["M9", 416.392, 218.495],
    ["M9", 416.392, 221.995],
    ["M9", 466.392, 57.995],
    ["M9", 466.392, 61.495],
    ["M9", 466.392, 64.995],
    ["M9", 466.392, 68.495],
    ["M9", 466.392, 71.995],
    ["M9", 466.392, 157.995],
    ["M9", 466.392, 161.495],
    ["M9", 466.392, 164.995],
    ["M9", 466.392, 168.495],
    ["M9", 466.392, 171.995],
    ["M9", 466.392, 257.995],
    ["M9", 466.392, 261.495],
    ["M9", 466.392, 264.995],
    ["M9", 466.392, 268.495],
    ["M9", 466.392, 271.995],
    ["M9", 516.392, 7.995],
    ["M9", 516.392, 11.495],
    ["M9", 516.392, 14.995],
    ["M9", 516.392, 18.495],
    ["M9", 516.392, 21.995],
    ["M9", 516.392, 107.995],
    ["M9", 516.392, 111.495],
    ["M9", 516.392, 114.995],
    ["M9", 516.392, 118.495],
    ["M9", 516.392, 121.995],
    ["M9", 516.392, 207.995],
    ["M9", 516.392, 211.495],
    ["M9", 516.392, 214.995],
    ["M9", 516.392, 218.495],
    ["M9", 516.392, 221.995],
    ["M9", 566.392, 57.995],
    ["M9", 566.392, 61.495],
    ["M9", 566.392, 64.995],
    ["M9", 566.392, 68.495],
    ["M9", 566.392, 71.995],
    ["M9", 566.392, 157.995],
    ["M9", 566.392, 161.495],
    ["M9", 566.392, 164.995],
    ["M9", 566.392, 168.495],
    ["M9", 566.392, 171.995],
    ["M9", 566.392, 257.995],
    ["M9", 566.392, 261.495],
    ["M9", 566.392, 264.995],
    ["M9", 566.392, 268.495],
    ["M9", 566.392, 271.995],
    ["M9", 616.392, 7.995],
    ["M9", 616.392, 11.495],
    ["M9", 616.392, 14.995],
    ["M9", 616.392, 18.495],
    ["M9", 616.392, 21.995],
    ["M9", 616.392, 107.995],
    ["M9", 616.392, 111.495],
    ["M9", 616.392, 114.995],
    ["M9", 616.392, 118.495],
    ["M9", 616.392, 121.995],
    ["M9", 616.392, 207.995],
    ["M9", 616.392, 211.495],
    ["M9", 616.392, 214.995],
    ["M9", 616.392, 218.495],
    ["M9", 616.392, 221.995],
    ["M9", 666.392, 57.995],
    ["M9", 666.392, 61.495],
    ["M9", 666.392, 64.995],
    ["M9", 666.392, 68.495],
    ["M9", 666.392, 71.995],
    ["M9", 666.392, 157.995],
    ["M9", 666.392, 161.495],
    ["M9", 666.392, 164.995],
    ["M9", 666.392, 168.495],
    ["M9", 666.392, 171.995],
    ["M9", 666.392, 257.995],
    ["M9", 666.392, 261.495],
    ["M9", 666.392, 264.995],
    ["M9", 666.392, 268.495],
    ["M9", 666.392, 271.995]
]
sources.VSS = [
    ["M9", 8.392, 57.995],
    ["M9", 8.392, 61.495],
    ["M9", 8.392, 64.995],
    ["M9", 8.392, 68.495],
    ["M9", 8.392, 71.995],
    ["M9", 8.392, 157.995],
    ["M9", 8.392, 161.495],
    ["M9", 8.392, 164.995],
    ["M9", 8.392, 168.495],
    ["M9", 8.392, 171.995],
    ["M9", 8.392, 257.995],
    ["M9", 8.392, 261.495],
    ["M9", 8.392, 264.995],
    ["M9", 8.392, 268.495],
    ["M9", 8.392, 271.995],
    ["M9", 58.392, 7.995],
    ["M9", 58.392, 11.495],
    ["M9", 58.392, 14.995],
    ["M9", 58.392, 18.495],
    ["M9", 58.392, 21.995],
    ["M9", 58.392, 107.995],
    ["M9", 58.392, 111.495],
    ["M9", 58.392, 114.995],
    ["M9", 58.392, 118.495],
    ["M9", 58.392, 121.995],
    ["M9", 58.392, 207.995],
    ["M9", 58.392, 211.495],
    ["M9", 58.392, 214.995],
    ["M9", 58.392, 218.495],
    ["M9", 58.392, 221.995],
    ["M9", 108.392, 57.995],
    ["M9", 108.392, 61.495],
    ["M9", 108.392, 64.995],
    ["M9", 108.392, 68.495],
    ["M9", 108.392, 71.995],
    ["M9", 108.392, 157.995],
    ["M9", 108.392, 161.495],
    ["M9", 108.392, 164.995],
    ["M9", 108.392, 168.495],
    ["M9", 108.392, 171.995],
    ["M9", 108.392, 257.995],
    ["M9", 108.392, 261.495],
    ["M9", 108.392, 264.995],
    ["M9", 108.392, 268.495],
    ["M9", 108.392, 271.995],
    ["M9", 158.392, 7.995],
    ["M9", 158.392, 11.495],
    ["M9", 158.392, 14.995],
    ["M9", 158.392, 18.495],
    ["M9", 158.392, 21.995],
    ["M9", 158.392, 107.995],
    ["M9", 158.392, 111.495],
    ["M9", 158.392, 114.995],
    ["M9", 158.392, 118.495],
    ["M9", 158.392, 121.995],
    ["M9", 158.392, 207.995],
    ["M9", 158.392, 211.495],
    ["M9", 158.392, 214.995],
    ["M9", 158.392, 218.495],
    ["M9", 158.392, 221.995],
    ["M9", 208.392, 57.995],
    ["M9", 208.392, 61.495],
    ["M9", 208.392, 64.995],
    ["M9", 208.392, 68.495],
    ["M9", 208.392, 71.995],
    ["M9", 208.392, 157.995],
    ["M9", 208.392, 161.495],
    ["M9", 208.392, 164.995],
    ["M9", 208.392, 168.495],
    ["M9", 208.392, 171.995],
    ["M9", 208.392, 257.995],
    ["M9", 208.392, 261.495],
    ["M9", 208.392, 264.995],
    ["M9", 208.392, 268.495],
    ["M9", 208.392, 271.995],
    ["M9", 258.392, 7.995],
    ["M9", 258.392, 11.495],
    ["M9", 258.392, 14.995],
    ["M9", 258.392, 18.495],
    ["M9", 258.392, 21.995],
    ["M9", 258.392, 107.995],
    ["M9", 258.392, 111.495],
    ["M9", 258.392, 114.995],
    ["M9", 258.392, 118.495],
    ["M9", 258.392, 121.995],
    ["M9", 258.392, 207.995],
    ["M9", 258.392, 211.495],
    ["M9", 258.392, 214.995],
    ["M9", 258.392, 218.495],
    ["M9", 258.392, 221.995],
    ["M9", 308.392, 57.995],
    ["M9", 308.392, 61.495],
    ["M9", 308.392, 64.995],
    ["M9", 308.392, 68.495],
    ["M9", 308.392, 71.995],
    ["M9", 308.392, 157.995],
    ["M9", 308.392, 161.495],
    ["M9", 308.392, 164.995],
    ["M9", 308.392, 168.495],
    ["M9", 308.392, 171.995],
    ["M9", 308.392, 257.995],
    ["M9", 308.392, 261.495],
    ["M9", 308.392, 264.995],
    ["M9", 308.392, 268.495],
    ["M9", 308.392, 271.995],
    ["M9", 358.392, 7.995],
    ["M9", 358.392, 11.495],
    ["M9", 358.392, 14.995],
    ["M9", 358.392, 18.495],
    ["M9", 358.392, 21.995],
    ["M9", 358.392, 107.995],
    ["M9", 358.392, 111.495],
    ["M9", 358.392, 114.995],
    ["M9", 358.392, 118.495],
    ["M9", 358.392, 121.995],
    ["M9", 358.392, 207.995],
    ["M9", 358.392, 211.495],
    ["M9", 358.392, 214.995],
    ["M9", 358.392, 218.495],
    ["M9", 358.392, 221.995],
    ["M9", 408.392, 57.995],
    ["M9", 408.392, 61.495],
    ["M9", 408.392, 64.995],
    ["M9", 408.392, 68.495],
    ["M9", 408.392, 71.995],
    ["M9", 408.392, 157.995],
    ["M9", 408.392, 161.495],
    ["M9", 408.392, 164.995],
    ["M9", 408.392, 168.495],
    ["M9", 408.392, 171.995],
    ["M9", 408.392, 257.995],
    ["M9", 408.392, 261.495],
    ["M9", 408.392, 264.995],
    ["M9", 408.392, 268.495],
    ["M9", 408.392, 271.995],
    ["M9", 458.392, 7.995],
    ["M9", 458.392, 11.495],
    ["M9", 458.392, 14.995],
    ["M9", 458.392, 18.495],
    ["M9", 458.392, 21.995],
    ["M9", 458.392, 107.995],
    ["M9", 458.392, 111.495],
    ["M9", 458.392, 114.995],
    ["M9", 458.392, 118.495],
    ["M9", 458.392, 121.995],
    ["M9", 458.392, 207.995],
    ["M9", 458.392, 211.495],
    ["M9", 458.392, 214.995],
    ["M9", 458.392, 218.495],
    ["M9", 458.392, 221.995],
    ["M9", 508.392, 57.995],
    ["M9", 508.392, 61.495],
    ["M9", 508.392, 64.995],
    ["M9", 508.392, 68.495],
    ["M9", 508.392, 71.995],
    ["M9", 508.392, 157.995],
    ["M9", 508.392, 161.495],
    ["M9", 508.392, 164.995],
    ["M9", 508.392, 168.495],
    ["M9", 508.392, 171.995],
    ["M9", 508.392, 257.995],
    ["M9", 508.392, 261.495],
    ["M9", 508.392, 264.995],
    ["M9", 508.392, 268.495],
    ["M9", 508.392, 271.995],
    ["M9", 558.392, 7.995],
    ["M9", 558.392, 11.495],
    ["M9", 558.392, 14.995],
    ["M9", 558.392, 18.495],
    ["M9", 558.392, 21.995],
    ["M9", 558.392, 107.995],
    ["M9", 558.392, 111.495],
    ["M9", 558.392, 114.995],
    ["M9", 558.392, 118.495],
    ["M9", 558.392, 121.995],
    ["M9", 558.392, 207.995],
    ["M9", 558.392, 211.495],
    ["M9", 558.392, 214.995],
    ["M9", 558.392, 218.495],
    ["M9", 558.392, 221.995],
    ["M9", 608.392, 57.995],
    ["M9", 608.392, 61.495],
    ["M9", 608.392, 64.995],
    ["M9", 608.392, 68.495],
    ["M9", 608.392, 71.995],
    ["M9", 608.392, 157.995],
    ["M9", 608.392, 161.495],
    ["M9", 608.392, 164.995],
    ["M9", 608.392, 168.495],
    ["M9", 608.392, 171.995],
    ["M9", 608.392, 257.995],
    ["M9", 608.392, 261.495],
    ["M9", 608.392, 264.995],
    ["M9", 608.392, 268.495],
    ["M9", 608.392, 271.995],
    ["M9", 658.392, 7.995],
    ["M9", 658.392, 11.495],
    ["M9", 658.392, 14.995],
    ["M9", 658.392, 18.495],
    ["M9", 658.392, 21.995],
    ["M9", 658.392, 107.995],
    ["M9", 658.392, 111.495],
    ["M9", 658.392, 114.995],
    ["M9", 658.392, 118.495],
    ["M9", 658.392, 121.995],
    ["M9", 658.392, 207.995],
    ["M9", 658.392, 211.495],
    ["M9", 658.392, 214.995],
    ["M9", 658.392, 218.495],
    ["M9", 658.392, 221.995]
]

# Coverage exclusions
[[coverage.exclude]]
module = "cre_mbist_ctrl"
text   = ["default: begin"]
reason = "the state register never holds the two unused codes of its three bits; the default arm only returns it to idle"

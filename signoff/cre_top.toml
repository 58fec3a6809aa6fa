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
    ["M9", 24.762, 6.780],
    ["M9", 24.762, 10.280],
    ["M9", 24.762, 13.780],
    ["M9", 24.762, 17.280],
    ["M9", 24.762, 20.780],
    ["M9", 24.762, 106.780],
    ["M9", 24.762, 110.280],
    ["M9", 24.762, 113.780],
    ["M9", 24.762, 117.280],
    ["M9", 24.762, 120.780],
    ["M9", 24.762, 206.780],
    ["M9", 24.762, 210.280],
    ["M9", 24.762, 213.780],
    ["M9", 24.762, 217.280],
    ["M9", 24.762, 220.780],
    ["M9", 74.762, 56.780],
    ["M9", 74.762, 60.280],
    ["M9", 74.762, 63.780],
    ["M9", 74.762, 67.280],
    ["M9", 74.762, 70.780],
    ["M9", 74.762, 156.780],
    ["M9", 74.762, 160.280],
    ["M9", 74.762, 163.780],
    ["M9", 74.762, 167.280],
    ["M9", 74.762, 170.780],
    ["M9", 74.762, 256.780],
    ["M9", 74.762, 260.280],
    ["M9", 74.762, 263.780],
    ["M9", 74.762, 267.280],
    ["M9", 74.762, 270.780],
    ["M9", 124.762, 6.780],
    ["M9", 124.762, 10.280],
    ["M9", 124.762, 13.780],
    ["M9", 124.762, 17.280],
    ["M9", 124.762, 20.780],
    ["M9", 124.762, 106.780],
    ["M9", 124.762, 110.280],
    ["M9", 124.762, 113.780],
    ["M9", 124.762, 117.280],
    ["M9", 124.762, 120.780],
    ["M9", 124.762, 206.780],
    ["M9", 124.762, 210.280],
    ["M9", 124.762, 213.780],
    ["M9", 124.762, 217.280],
    ["M9", 124.762, 220.780],
    ["M9", 174.762, 56.780],
    ["M9", 174.762, 60.280],
    ["M9", 174.762, 63.780],
    ["M9", 174.762, 67.280],
    ["M9", 174.762, 70.780],
    ["M9", 174.762, 156.780],
    ["M9", 174.762, 160.280],
    ["M9", 174.762, 163.780],
    ["M9", 174.762, 167.280],
    ["M9", 174.762, 170.780],
    ["M9", 174.762, 256.780],
    ["M9", 174.762, 260.280],
    ["M9", 174.762, 263.780],
    ["M9", 174.762, 267.280],
    ["M9", 174.762, 270.780],
    ["M9", 224.762, 6.780],
    ["M9", 224.762, 10.280],
    ["M9", 224.762, 13.780],
    ["M9", 224.762, 17.280],
    ["M9", 224.762, 20.780],
    ["M9", 224.762, 106.780],
    ["M9", 224.762, 110.280],
    ["M9", 224.762, 113.780],
    ["M9", 224.762, 117.280],
    ["M9", 224.762, 120.780],
    ["M9", 224.762, 206.780],
    ["M9", 224.762, 210.280],
    ["M9", 224.762, 213.780],
    ["M9", 224.762, 217.280],
    ["M9", 224.762, 220.780],
    ["M9", 274.762, 56.780],
    ["M9", 274.762, 60.280],
    ["M9", 274.762, 63.780],
    ["M9", 274.762, 67.280],
    ["M9", 274.762, 70.780],
    ["M9", 274.762, 156.780],
    ["M9", 274.762, 160.280],
    ["M9", 274.762, 163.780],
    ["M9", 274.762, 167.280],
    ["M9", 274.762, 170.780],
    ["M9", 274.762, 256.780],
    ["M9", 274.762, 260.280],
    ["M9", 274.762, 263.780],
    ["M9", 274.762, 267.280],
    ["M9", 274.762, 270.780],
    ["M9", 324.762, 6.780],
    ["M9", 324.762, 10.280],
    ["M9", 324.762, 13.780],
    ["M9", 324.762, 17.280],
    ["M9", 324.762, 20.780],
    ["M9", 324.762, 106.780],
    ["M9", 324.762, 110.280],
    ["M9", 324.762, 113.780],
    ["M9", 324.762, 117.280],
    ["M9", 324.762, 120.780],
    ["M9", 324.762, 206.780],
    ["M9", 324.762, 210.280],
    ["M9", 324.762, 213.780],
    ["M9", 324.762, 217.280],
    ["M9", 324.762, 220.780],
    ["M9", 374.762, 56.780],
    ["M9", 374.762, 60.280],
    ["M9", 374.762, 63.780],
    ["M9", 374.762, 67.280],
    ["M9", 374.762, 70.780],
    ["M9", 374.762, 156.780],
    ["M9", 374.762, 160.280],
    ["M9", 374.762, 163.780],
    ["M9", 374.762, 167.280],
    ["M9", 374.762, 170.780],
    ["M9", 374.762, 256.780],
    ["M9", 374.762, 260.280],
    ["M9", 374.762, 263.780],
    ["M9", 374.762, 267.280],
    ["M9", 374.762, 270.780],
    ["M9", 424.762, 6.780],
    ["M9", 424.762, 10.280],
    ["M9", 424.762, 13.780],
    ["M9", 424.762, 17.280],
    ["M9", 424.762, 20.780],
    ["M9", 424.762, 106.780],
    ["M9", 424.762, 110.280],
    ["M9", 424.762, 113.780],
    ["M9", 424.762, 117.280],
    ["M9", 424.762, 120.780],
    ["M9", 424.762, 206.780],
    ["M9", 424.762, 210.280],
    ["M9", 424.762, 213.780],
    ["M9", 424.762, 217.280],
    ["M9", 424.762, 220.780],
    ["M9", 474.762, 56.780],
    ["M9", 474.762, 60.280],
    ["M9", 474.762, 63.780],
    ["M9", 474.762, 67.280],
    ["M9", 474.762, 70.780],
    ["M9", 474.762, 156.780],
    ["M9", 474.762, 160.280],
    ["M9", 474.762, 163.780],
    ["M9", 474.762, 167.280],
    ["M9", 474.762, 170.780],
    ["M9", 474.762, 256.780],
    ["M9", 474.762, 260.280],
    ["M9", 474.762, 263.780],
    ["M9", 474.762, 267.280],
    ["M9", 474.762, 270.780],
    ["M9", 524.762, 6.780],
    ["M9", 524.762, 10.280],
    ["M9", 524.762, 13.780],
    ["M9", 524.762, 17.280],
    ["M9", 524.762, 20.780],
    ["M9", 524.762, 106.780],
    ["M9", 524.762, 110.280],
    ["M9", 524.762, 113.780],
    ["M9", 524.762, 117.280],
    ["M9", 524.762, 120.780],
    ["M9", 524.762, 206.780],
    ["M9", 524.762, 210.280],
    ["M9", 524.762, 213.780],
    ["M9", 524.762, 217.280],
    ["M9", 524.762, 220.780],
    ["M9", 574.762, 56.780],
    ["M9", 574.762, 60.280],
    ["M9", 574.762, 63.780],
    ["M9", 574.762, 67.280],
    ["M9", 574.762, 70.780],
    ["M9", 574.762, 156.780],
    ["M9", 574.762, 160.280],
    ["M9", 574.762, 163.780],
    ["M9", 574.762, 167.280],
    ["M9", 574.762, 170.780],
    ["M9", 574.762, 256.780],
    ["M9", 574.762, 260.280],
    ["M9", 574.762, 263.780],
    ["M9", 574.762, 267.280],
    ["M9", 574.762, 270.780],
    ["M9", 624.762, 6.780],
    ["M9", 624.762, 10.280],
    ["M9", 624.762, 13.780],
    ["M9", 624.762, 17.280],
    ["M9", 624.762, 20.780],
    ["M9", 624.762, 106.780],
    ["M9", 624.762, 110.280],
    ["M9", 624.762, 113.780],
    ["M9", 624.762, 117.280],
    ["M9", 624.762, 120.780],
    ["M9", 624.762, 206.780],
    ["M9", 624.762, 210.280],
    ["M9", 624.762, 213.780],
    ["M9", 624.762, 217.280],
    ["M9", 624.762, 220.780],
    ["M9", 674.762, 56.780],
    ["M9", 674.762, 60.280],
    ["M9", 674.762, 63.780],
    ["M9", 674.762, 67.280],
    ["M9", 674.762, 70.780],
    ["M9", 674.762, 156.780],
    ["M9", 674.762, 160.280],
    ["M9", 674.762, 163.780],
    ["M9", 674.762, 167.280],
    ["M9", 674.762, 170.780],
    ["M9", 674.762, 256.780],
    ["M9", 674.762, 260.280],
    ["M9", 674.762, 263.780],
    ["M9", 674.762, 267.280],
    ["M9", 674.762, 270.780]
]
sources.VSS = [
    ["M9", 16.762, 56.780],
    ["M9", 16.762, 60.280],
    ["M9", 16.762, 63.780],
    ["M9", 16.762, 67.280],
    ["M9", 16.762, 70.780],
    ["M9", 16.762, 156.780],
    ["M9", 16.762, 160.280],
    ["M9", 16.762, 163.780],
    ["M9", 16.762, 167.280],
    ["M9", 16.762, 170.780],
    ["M9", 16.762, 256.780],
    ["M9", 16.762, 260.280],
    ["M9", 16.762, 263.780],
    ["M9", 16.762, 267.280],
    ["M9", 16.762, 270.780],
    ["M9", 66.762, 6.780],
    ["M9", 66.762, 10.280],
    ["M9", 66.762, 13.780],
    ["M9", 66.762, 17.280],
    ["M9", 66.762, 20.780],
    ["M9", 66.762, 106.780],
    ["M9", 66.762, 110.280],
    ["M9", 66.762, 113.780],
    ["M9", 66.762, 117.280],
    ["M9", 66.762, 120.780],
    ["M9", 66.762, 206.780],
    ["M9", 66.762, 210.280],
    ["M9", 66.762, 213.780],
    ["M9", 66.762, 217.280],
    ["M9", 66.762, 220.780],
    ["M9", 116.762, 56.780],
    ["M9", 116.762, 60.280],
    ["M9", 116.762, 63.780],
    ["M9", 116.762, 67.280],
    ["M9", 116.762, 70.780],
    ["M9", 116.762, 156.780],
    ["M9", 116.762, 160.280],
    ["M9", 116.762, 163.780],
    ["M9", 116.762, 167.280],
    ["M9", 116.762, 170.780],
    ["M9", 116.762, 256.780],
    ["M9", 116.762, 260.280],
    ["M9", 116.762, 263.780],
    ["M9", 116.762, 267.280],
    ["M9", 116.762, 270.780],
    ["M9", 166.762, 6.780],
    ["M9", 166.762, 10.280],
    ["M9", 166.762, 13.780],
    ["M9", 166.762, 17.280],
    ["M9", 166.762, 20.780],
    ["M9", 166.762, 106.780],
    ["M9", 166.762, 110.280],
    ["M9", 166.762, 113.780],
    ["M9", 166.762, 117.280],
    ["M9", 166.762, 120.780],
    ["M9", 166.762, 206.780],
    ["M9", 166.762, 210.280],
    ["M9", 166.762, 213.780],
    ["M9", 166.762, 217.280],
    ["M9", 166.762, 220.780],
    ["M9", 216.762, 56.780],
    ["M9", 216.762, 60.280],
    ["M9", 216.762, 63.780],
    ["M9", 216.762, 67.280],
    ["M9", 216.762, 70.780],
    ["M9", 216.762, 156.780],
    ["M9", 216.762, 160.280],
    ["M9", 216.762, 163.780],
    ["M9", 216.762, 167.280],
    ["M9", 216.762, 170.780],
    ["M9", 216.762, 256.780],
    ["M9", 216.762, 260.280],
    ["M9", 216.762, 263.780],
    ["M9", 216.762, 267.280],
    ["M9", 216.762, 270.780],
    ["M9", 266.762, 6.780],
    ["M9", 266.762, 10.280],
    ["M9", 266.762, 13.780],
    ["M9", 266.762, 17.280],
    ["M9", 266.762, 20.780],
    ["M9", 266.762, 106.780],
    ["M9", 266.762, 110.280],
    ["M9", 266.762, 113.780],
    ["M9", 266.762, 117.280],
    ["M9", 266.762, 120.780],
    ["M9", 266.762, 206.780],
    ["M9", 266.762, 210.280],
    ["M9", 266.762, 213.780],
    ["M9", 266.762, 217.280],
    ["M9", 266.762, 220.780],
    ["M9", 316.762, 56.780],
    ["M9", 316.762, 60.280],
    ["M9", 316.762, 63.780],
    ["M9", 316.762, 67.280],
    ["M9", 316.762, 70.780],
    ["M9", 316.762, 156.780],
    ["M9", 316.762, 160.280],
    ["M9", 316.762, 163.780],
    ["M9", 316.762, 167.280],
    ["M9", 316.762, 170.780],
    ["M9", 316.762, 256.780],
    ["M9", 316.762, 260.280],
    ["M9", 316.762, 263.780],
    ["M9", 316.762, 267.280],
    ["M9", 316.762, 270.780],
    ["M9", 366.762, 6.780],
    ["M9", 366.762, 10.280],
    ["M9", 366.762, 13.780],
    ["M9", 366.762, 17.280],
    ["M9", 366.762, 20.780],
    ["M9", 366.762, 106.780],
    ["M9", 366.762, 110.280],
    ["M9", 366.762, 113.780],
    ["M9", 366.762, 117.280],
    ["M9", 366.762, 120.780],
    ["M9", 366.762, 206.780],
    ["M9", 366.762, 210.280],
    ["M9", 366.762, 213.780],
    ["M9", 366.762, 217.280],
    ["M9", 366.762, 220.780],
    ["M9", 416.762, 56.780],
    ["M9", 416.762, 60.280],
    ["M9", 416.762, 63.780],
    ["M9", 416.762, 67.280],
    ["M9", 416.762, 70.780],
    ["M9", 416.762, 156.780],
    ["M9", 416.762, 160.280],
    ["M9", 416.762, 163.780],
    ["M9", 416.762, 167.280],
    ["M9", 416.762, 170.780],
    ["M9", 416.762, 256.780],
    ["M9", 416.762, 260.280],
    ["M9", 416.762, 263.780],
    ["M9", 416.762, 267.280],
    ["M9", 416.762, 270.780],
    ["M9", 466.762, 6.780],
    ["M9", 466.762, 10.280],
    ["M9", 466.762, 13.780],
    ["M9", 466.762, 17.280],
    ["M9", 466.762, 20.780],
    ["M9", 466.762, 106.780],
    ["M9", 466.762, 110.280],
    ["M9", 466.762, 113.780],
    ["M9", 466.762, 117.280],
    ["M9", 466.762, 120.780],
    ["M9", 466.762, 206.780],
    ["M9", 466.762, 210.280],
    ["M9", 466.762, 213.780],
    ["M9", 466.762, 217.280],
    ["M9", 466.762, 220.780],
    ["M9", 516.762, 56.780],
    ["M9", 516.762, 60.280],
    ["M9", 516.762, 63.780],
    ["M9", 516.762, 67.280],
    ["M9", 516.762, 70.780],
    ["M9", 516.762, 156.780],
    ["M9", 516.762, 160.280],
    ["M9", 516.762, 163.780],
    ["M9", 516.762, 167.280],
    ["M9", 516.762, 170.780],
    ["M9", 516.762, 256.780],
    ["M9", 516.762, 260.280],
    ["M9", 516.762, 263.780],
    ["M9", 516.762, 267.280],
    ["M9", 516.762, 270.780],
    ["M9", 566.762, 6.780],
    ["M9", 566.762, 10.280],
    ["M9", 566.762, 13.780],
    ["M9", 566.762, 17.280],
    ["M9", 566.762, 20.780],
    ["M9", 566.762, 106.780],
    ["M9", 566.762, 110.280],
    ["M9", 566.762, 113.780],
    ["M9", 566.762, 117.280],
    ["M9", 566.762, 120.780],
    ["M9", 566.762, 206.780],
    ["M9", 566.762, 210.280],
    ["M9", 566.762, 213.780],
    ["M9", 566.762, 217.280],
    ["M9", 566.762, 220.780],
    ["M9", 616.762, 56.780],
    ["M9", 616.762, 60.280],
    ["M9", 616.762, 63.780],
    ["M9", 616.762, 67.280],
    ["M9", 616.762, 70.780],
    ["M9", 616.762, 156.780],
    ["M9", 616.762, 160.280],
    ["M9", 616.762, 163.780],
    ["M9", 616.762, 167.280],
    ["M9", 616.762, 170.780],
    ["M9", 616.762, 256.780],
    ["M9", 616.762, 260.280],
    ["M9", 616.762, 263.780],
    ["M9", 616.762, 267.280],
    ["M9", 616.762, 270.780],
    ["M9", 666.762, 6.780],
    ["M9", 666.762, 10.280],
    ["M9", 666.762, 13.780],
    ["M9", 666.762, 17.280],
    ["M9", 666.762, 20.780],
    ["M9", 666.762, 106.780],
    ["M9", 666.762, 110.280],
    ["M9", 666.762, 113.780],
    ["M9", 666.762, 117.280],
    ["M9", 666.762, 120.780],
    ["M9", 666.762, 206.780],
    ["M9", 666.762, 210.280],
    ["M9", 666.762, 213.780],
    ["M9", 666.762, 217.280],
    ["M9", 666.762, 220.780]
]

# Constant outputs and unread inputs
[[allow]]
what   = "constant_output"
names  = ["res_header[17]", "res_header[18]", "res_header[19]", "res_header[20]", "res_header[21]", "res_header[22]", "res_header[23]", "res_header[24]", "res_header[25]", "res_header[26]", "res_header[27]", "res_header[28]", "res_header[29]", "res_header[30]", "res_header[31]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "results header bits 31 to 17 are zero by the interface (results header table); the register port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is one aligned 32-bit word, so the two byte-offset bits of each AXI4-Lite address are not decoded"

# Crossings
# The specification (clocks and resets) makes the signals between the TAP and
# the core static test controls, and passes the MBIST start request through a
# two-flop synchronizer into the core domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start"]
reason = "the TAP's MBIST start request enters the core domain through the two-flop synchronizer u_tap_start_sync"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_clock_reset.u_tap_sync.stage"]
reason = "the TAP reset is released through its own synchronizer on tck"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_clock_reset.u_divider_sync.stage", "u_clock_reset.u_register_sync.stage"]
reason = "the register-port reset is released through synchronizers on clk, one of which clears the clk_reg divider with rst_n"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_register_sync.stage", "u_clock_reset.u_core_sync.stage", "u_clock_reset.u_divider_sync.stage"]
reason = "the core reset is released through synchronizers on clk"

[[crossing]]
scheme = "static"
from   = ["u_mbist.busy", "u_mbist.done", "u_mbist.fail_map"]
to     = ["u_tap.dr_shift"]
reason = "MBIST_STATUS is captured on tck only after the run, while clk is stopped (tck never runs while clk runs); the mbist bench runs read it"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_slice[*].u_slice.scan_in"]
reason = "outside shift, scan_in reaches only scan multiplexers that scan_en holds on their functional input; in shift it is timed against tck"

# Coverage exclusions
[[coverage.exclude]]
module = "cre_mbist_ctrl"
text   = ["default: begin"]
reason = "the state register never holds the two unused codes of its three bits; the default arm only returns it to idle"

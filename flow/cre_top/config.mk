# -----------------------------------------------------------------------------
# config.mk  Top level settings for ORFS
# -----------------------------------------------------------------------------
TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)
PROJECT     := $(abspath $(TOP_FLOW)/../..)
DESIGN_JSON ?= $(PROJECT)/design.json
SOURCE_ROOT ?= $(PROJECT)
SLICE_VIEWS ?= $(PROJECT)/build/cre_slice/views
SLICE_GDS   ?= $(PROJECT)/build/cre_slice/results/6_final.gds
MACRO_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export DESIGN_NAME     = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
# The slice is a hardened block, so synthesis takes it and its macros from
# their Liberty views, and the slice RTL is only parsed.
SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export VERILOG_FILES      = $(addprefix $(SOURCE_ROOT)/,$(filter-out %/fakeregfile_128x64.sv,$(SOURCES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT)/constraints/cre_top_flow.sdc
export FLOW_SDC           = $(SDC_FILE)
export SHIFT_SDC          = $(PROJECT)/constraints/cre_top_shift.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(SLICE_VIEWS)/cre_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(SLICE_VIEWS)/cre_slice_fast.lib

# A synthesis for the cell count alone takes the slice as a black box from its
# RTL, so it needs no slice views.
ifeq ($(TOP_SYNTH_ONLY),1)
export SYNTH_BLACKBOXES = cre_slice
export ADDITIONAL_LIBS  = $(MACRO_LIB)
else
export ADDITIONAL_LIBS  = $(MACRO_LIB) $(SLICE_VIEWS)/cre_slice_slow.lib
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/cre_slice.lef
endif
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(SLICE_GDS)

export HOLD_BUF_CELL         = BUFx2_ASAP7_75t_R
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export ADDER_MAP_FILE         =
# -nofsm keeps each state register in the RTL's encoding. Yosys's FSM pass
# recoded the register port's write_step (two bits) one-hot, and sign-off's
# rtl check then found 75 registers of the register block whose next states
# it could not match to the RTL, on MS-3's netlist and on a one-thread
# synthesis alike (T-SO-9, SYN-1); with -nofsm the check passes (SYN-2,
# 139,978 cells against 140,663).
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die follows from the 4 x 2 slice array, its channels and the two bands
# of top logic, which floorplan.tcl sizes from the synthesized cell area. The
# channel height is chosen below 12 um so that the north row's M6 straps fall
# on the same M8 straps as the south row's.
export ARRAY_CHANNEL        = 12.0
export TOP_BAND_UTILIZATION = 0.40
export WEST_BAND_MINIMUM    = 20.0
# Bumps at 50 um pitch (the specification) with pads of half the pitch, as
# is usual for such an array; sign-off takes each bump as the points where
# its pad meets the M9 straps of its net (bumps.tcl).
export STRAP_PITCH        = 5.4
export BUMP_PITCH         = 50.0
export BUMP_PAD           = 25.0
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
# The TAP's flops take tck from the port, beside the core tree that the clock
# multiplexer feeds in shift, so they stay out of the chains rather than
# cross between the two trees without a lockup latch.
export SCAN_EXCLUDE       = _sync|^u_tap\.

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
# The results buffer is set under the results pins for the global placement,
# above a strip of 8 rows left for the port buffers (results_region.tcl), and
# freed after it (results_release.tcl).
export PRE_GLOBAL_PLACE_TCL          = $(TOP_FLOW)/results_region.tcl
export RESULTS_REGION_DENSITY        = 0.50
export RESULTS_REGION_FOOT_ROWS      = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/results_release.tcl
# The flow SDC's case analysis on test_mode keeps the resizer off its net and
# the scan outputs; the resize step lifts it (test_mode.tcl).
export PRE_RESIZE_TCL                = $(TOP_FLOW)/test_mode.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/test_mode_after.tcl

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------
# The tree starts at the core clock multiplexer and passes the register and
# lane clock gates. The slice clock pins are taken off before the tree and
# fed after it ahead of the registers by the slices' own insertion delay
# (clock_balance.tcl).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_DIR           = $(TOP_FLOW)
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# The stock metrics take about four minutes a stage at this size.
export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Layer RC of the estimate on global routes, against the routed top's
# extraction (route_rc.tcl).
export ROUTE_RC_SCALE_R = 1.1
export ROUTE_RC_SCALE_C = 1.2
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
# As in the detailed route that ended clean in five iterations (run T-RT-2).
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 2
# The flow's own repair on global-route parasitics is left out: its timing
# repair would repair hold with both corners loaded, where the register clock
# mixes their latencies (runs T-CTS-7, HT-1), and on routed legs the slices'
# branch is still late. route_repair.tcl repairs slew and capacitance alone
# on the global routes (run GJ-4: 667 buffers, setup -313 -> -273 ps at slow).
export SKIP_INCREMENTAL_REPAIR = 1

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# -----------------------------------------------------------------------------
# config.mk  Slice partition settings for ORFS
# -----------------------------------------------------------------------------
SLICE_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(SLICE_FLOW)/../common)
PROJECT     := $(abspath $(SLICE_FLOW)/../..)
DESIGN_JSON ?= $(PROJECT)/designs/cre_slice.json
SOURCE_ROOT ?= $(PROJECT)
MACRO_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LEF    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

export DESIGN_NAME     = cre_slice
export DESIGN_NICKNAME = cre_slice
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
# The macro's model is left out: synthesis takes the macro from its Liberty.
SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export VERILOG_FILES      = $(addprefix $(SOURCE_ROOT)/,$(filter-out %/fakeregfile_128x64.sv,$(SOURCES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT)/constraints/cre_slice_flow.sdc
export FLOW_SDC           = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# LVT maps the logic, flops and clock buffers. SLVT is for the critical paths
# and is held to 35% of the cells by the floorplan check.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)

export ADDITIONAL_LIBS = $(MACRO_LIB)
export ADDITIONAL_LEFS = $(MACRO_LEF)
export GDS_ALLOW_EMPTY = fake.*

export HOLD_BUF_CELL         = BUFx2_ASAP7_75t_R
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map and ABC's own pass leave the adder's carry chains slow.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1066
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT      = 1.5
export FLOORPLAN_MARGIN      = 1.08
export DIE_AREA_GOAL         = 16700
export PRE_FLOORPLAN_TCL     = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(COMMON_FLOW)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL           = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(SLICE_FLOW)/macro_straps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.62
export SCAN_CHAINS                   = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(SLICE_FLOW)/pins.tcl
export PLACE_PINS_ARGS               = -min_distance 3 -min_distance_in_tracks
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5 M3
export POST_GLOBAL_PLACE_TCL         = $(COMMON_FLOW)/place_checks.tcl

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------
# The macros' clock pins are left off the tree and joined to its nearest
# leaves afterwards, so that the macros and the registers around them are
# clocked together.
export PRE_CTS_TCL      = $(COMMON_FLOW)/pre_cts.tcl
export MACRO_CLOCK_PINS = rclk wclk
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L

# Port budgets count from the built tree, so the constraints are read again
# after it and repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0

# Hold inside the slice read about 10 ps worse at sign-off than in the
# flow's last repair (+0.54 ps at FF against a 10 ps margin, run S-SO-11),
# and flat timing at the top reads it a few ps worse again, so the flow and
# the routed ECO repair hold to 20 ps.
export HOLD_SLACK_MARGIN      = 20

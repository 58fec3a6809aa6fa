# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their read-back
# -----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
PYTHON_EXE ?= python3

# Inputs: the slice's final run with the views the top was built on, and the
# top's final database
HANDOFF_DIR           ?= build/handoff
HANDOFF_WORK          ?= build/handoff_work
HANDOFF_SLICE_VIEWS   ?= build/cre_slice/views
HANDOFF_SLICE_RESULTS ?= build/cre_slice/results
HANDOFF_TOP_RESULTS   ?= build/cre_top/results
HANDOFF_BUILT_WITH    ?= $(HANDOFF_SLICE_VIEWS)
HANDOFF_SLICE_STAMPS  ?= build/stages
HANDOFF_TOP_STAMPS    ?= $(HANDOFF_SLICE_STAMPS)
HANDOFF_SLICE_RUN     ?=
HANDOFF_TOP_RUN       ?=
HANDOFF_CORES         ?= 3

HANDOFF_OUT   = $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS  = $(abspath $(HANDOFF_WORK))
HANDOFF_INPUT = --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --slice-views $(HANDOFF_SLICE_VIEWS) \
    --slice-results $(HANDOFF_SLICE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) --built-with $(HANDOFF_BUILT_WITH) \
    --slice-stamps $(HANDOFF_SLICE_STAMPS) --top-stamps $(HANDOFF_TOP_STAMPS) \
    --slice-run '$(HANDOFF_SLICE_RUN)' --top-run '$(HANDOFF_TOP_RUN)'

# One OpenROAD session under a level's ORFS settings: $(1) level, $(2) script,
# $(3) log name. The top reads the slice from the hand-off folder, so that it
# is timed and linked with the views that are handed off.
handoff_session = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(HANDOFF_LOGS)/$(1) RESULTS_DIR=$(HANDOFF_LOGS)/$(1) REPORTS_DIR=$(HANDOFF_LOGS)/$(1) \
    LOG_DIR=$(HANDOFF_LOGS)/$(1) OBJECTS_DIR=$(HANDOFF_LOGS)/$(1) SLICE_VIEWS=$(HANDOFF_OUT) \
    NUM_CORES=$(HANDOFF_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

HANDOFF_TOP_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB) $$(SLICE_VIEWS)/cre_slice_typical.lib'

.PHONY: handoff handoff-collect handoff-slice-netlist handoff-top-views handoff-readback handoff-manifest handoff-bad \
        grid-description

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
# Each step's verdict and wall time go to the times file. The manifest is
# written only after every view has been read back.
HANDOFF_STEPS := handoff-collect handoff-slice-netlist handoff-top-views handoff-readback handoff-manifest

handoff: SIGNOFF_TIMES = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,$(HANDOFF_WORK)/times.txt)
handoff:
	for step in $(HANDOFF_STEPS); do \
	    ($(call timed,$$step,$(MAKE) $$step)) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# The slice's views, GDS and SPEF are copied as its final run wrote them, the
# top's GDS from its final stage, and the mode constraints of both levels.
handoff-collect:
	$(PYTHON) scripts/handoff.py collect $(HANDOFF_INPUT)
	$(PYTHON) scripts/handoff.py model-sdc --sdc constraints/cre_top_flow.sdc --out $(HANDOFF_WORK)/cre_top_model.sdc

# -----------------------------------------------------------------------------
# Views written from the final databases
# -----------------------------------------------------------------------------
handoff-slice-netlist:
	$(call handoff_session,cre_slice,handoff_views.tcl,views_pg) HANDOFF_CORNER=slow HANDOFF_WRITE=verilog_pg \
	    HANDOFF_ODB=$(abspath $(HANDOFF_SLICE_RESULTS))/6_final.odb HANDOFF_DIR=$(HANDOFF_OUT)

# One session a corner. The netlists and the abstract come with the slow one.
handoff-top-views:
	for corner in slow typical fast; do \
	    case $$corner in slow) write="verilog verilog_pg lef spef liberty";; *) write="spef liberty";; esac; \
	    $(call handoff_session,cre_top,handoff_views.tcl,views_$$corner) $(HANDOFF_TOP_TYPICAL) \
	        HANDOFF_CORNER=$$corner HANDOFF_WRITE="$$write" HANDOFF_ODB=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb \
	        HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/cre_top_model.sdc || exit 1; \
	done

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Per level, one session reads the Liberty views and the abstract, one links
# the netlist and reads each SPEF onto it, and one links the netlist with
# supply pins. KLayout reads the GDS. Every session runs, and the step fails
# at the end if any view failed.
HANDOFF_READ_LOGS = $(foreach level,cre_slice cre_top,$(foreach part,views netlist supply, \
    $(HANDOFF_LOGS)/$(level)/read_$(part).log))

handoff-readback:
	status=0; \
	for level in cre_slice cre_top; do \
	    $(call handoff_session,$$level,handoff_read.tcl,read_views) READ_LEVEL=$$level READ_LEF=$(HANDOFF_OUT)/$$level.lef \
	        READ_LIBERTY="$(foreach corner,slow typical fast,$(HANDOFF_OUT)/$${level}_$(corner).lib)" || status=1; \
	    $(call handoff_session,$$level,handoff_read.tcl,read_netlist) READ_LEVEL=$$level \
	        READ_NETLIST=$(HANDOFF_OUT)/$$level.v READ_PORTS_LEF=$(HANDOFF_OUT)/$$level.lef \
	        READ_SPEF="$(foreach corner,slow typical fast,$(HANDOFF_OUT)/$${level}_$(corner).spef)" || status=1; \
	    $(call handoff_session,$$level,handoff_read.tcl,read_supply) READ_LEVEL=$$level READ_SUPPLY=1 \
	        READ_NETLIST=$(HANDOFF_OUT)/$${level}_pg.v READ_PORTS_LEF=$(HANDOFF_OUT)/$$level.lef || status=1; \
	done; \
	$(PYTHON_EXE) scripts/handoff.py gds $(HANDOFF_INPUT) || status=1; \
	$(PYTHON) scripts/handoff.py verdicts $(HANDOFF_INPUT) --logs $(HANDOFF_READ_LOGS) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# Names, sizes, checksums and sources; the slice's views must equal, byte for
# byte, those the top was built with.
handoff-manifest:
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF_INPUT)

# -----------------------------------------------------------------------------
# Expected failure
# -----------------------------------------------------------------------------
# A slice Liberty view cut off inside a timing group. The read-back must stop
# on it, so this target fails.
handoff-bad:
	$(call handoff_session,cre_slice,handoff_read.tcl,read_bad) READ_LEVEL=cre_slice \
	    READ_LIBERTY=$(CURDIR)/tests/cases/handoff/cre_slice_slow_truncated.lib

# -----------------------------------------------------------------------------
# Grid description
# -----------------------------------------------------------------------------
# doc/grid_description.rst from both routed databases. The top's bump array
# is laid by the flow's own bumps.tcl under the top's settings.
GRID_SLICE_RESULTS ?= build/cre_slice/results
GRID_TOP_RESULTS   ?= build/cre_top/results
GRID_WORK          ?= build/grid_description
GRID_SLICE_RUN     ?=
GRID_TOP_RUN       ?=
GRID_FACTS          = $(abspath $(GRID_WORK))

grid-description:
	mkdir -p $(GRID_WORK)
	GRID_LEVEL=cre_slice GRID_ODB=$(GRID_SLICE_RESULTS)/6_final.odb GRID_FACTS=$(GRID_FACTS)/cre_slice.tsv \
	    openroad -exit -no_init -no_splash -threads 1 scripts/grid_description.tcl
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cre_top/config.mk WORK_HOME=$(GRID_FACTS) \
	    RESULTS_DIR=$(abspath $(GRID_TOP_RESULTS)) REPORTS_DIR=$(GRID_FACTS) LOG_DIR=$(GRID_FACTS) \
	    OBJECTS_DIR=$(GRID_FACTS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/grid_description.tcl \
	    RUN_LOG_NAME_STEM=grid_top GRID_LEVEL=cre_top REPORT_STAGE=6_final \
	    GRID_BUMPS=$(CURDIR)/flow/cre_top/bumps.tcl GRID_FACTS=$(GRID_FACTS)/cre_top.tsv
	$(PYTHON) scripts/grid_description.py --slice $(GRID_FACTS)/cre_slice.tsv --top $(GRID_FACTS)/cre_top.tsv \
	    --slice-odb $(abspath $(GRID_SLICE_RESULTS))/6_final.odb --top-odb $(abspath $(GRID_TOP_RESULTS))/6_final.odb \
	    --slice-run '$(GRID_SLICE_RUN)' --top-run '$(GRID_TOP_RUN)' --out doc/grid_description.rst

# -----------------------------------------------------------------------------
# Layout pictures of the routed top
# -----------------------------------------------------------------------------
# The routed top on M2 to M6 from its GDS, and its M7 signal and clock wires
# from its DEF (supply straps left out), into runs/ under the names given.
PICTURE_TOP_RESULTS ?= $(HANDOFF_TOP_RESULTS)
PICTURE_SLICE_LEF   ?= $(HANDOFF_SLICE_VIEWS)/cre_slice.lef
PICTURE_ROUTE       ?= runs/cre_top_route.png
PICTURE_M7          ?= runs/cre_top_m7.png

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(PICTURE_TOP_RESULTS)/6_final.gds \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(PICTURE_ROUTE) --width 900
	$(PYTHON_EXE) scripts/m7_picture.py --def $(PICTURE_TOP_RESULTS)/6_final.def \
	    --lef $(PICTURE_SLICE_LEF) --out $(PICTURE_M7) --width 900

# -----------------------------------------------------------------------------
# flow.mk  Slice and top layout through ORFS
# -----------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
NUM_CORES  ?= 8

# The platform sets its own DONT_USE_CELLS, so the list is given here on the
# command line. DFFHQx4 has no scan twin, so synthesis must not map to it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-eco slice-views slice-sources slice-check slice-check-bad slice-clean

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
SLICE_BUILD := $(FLOW_BUILD)/cre_slice
SLICE_ORFS   = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/cre_slice/config.mk \
    WORK_HOME=$(SLICE_BUILD) \
    RESULTS_DIR=$(SLICE_BUILD)/results \
    REPORTS_DIR=$(SLICE_BUILD)/reports \
    LOG_DIR=$(SLICE_BUILD)/logs \
    OBJECTS_DIR=$(SLICE_BUILD)/objects \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The steps run without ORFS's own file dependencies, which go by dates: in a
# fresh checkout every source is newer than a kept build folder, and a later
# step would rebuild the whole slice. Which steps run is decided by content
# (scripts/stage.py, make signoff-build).
slice-synth:
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan:
	$(SLICE_ORFS) do-floorplan

slice-place:
	$(SLICE_ORFS) do-place

slice-cts:
	$(SLICE_ORFS) do-cts

slice-route:
	$(SLICE_ORFS) do-route

slice-finish:
	$(SLICE_ORFS) do-finish do-gds

# Timing repair on the routed database. It starts from the filled route, so
# it can run again, and writes the route that the final stage reads. The final steps are called without the flow's file dependencies,
# which rebuild placement, clock tree and route (and lose the ECO) whenever an
# earlier stage's file is newer than the route.
SLICE_ECO_SETUP_MARGIN ?= 10

slice-eco:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract \
	    EXTRACT_INPUT=5_3_fillcell.odb EXTRACT_OUTPUT=5_4_eco_input.spef
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_eco_input.spef ECO_OUTPUT=5_route.odb \
	    ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN)
	$(SLICE_ORFS) do-finish do-gds

# Views for the top from the routed database, one session a corner: the LEF
# abstract, cre_slice_CORNER.lib, .spef and .sdc, the netlist cre_slice.v and
# the GDS cre_slice.gds.
SLICE_VIEW_SOURCE ?= 6_final

slice-views:
	for corner in slow typical fast; do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_BUILD)/views || exit 1; \
	done
ifeq ($(SLICE_VIEW_SOURCE),6_final)
	cp $(SLICE_BUILD)/results/6_final.gds $(SLICE_BUILD)/views/cre_slice.gds
endif

# Supply feed points for sign-off's drop analysis, where the top's M7 straps
# (10.8 um pitch) cross the slice's M6 supply pins.
slice-sources:
	LAYOUT_ODB=$(SLICE_BUILD)/results/6_final.odb SOURCES_TOML=signoff/cre_slice_sources.toml \
	    SOURCE_LAYER=M6 SOURCE_PITCH=10.8 SOURCE_OFFSET=2.0 \
	    openroad -exit -no_init flow/common/supply_sources.tcl

slice-check: slice-place
	python3 flow/check_floorplan.py --settings flow/cre_slice/config.mk --odb $(SLICE_BUILD)/results/3_place.odb

# Settings that miss every target must fail the check.
slice-check-bad:
	! python3 flow/check_floorplan.py --settings tests/floorplan/bad_settings.mk --odb $(SLICE_BUILD)/results/3_place.odb

slice-clean:
	rm -rf $(SLICE_BUILD)

# -----------------------------------------------------------------------------
# flow.mk  Slice and top layout through ORFS
# -----------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
NUM_CORES  ?= 8

# The platform sets its own DONT_USE_CELLS, so the list is given here on the
# command line. DFFHQx4 has no scan twin, so synthesis must not map to it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-views slice-check slice-check-bad slice-clean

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

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan:
	$(SLICE_ORFS) floorplan

slice-place:
	$(SLICE_ORFS) place

slice-cts:
	$(SLICE_ORFS) cts

slice-route:
	$(SLICE_ORFS) route

slice-finish:
	$(SLICE_ORFS) finish

# Views for the top, one session a corner, from the placed database until
# the slice is routed.
SLICE_VIEW_SOURCE ?= 3_place

slice-views:
	for corner in slow typical fast; do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_BUILD)/views || exit 1; \
	done

slice-check: slice-place
	python3 flow/check_floorplan.py --settings flow/cre_slice/config.mk --odb $(SLICE_BUILD)/results/3_place.odb

# Settings that miss every target must fail the check.
slice-check-bad:
	! python3 flow/check_floorplan.py --settings tests/floorplan/bad_settings.mk --odb $(SLICE_BUILD)/results/3_place.odb

slice-clean:
	rm -rf $(SLICE_BUILD)

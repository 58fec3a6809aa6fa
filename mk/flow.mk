# -----------------------------------------------------------------------------
# flow.mk  Slice and top layout through ORFS
# -----------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
NUM_CORES  ?= 8

# The platform sets its own DONT_USE_CELLS, so the list is given here on the
# command line. DFFHQx4 has no scan twin, so synthesis must not map to it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-check slice-clean

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
SLICE_BUILD := $(FLOW_BUILD)/cre_slice
SLICE_FLOW   = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/cre_slice/config.mk \
    WORK_HOME=$(SLICE_BUILD) \
    RESULTS_DIR=$(SLICE_BUILD)/results \
    REPORTS_DIR=$(SLICE_BUILD)/reports \
    LOG_DIR=$(SLICE_BUILD)/logs \
    OBJECTS_DIR=$(SLICE_BUILD)/objects \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-place:
	$(SLICE_FLOW) place

slice-cts:
	$(SLICE_FLOW) cts

slice-route:
	$(SLICE_FLOW) route

slice-finish:
	$(SLICE_FLOW) finish

slice-check: slice-place
	python3 flow/check_floorplan.py --settings flow/cre_slice/config.mk --odb $(SLICE_BUILD)/results/3_place.odb

slice-clean:
	rm -rf $(SLICE_BUILD)

# -----------------------------------------------------------------------------
# slice_eco.mk  Slice grid and ECO stages of the build
# -----------------------------------------------------------------------------
.PHONY: slice-grid-stage slice-eco-stage

# As slice-grid (mk/flow.mk), from the route before the fill cells, which
# are placed at the session's end, and with the nets that the strap
# session's route leaves in violation routed again (flow/eco/grid_reroute.tcl).
GRID_REROUTE_ROUNDS ?= 3

slice-grid-stage:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/grid_reroute.tcl RUN_LOG_NAME_STEM=5_3_grid \
	    GRID_INPUT=5_2_route.odb GRID_STRAPS=$(CURDIR)/flow/cre_slice/macro_straps.tcl GRID_OUTPUT=5_3_grid.odb \
	    GRID_COMMON_DIR=$(CURDIR)/flow/common GRID_REROUTE_ROUNDS=$(GRID_REROUTE_ROUNDS)

# As slice-eco (mk/flow.mk), from the grid stage's database without running
# that stage again, and with the ECO session of flow/eco/eco_no_access.tcl.
slice-eco-stage:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract \
	    EXTRACT_INPUT=5_3_grid.odb EXTRACT_OUTPUT=5_4_eco_input.spef
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_no_access.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_3_grid.odb ECO_SPEF=5_4_eco_input.spef ECO_OUTPUT=5_route.odb \
	    ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_COMMON_DIR=$(CURDIR)/flow/common
	$(SLICE_ORFS) do-finish do-gds

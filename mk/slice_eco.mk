# -----------------------------------------------------------------------------
# slice_eco.mk  Slice ECO stage of the build
# -----------------------------------------------------------------------------
# As slice-eco (mk/flow.mk), with the ECO session of flow/eco/eco_no_access.tcl.
.PHONY: slice-eco-stage

# The session routes the whole slice again after its repair, and build b13
# lost 7.4 ps of setup at slow from the repair's estimate (+6.6 ps) to the
# final extraction (-0.8 ps on 2 endpoints, S-SO-14), so it repairs to 20 ps.
SLICE_ECO_STAGE_SETUP_MARGIN ?= 20

slice-eco-stage:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=5_4_extract \
	    EXTRACT_INPUT=5_3_fillcell.odb EXTRACT_OUTPUT=5_4_eco_input.spef
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_no_access.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_eco_input.spef ECO_OUTPUT=5_route.odb \
	    ECO_SETUP_MARGIN=$(SLICE_ECO_STAGE_SETUP_MARGIN) ECO_COMMON_DIR=$(CURDIR)/flow/common
	$(SLICE_ORFS) do-finish do-gds

# -----------------------------------------------------------------------------
# eco.mk  Timing repair on the routed top
# -----------------------------------------------------------------------------
# The routed and filled top (5_3_fillcell.odb) is repaired in two sessions of
# one corner each, since with both corners loaded the register clock mixes
# their latencies. Each session starts from its own extraction, repairs slew,
# load, setup and hold at its corner, and routes the changed nets again
# (flow/top_eco/eco_top.tcl, with the top's route settings). The fast
# session writes 5_route.odb, which the final stage reads, so the stage can
# run again on the same input.
TOP_ECO_SETUP_MARGIN ?= 10

.PHONY: top-eco

top_eco_corner = \
	$(TOP_FLOW) CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract_$(1) EXTRACT_INPUT=$(2) EXTRACT_OUTPUT=5_4_eco_$(1).spef && \
	$(TOP_FLOW) CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/flow/top_eco/eco_top.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$(1) ECO_INPUT=$(2) ECO_SPEF=5_4_eco_$(1).spef ECO_OUTPUT=$(3) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_COMMON_DIR=$(CURDIR)/flow/common

top-eco:
	$(call top_eco_corner,slow,5_3_fillcell.odb,5_4_eco_slow.odb)
	$(call top_eco_corner,fast,5_4_eco_slow.odb,5_route.odb)

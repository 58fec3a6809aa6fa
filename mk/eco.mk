# -----------------------------------------------------------------------------
# eco.mk  Timing repair on the routed top
# -----------------------------------------------------------------------------
# The routed and filled top (5_3_fillcell.odb) is repaired in two sessions.
# Each starts from its own extraction, repairs what its steps name, and
# routes the changed nets again (flow/top_eco/eco_top.tcl, with the top's
# route settings):
#   slow (slow corner): slow clock leaves and the clk port registers' skew,
#          setup by threshold swaps, hold buffers off paths that miss
#          setup, useful skew on register leaves, slew and load, hold in
#          shift, hold;
#   fast (fast corner): slew and load, hold in shift, hold.
# The fast session's hold repair judges setup at fast, where every path has
# room, and on MS-3's route it took the slow corner from +8.4 ps after the
# slow session to -37.3 ps on the contribution ports (trials ET-11 to
# ET-13); held off the nets of paths within 50 ps of slow setup it left 8
# hold misses and -25.6 ps (ET-12). With the slow corner loaded beside the
# fast one, the register clock's latency at fast takes the slow corner's
# up to its divider, and hold read -285.9 ps on 220 endpoints (ET-14).
# Setup repair by sizing and buffering is not used: on MS-3's route (-16.2
# ps at slow) it read -72.0 ps on its own timing and changed 3,328 nets,
# whose detailed route had 12,121 violations after three passes (T-ECO-2).
# The fast session writes 5_route.odb, which the final stage reads, so the
# stage can run again on the same input.
TOP_ECO_SETUP_MARGIN ?= 10

# Placement-estimate wire RC of the nets that a session changes. The nets
# that MS-2's ECO routed again needed about 1.35 times the platform's RC to
# meet their extraction (CAL-4), while MS-3's route reads within 1.2 of the
# estimate and its WNS is better than the estimate's (CAL-5); at 1.35 the
# slew repair put in 388 buffers where 1.0 put in 175 (T-ECO-2, ET-9).
TOP_ECO_WIRE_RC_SCALE ?= 1.0
TOP_ECO_VT_MARGIN_PS ?= 10
TOP_ECO_VT_ROUNDS ?= 6
TOP_ECO_ROUTE_ITERATIONS ?= 16
TOP_ECO_PORT_SKEW_PS ?= 30
TOP_ECO_CLOCK_SLEW_PS ?= 75
TOP_ECO_CLOCK_REACH_UM ?= 40
TOP_ECO_SKEW_MARGIN_PS ?= 15
TOP_ECO_SKEW_LIMIT_PS ?= 100
TOP_ECO_SKEW_BUFFER ?= BUFx2_ASAP7_75t_L

.PHONY: top-eco top-eco-slow top-eco-fast

# $(1) session, $(2) corners, $(3) input, $(4) output, $(5) steps. The
# extraction is one file for every corner. A session that the router stops
# on pins without access records them and fails; it then runs again from
# the same input and routes those pins' nets again too, up to
# TOP_ECO_ATTEMPTS sessions (flow/top_eco/route_rerun.tcl).
TOP_ECO_ATTEMPTS ?= 4
top_eco_session = \
	$(TOP_FLOW) CORNERS='$(2)' run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract_$(1) EXTRACT_INPUT=$(3) EXTRACT_OUTPUT=5_4_eco_$(1).spef && \
	pins=$(TOP_BUILD)/results/5_4_eco_$(1)_no_access.txt; rm -f $$pins; seen=0; attempt=1; \
	until $(TOP_FLOW) CORNERS='$(2)' run RUN_SCRIPT=$(CURDIR)/flow/top_eco/eco_top.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$(1) ECO_INPUT=$(3) ECO_SPEF=5_4_eco_$(1).spef ECO_OUTPUT=$(4) \
	    ECO_STEPS='$(5)' ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_WIRE_RC_SCALE=$(TOP_ECO_WIRE_RC_SCALE) \
	    ECO_PORT_SKEW_PS=$(TOP_ECO_PORT_SKEW_PS) ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) \
	    ECO_CLOCK_REACH_UM=$(TOP_ECO_CLOCK_REACH_UM) ECO_SKEW_MARGIN_PS=$(TOP_ECO_SKEW_MARGIN_PS) \
	    ECO_SKEW_LIMIT_PS=$(TOP_ECO_SKEW_LIMIT_PS) ECO_SKEW_BUFFER=$(TOP_ECO_SKEW_BUFFER) \
	    ECO_VT_MARGIN_PS=$(TOP_ECO_VT_MARGIN_PS) ECO_VT_ROUNDS=$(TOP_ECO_VT_ROUNDS) \
	    ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	    ECO_COMMON_DIR=$(CURDIR)/flow/common; do \
	    count=$$(cat $$pins 2>/dev/null | wc -l); \
	    if [ $$count -le $$seen ] || [ $$attempt -ge $(TOP_ECO_ATTEMPTS) ]; then exit 1; fi; \
	    seen=$$count; attempt=$$((attempt + 1)); \
	    echo "ECO session $(1): $$count pins without access recorded, session $$attempt"; \
	    cp $(TOP_BUILD)/logs/5_4_eco_$(1).log $(TOP_BUILD)/logs/5_4_eco_$(1)_$$((attempt - 1)).log; \
	done

# The build runs the two sessions as stages of their own (mk/signoff.mk).
top-eco:
	$(MAKE) top-eco-slow
	$(MAKE) top-eco-fast

top-eco-slow:
	$(call top_eco_session,slow,slow,5_3_fillcell.odb,5_4_eco_slow.odb,clock vt unhold skew design shift hold)

top-eco-fast:
	$(call top_eco_session,fast,fast,5_4_eco_slow.odb,5_route.odb,design shift hold)

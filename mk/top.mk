# -----------------------------------------------------------------------------
# top.mk  Top-level layout through ORFS, slices as hardened blocks
# -----------------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= $(CURDIR)/build
NUM_CORES     ?= 8
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD         ?= $(FLOW_BUILD)/cre_top
SLICE_BUILD       ?= $(FLOW_BUILD)/cre_slice
SLICE_RESULTS     ?= $(SLICE_BUILD)/results
SLICE_VIEWS       ?= $(SLICE_BUILD)/views
SLICE_VIEW_SOURCE ?= 4_cts
TOP_CONFIG        ?= $(CURDIR)/flow/cre_top/config.mk

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_BUILD) \
    RESULTS_DIR=$(TOP_BUILD)/results \
    REPORTS_DIR=$(TOP_BUILD)/reports \
    LOG_DIR=$(TOP_BUILD)/logs \
    OBJECTS_DIR=$(TOP_BUILD)/objects \
    SLICE_VIEWS=$(SLICE_VIEWS) \
    SLICE_GDS=$(SLICE_RESULTS)/6_final.gds \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: top-synth top-views top-floorplan top-place top-place-report top-cts top-clock-report top-global-route top-route-gate top-route top-route-global top-route-detail top-finish top-bumps top-clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The slice is a black box here, so the netlist and its cell count do not wait
# for the slice views. The steps are named as do- targets, which always run,
# so that the stage does not pass on the netlist file's date.
top-synth:
	$(TOP_FLOW) TOP_SYNTH_ONLY=1 do-yosys-canonicalize do-yosys

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------
# One session a corner, from the slice database after its clock tree, so that
# the arcs carry the slice's insertion delay.
top-views:
	for corner in slow typical fast; do \
	    $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cre_slice/config.mk \
	        WORK_HOME=$(TOP_BUILD)/views RESULTS_DIR=$(SLICE_RESULTS) \
	        REPORTS_DIR=$(TOP_BUILD)/views LOG_DIR=$(TOP_BUILD)/views OBJECTS_DIR=$(TOP_BUILD)/views \
	        NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	        VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS) || exit 1; \
	done

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
# The steps run without ORFS's own dependencies, which would synthesize again
# whenever a slice view changes.
top-floorplan:
	$(TOP_FLOW) do-1_synth do-floorplan

top-place:
	$(TOP_FLOW) do-place

top-place-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cre_top/place_report.tcl RUN_LOG_NAME_STEM=place_report

# -----------------------------------------------------------------------------
# Clock tree, routing and final report
# -----------------------------------------------------------------------------
# The tree and its balance, then timing repair one corner a session
# (repair_corner.tcl): setup and hold at the slow corner, hold at the fast
# one, and setup at the slow corner again for what the fast hold buffers cost.
top-cts:
	$(TOP_FLOW) do-4_1_cts
	$(TOP_FLOW) CORNERS=slow REPAIR_STEPS='setup hold' run RUN_SCRIPT=$(CURDIR)/flow/cre_top/repair_corner.tcl \
	    RUN_LOG_NAME_STEM=4_2_repair_slow
	$(TOP_FLOW) CORNERS=fast REPAIR_STEPS=hold run RUN_SCRIPT=$(CURDIR)/flow/cre_top/repair_corner.tcl \
	    RUN_LOG_NAME_STEM=4_3_repair_fast
	$(TOP_FLOW) CORNERS=slow REPAIR_STEPS=setup run RUN_SCRIPT=$(CURDIR)/flow/cre_top/repair_corner.tcl \
	    RUN_LOG_NAME_STEM=4_4_repair_slow
	$(TOP_FLOW) do-4_cts

REPORT_CORNER ?= slow

top-clock-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cre_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(REPORT_CORNER) \
	    REPORT_CORNER=$(REPORT_CORNER)

# Global route, then repair on its parasitics one corner a session
# (route_hold.tcl: hold in shift at fast and slow, hold at fast, hold at
# slow, then setup at slow, since the fast session's hold buffers on the
# port paths undo a setup repair made before them: run T-GR-14 -12.2 ps
# after setup, -62.0 ps after the hold sessions, -9.2 ps with setup repaired
# again after them in OF-S), then the
# detailed route. Ideas are judged on the global
# route alone (top-global-route). The detailed route starts only from a
# global route that the gate passes (scripts/route_gate.py): no overflow,
# setup within 20 ps of met and no hold, slew, capacitance or fanout miss
# at either corner, since T-RT-5 spent four hours routing a top that
# missed setup by 245 ps. ROUTE_GATE=0 routes all the same, for a hand-off
# from the best database.
ROUTE_GATE ?= 1

# The setup session on global routes repairs to 20 ps over met: on the 142
# loaded nets of the worst slice-pin paths the extraction of the routed top
# read a median 6.5% more capacitance than the global-route estimate, and
# 15% more wire delay (OF-S against OF-R); the closed column gaps
# (global_route.tcl) take away only part of that.
ROUTE_SETUP_MARGIN ?= 20

# The build runs the route as two stages (mk/signoff.mk), so that a build
# stopped during the detailed route starts again after the global route.
top-route:
	$(MAKE) top-route-global
	$(MAKE) top-route-detail

top-route-global:
	$(MAKE) top-global-route
	$(MAKE) top-route-gate

top-route-detail:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route-gate:
	for corner in slow fast; do \
	    $(TOP_FLOW) CORNERS=$$corner FACTS_DIR=$(TOP_BUILD)/facts/$$corner run \
	        RUN_SCRIPT=$(CURDIR)/scripts/route_facts.tcl RUN_LOG_NAME_STEM=facts_$$corner || exit 1; \
	done
	python3 scripts/route_gate.py --facts $(TOP_BUILD)/facts --route-log $(TOP_BUILD)/logs/5_1_grt.log \
	    --congestion $(TOP_BUILD)/reports/congestion_post_hold_fast.rpt \
	    $(TOP_BUILD)/reports/congestion_post_hold_slow.rpt \
	    $(TOP_BUILD)/reports/congestion_post_route_repair.rpt \
	    || test "$(ROUTE_GATE)" = 0

top-global-route:
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) CORNERS=fast REPAIR_STEPS=shift run RUN_SCRIPT=$(CURDIR)/flow/cre_top/route_hold.tcl \
	    RUN_LOG_NAME_STEM=5_1_shift_fast
	$(TOP_FLOW) CORNERS=slow REPAIR_STEPS=shift run RUN_SCRIPT=$(CURDIR)/flow/cre_top/route_hold.tcl \
	    RUN_LOG_NAME_STEM=5_1_shift_slow
	$(TOP_FLOW) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/cre_top/route_hold.tcl RUN_LOG_NAME_STEM=5_1_hold_fast
	$(TOP_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/cre_top/route_hold.tcl RUN_LOG_NAME_STEM=5_1_hold_slow
	$(TOP_FLOW) CORNERS=slow REPAIR_STEPS=setup SETUP_SLACK_MARGIN=$(ROUTE_SETUP_MARGIN) run \
	    RUN_SCRIPT=$(CURDIR)/flow/cre_top/route_hold.tcl RUN_LOG_NAME_STEM=5_1_setup_slow

top-finish:
	$(TOP_FLOW) do-finish do-gds

# -----------------------------------------------------------------------------
# Power sources
# -----------------------------------------------------------------------------
top-bumps:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cre_top/bumps.tcl RUN_LOG_NAME_STEM=bumps

top-clean:
	rm -rf $(TOP_BUILD)

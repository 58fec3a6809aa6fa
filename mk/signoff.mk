# -----------------------------------------------------------------------------
# signoff.mk  Full sign-off: both levels to GDS, signoff, own scripts
# -----------------------------------------------------------------------------
SIGNOFF       ?= signoff
PYTHON        ?= python3
SIGNOFF_OUT   ?= build/signoff
SCRIPTS_OUT   ?= build/scripts
SIGNOFF_TIMES ?= build/signoff_times.txt
SLICE_RESULTS ?= build/cre_slice/results
TOP_RESULTS   ?= build/cre_top/results
TOP_REPORTS   ?= build/cre_top/reports
MACRO_MODEL   := rtl/mem/fakeregfile_128x64.sv
BAD           := tests/cases/signoff

# Inputs of the scripts, from the sign-off run by default
SCAN_SLICE_NETLIST ?= $(SIGNOFF_OUT)/cre_slice/layout/final.v
SCAN_TOP_NETLIST   ?= $(SIGNOFF_OUT)/cre_top/layout/final.v
FOUR_STATE_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
SLICE_LATEST       ?= $(SLICE_RESULTS)/6_final.odb
TOP_LATEST         ?= $(TOP_RESULTS)/6_final.odb
FLAT_MANIFEST      ?= scripts/flat_timing.json

.PHONY: signoff signoff-build signoff-bumps signoff-run signoff-scripts signoff-scripts-bad signoff-scripts-bad-quick \
        signoff-scan signoff-scan-slice signoff-scan-top signoff-four-state signoff-latency signoff-slvt \
        signoff-slvt-slice signoff-slvt-top signoff-floorplan signoff-ir signoff-ir-slice signoff-ir-top signoff-flat

# Runs a command as one stage and appends its verdict, duration and end time
# to the times file; the stage keeps the command's exit status. make -n runs
# the lines that call make, so a dry run writes no times.
ifneq (,$(findstring n,$(firstword -$(MAKEFLAGS))))
SIGNOFF_TIMES := /dev/null
endif

timed = mkdir -p $(dir $(SIGNOFF_TIMES)); start=$$(date +%s); $(2); status=$$?; \
	printf '%-24s %-4s %7d s  %s\n' "$(1)" "$$(test $$status -eq 0 && echo pass || echo fail)" \
	    $$(($$(date +%s) - start)) "$$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> $(SIGNOFF_TIMES); \
	exit $$status

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
# The build stops at its first failure. After it, each step runs even when an
# earlier one fails, and the target fails at the end if any did, so that one
# run lists every miss.
signoff:
	mkdir -p $(dir $(SIGNOFF_TIMES))
	echo "# make signoff on $$(git rev-parse --short HEAD), started $$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> $(SIGNOFF_TIMES)
	$(MAKE) signoff-build
	status=0; \
	$(MAKE) signoff-bumps || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

# Slice to GDS, its views from the routed database (one session a corner) and
# its supply feed points, then the top on those views to GDS. Each stage runs
# only when its key has changed (scripts/stage.py): the content of its input
# paths, its command, the thread count, the tools' versions and the key of the
# stage before it. A stage that is reused is listed in the times file as such.
BUILD_STAGES := slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco-stage slice-views \
                slice-sources top-synth top-floorplan top-place top-cts top-route-global top-route-detail \
                top-eco-slow top-eco-fast top-finish
STAGE_STAMPS       ?= $(FLOW_BUILD)/stages
# The slice's stages read its own RTL folders, so that a change to the top's
# RTL alone leaves the slice built. Of each design description they read the
# part that the flow uses (scripts/flow_sources.py), since the slice's bench
# lists the top's RTL too.
FLOW_SOURCES       := $(STAGE_STAMPS)/sources
SLICE_STAGE_INPUTS := rtl/common rtl/slice rtl/mem $(FLOW_SOURCES)/cre_slice.json constraints/cre_slice_flow.sdc \
                      flow/cre_slice flow/common mk/flow.mk $(FLOW_HOME)/scripts
TOP_STAGE_INPUTS   := rtl $(FLOW_SOURCES)/cre_top.json constraints/cre_top_flow.sdc constraints/cre_top_shift.sdc \
                      flow/cre_top flow/common mk/top.mk \
                      $(FLOW_HOME)/scripts

# Thread counts are pinned, since a run repeats exactly only at the same
# count: 10 for the slice, 12 for the top, whose detailed route is the
# longest step. The stage's make takes NUM_CORES from the environment, so
# NUM_CORES must not be given on make's command line here.
SLICE_CORES ?= 10
TOP_CORES   ?= 12

signoff-build:
	mkdir -p $(FLOW_SOURCES) && \
	$(PYTHON) scripts/flow_sources.py designs/cre_slice.json $(FLOW_SOURCES)/cre_slice.json && \
	$(PYTHON) scripts/flow_sources.py design.json $(FLOW_SOURCES)/cre_top.json && \
	previous=; for stage in $(BUILD_STAGES); do \
	    case $$stage in \
	        slice-eco-stage) inputs="$(SLICE_STAGE_INPUTS) flow/eco mk/slice_eco.mk"; cores=$(SLICE_CORES);; \
	        slice-*) inputs="$(SLICE_STAGE_INPUTS)"; cores=$(SLICE_CORES);; \
	        top-eco-*) inputs="$(TOP_STAGE_INPUTS) flow/top_eco mk/eco.mk"; cores=$(TOP_CORES);; \
	        *)       inputs="$(TOP_STAGE_INPUTS)";   cores=$(TOP_CORES);; \
	    esac; \
	    ($(call timed,$$stage,NUM_CORES=$$cores $(PYTHON) scripts/stage.py --stamps $(STAGE_STAMPS) --name $$stage \
	        --after "$$previous" --inputs $$inputs -- $(MAKE) $$stage SLICE_VIEW_SOURCE=6_final)) || exit 1; \
	    previous=$$stage; \
	done

# The bump table in the top's configuration is pasted from the layout, so it
# is written again from the final database and compared.
signoff-bumps:
	$(call timed,top-bumps,REPORT_STAGE=6_final $(MAKE) top-bumps)
	$(call timed,power-sources,$(PYTHON) scripts/power_sources.py \
	    --layout $(TOP_REPORTS)/power_sources.toml --config signoff/cre_top.toml)

# The slice is signed off first, then the top: the top's levels check reads
# the slice's own run, and a slice run beside the top's had emptied its folder
# when the top read it (make signoff on 4a5bbf5: levels open; the same check
# after the slice's run: pass). Both run even if the first fails.
SIGNOFF_SLICE_JOBS ?= 12
SIGNOFF_TOP_JOBS   ?= 12

signoff-run:
	status=0; \
	($(call timed,signoff-cre_slice,$(SIGNOFF) run signoff/cre_slice.toml -j $(SIGNOFF_SLICE_JOBS) --record)) || status=1; \
	($(call timed,signoff-cre_top,$(SIGNOFF) run signoff/cre_top.toml -j $(SIGNOFF_TOP_JOBS) --record)) || status=1; \
	exit $$status

# One target a script and level, so that make -k runs each of them. They run
# one at a time: the top's scan build alone takes 6.5 GB.
.NOTPARALLEL: signoff-scripts signoff-scan signoff-slvt signoff-ir
signoff-scripts: signoff-scan signoff-four-state signoff-latency signoff-slvt signoff-floorplan signoff-ir signoff-flat

signoff-scan: signoff-scan-slice signoff-scan-top
signoff-slvt: signoff-slvt-slice signoff-slvt-top
signoff-ir: signoff-ir-slice signoff-ir-top

# -----------------------------------------------------------------------------
# Own scripts
# -----------------------------------------------------------------------------
signoff-scan-slice:
	$(call timed,scan-slice,$(PYTHON) scripts/scan_shift.py $(SCAN_SLICE_NETLIST) \
	    --model $(MACRO_MODEL) --out $(SCRIPTS_OUT)/scan_slice)

signoff-scan-top:
	$(call timed,scan-top,$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) \
	    --model $(MACRO_MODEL) --out $(SCRIPTS_OUT)/scan_top)

# Icarus 13 stops on the top's RTL (an internal assertion in the drain, enum
# casts in the TAP) and did not finish eight copies of the slice RTL in 15
# minutes, so the top runs as its synthesized netlist with the slice netlist.
signoff-four-state:
	$(call timed,four-state,$(PYTHON) scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) $(SCAN_SLICE_NETLIST) \
	    --out $(SCRIPTS_OUT)/four_state)

signoff-latency:
	$(call timed,latency,$(PYTHON) scripts/latency.py --out $(SCRIPTS_OUT)/latency)

signoff-slvt-slice:
	$(call timed,slvt-slice,$(PYTHON) scripts/slvt_share.py $(SLICE_LATEST) --name cre_slice --out $(SCRIPTS_OUT)/slvt)

signoff-slvt-top:
	$(call timed,slvt-top,$(PYTHON) scripts/slvt_share.py $(TOP_LATEST) --name cre_top --out $(SCRIPTS_OUT)/slvt)

signoff-floorplan:
	$(call timed,floorplan,$(PYTHON) scripts/floorplan_figures.py --slice $(SLICE_RESULTS)/2_floorplan.odb \
	    --slice-latest $(SLICE_LATEST) --top $(TOP_LATEST) --out $(SCRIPTS_OUT)/floorplan)

signoff-ir-slice:
	$(call timed,ir-slice,$(PYTHON) scripts/ir_map.py --run $(SIGNOFF_OUT)/cre_slice --name cre_slice \
	    --out $(SCRIPTS_OUT)/ir)

signoff-ir-top:
	$(call timed,ir-top,$(PYTHON) scripts/ir_map.py --run $(SIGNOFF_OUT)/cre_top --name cre_top \
	    --out $(SCRIPTS_OUT)/ir)

signoff-flat:
	$(call timed,flat-timing,$(PYTHON) scripts/flat_timing.py --manifest $(FLAT_MANIFEST) \
	    --out $(SCRIPTS_OUT)/flat_timing)

# -----------------------------------------------------------------------------
# Expected failures on bad inputs
# -----------------------------------------------------------------------------
# Each script must end in its FAIL line for the stated reason.
expect_failure = $(1) > $(SCRIPTS_OUT)/bad/$(2).log 2>&1; \
	status=$$?; cat $(SCRIPTS_OUT)/bad/$(2).log; \
	test $$status -ne 0 && grep -q '$(3)' $(SCRIPTS_OUT)/bad/$(2).log

# These are judged without a simulation, in under a second each.
signoff-scripts-bad-quick:
	mkdir -p $(SCRIPTS_OUT)/bad
	$(call expect_failure,$(PYTHON) scripts/latency.py --log $(BAD)/latency_bad.log,latency,LATENCY FAIL: 2 miss)
	$(call expect_failure,$(PYTHON) scripts/four_state.py --log $(BAD)/four_state_bad.log,four_state,FOUR STATE FAIL: 3 miss)
	$(call expect_failure,$(PYTHON) scripts/power_sources.py --layout $(BAD)/power_sources_bad.toml \
	    --config signoff/cre_top.toml,power_sources,POWER SOURCES FAIL: 2 miss)
	$(call expect_failure,$(PYTHON) scripts/route_gate.py --facts $(BAD)/route_gate_bad \
	    --route-log $(BAD)/route_gate_bad/5_1_grt.log,route_gate,ROUTE GATE FAIL: 2 miss)

signoff-scripts-bad: signoff-scripts-bad-quick
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(BAD)/scan_shift_bad.v --out $(SCRIPTS_OUT)/bad/scan,scan,SCAN SHIFT FAIL: 1 miss)
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(BAD)/scan_lockup_bad.v --out $(SCRIPTS_OUT)/bad/scan_lockup,scan_lockup,SCAN SHIFT FAIL: 1 miss)
	$(call expect_failure,$(PYTHON) scripts/slvt_share.py $(BAD)/slvt_bad.v --name slvt_bad --out $(SCRIPTS_OUT)/bad,slvt,SLVT SHARE FAIL: 1 miss)
	$(call expect_failure,$(PYTHON) scripts/floorplan_figures.py --slice $(BAD)/floorplan_bad_slice.facts \
	    --top $(BAD)/floorplan_bad_top.facts --out $(SCRIPTS_OUT)/bad,floorplan,FLOORPLAN FAIL: 2 miss)
	$(call expect_failure,$(PYTHON) scripts/ir_map.py --run $(BAD)/ir_bad --name ir_bad --out $(SCRIPTS_OUT)/bad,ir,IR MAP FAIL: unparsed line)
	$(call expect_failure,$(PYTHON) scripts/flat_timing.py --manifest $(BAD)/flat_timing_bad.json \
	    --out $(SCRIPTS_OUT)/bad,flat,FLAT TIMING FAIL: missing file)

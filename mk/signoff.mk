# -----------------------------------------------------------------------------
# signoff.mk  Full sign-off: both levels to GDS, signoff, own scripts
# -----------------------------------------------------------------------------
SIGNOFF       ?= signoff
PYTHON        ?= python3
SIGNOFF_OUT   ?= build/signoff
SCRIPTS_OUT   ?= build/scripts
SLICE_RESULTS ?= build/cre_slice/results
TOP_RESULTS   ?= build/cre_top/results
MACRO_MODEL   := rtl/mem/fakeregfile_128x64.sv
BAD           := tests/cases/signoff

# Inputs of the scripts, from the sign-off run by default
SCAN_SLICE_NETLIST ?= $(SIGNOFF_OUT)/cre_slice/layout/final.v
SCAN_TOP_NETLIST   ?= $(SIGNOFF_OUT)/cre_top/layout/final.v
FOUR_STATE_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
SLICE_LATEST       ?= $(SLICE_RESULTS)/6_final.odb
TOP_LATEST         ?= $(TOP_RESULTS)/6_final.odb

.PHONY: signoff signoff-build signoff-run signoff-scripts signoff-scripts-bad signoff-scripts-bad-quick \
        signoff-scan signoff-four-state signoff-latency signoff-slvt signoff-floorplan signoff-ir signoff-flat

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
# Each step runs even when an earlier one fails, and the target fails at the
# end if any did, so that one run lists every miss.
signoff: signoff-build
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

signoff-build:
	$(MAKE) slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish
	$(MAKE) top-views SLICE_VIEW_SOURCE=6_final
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place
	$(MAKE) top-cts top-route top-finish

signoff-run:
	status=0; \
	$(SIGNOFF) run signoff/cre_slice.toml || status=1; \
	$(SIGNOFF) run signoff/cre_top.toml || status=1; \
	exit $$status

signoff-scripts: signoff-scan signoff-four-state signoff-latency signoff-slvt signoff-floorplan signoff-ir signoff-flat

# -----------------------------------------------------------------------------
# Own scripts
# -----------------------------------------------------------------------------
signoff-scan:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SLICE_NETLIST) --model $(MACRO_MODEL) --out $(SCRIPTS_OUT)/scan_slice
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --model $(MACRO_MODEL) \
	    --out $(SCRIPTS_OUT)/scan_top --timeout 14400

# Icarus 13 stops on the top's RTL (an internal assertion in the drain, enum
# casts in the TAP) and did not finish eight copies of the slice RTL in 15
# minutes, so the top runs as its synthesized netlist with the slice netlist.
signoff-four-state:
	$(PYTHON) scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) $(SCAN_SLICE_NETLIST) \
	    --out $(SCRIPTS_OUT)/four_state

signoff-latency:
	$(PYTHON) scripts/latency.py --out $(SCRIPTS_OUT)/latency

signoff-slvt:
	$(PYTHON) scripts/slvt_share.py $(SLICE_LATEST) --name cre_slice --out $(SCRIPTS_OUT)/slvt
	$(PYTHON) scripts/slvt_share.py $(TOP_LATEST) --name cre_top --out $(SCRIPTS_OUT)/slvt

signoff-floorplan:
	$(PYTHON) scripts/floorplan_figures.py --slice $(SLICE_RESULTS)/2_floorplan.odb \
	    --slice-latest $(SLICE_LATEST) --top $(TOP_LATEST) --out $(SCRIPTS_OUT)/floorplan

signoff-ir:
	$(PYTHON) scripts/ir_map.py --run $(SIGNOFF_OUT)/cre_slice --name cre_slice --out $(SCRIPTS_OUT)/ir
	$(PYTHON) scripts/ir_map.py --run $(SIGNOFF_OUT)/cre_top --name cre_top --out $(SCRIPTS_OUT)/ir

signoff-flat:
	$(PYTHON) scripts/flat_timing.py --manifest scripts/flat_timing.json --out $(SCRIPTS_OUT)/flat_timing

# -----------------------------------------------------------------------------
# Expected failures on bad inputs
# -----------------------------------------------------------------------------
# Each script must end in its FAIL line for the stated reason.
expect_failure = $(1) > $(SCRIPTS_OUT)/bad/$(2).log 2>&1; \
	status=$$?; cat $(SCRIPTS_OUT)/bad/$(2).log; \
	test $$status -ne 0 && grep -q '$(3)' $(SCRIPTS_OUT)/bad/$(2).log

# The two bad logs are judged without a simulation, in under a second.
signoff-scripts-bad-quick:
	mkdir -p $(SCRIPTS_OUT)/bad
	$(call expect_failure,$(PYTHON) scripts/latency.py --log $(BAD)/latency_bad.log,latency,LATENCY FAIL: 2 miss)
	$(call expect_failure,$(PYTHON) scripts/four_state.py --log $(BAD)/four_state_bad.log,four_state,FOUR STATE FAIL: 3 miss)

signoff-scripts-bad: signoff-scripts-bad-quick
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py $(BAD)/scan_shift_bad.v --out $(SCRIPTS_OUT)/bad/scan,scan,SCAN SHIFT FAIL: 1 miss)
	$(call expect_failure,$(PYTHON) scripts/slvt_share.py $(BAD)/slvt_bad.v --name slvt_bad --out $(SCRIPTS_OUT)/bad,slvt,SLVT SHARE FAIL: 1 miss)
	$(call expect_failure,$(PYTHON) scripts/floorplan_figures.py --slice $(BAD)/floorplan_bad_slice.facts \
	    --top $(BAD)/floorplan_bad_top.facts --out $(SCRIPTS_OUT)/bad,floorplan,FLOORPLAN FAIL: 2 miss)
	$(call expect_failure,$(PYTHON) scripts/ir_map.py --run $(BAD)/ir_bad --name ir_bad --out $(SCRIPTS_OUT)/bad,ir,IR MAP FAIL: unparsed line)
	$(call expect_failure,$(PYTHON) scripts/flat_timing.py --manifest $(BAD)/flat_timing_bad.json \
	    --out $(SCRIPTS_OUT)/bad,flat,FLAT TIMING FAIL: missing file)

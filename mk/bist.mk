# -----------------------------------------------------------------------------
# bist.mk  Memory BIST on the final netlists, bench bad inputs
# -----------------------------------------------------------------------------
PYTHON             ?= python3
BIST_TOP_NETLIST   ?= build/cre_top/results/6_final.v
BIST_SLICE_NETLIST ?= build/cre_slice/results/6_final.v
BIST_OUT           ?= build/bist_final
BIST_JOBS          ?= 4
BIST_PARALLEL      ?= 2
BIST_CASES         := tests/cases/bist

.PHONY: bist-final bist-final-top bist-final-slice bist-final-bad bench-rtl-build bench-checks-bad

# -----------------------------------------------------------------------------
# BIST on the final netlists
# -----------------------------------------------------------------------------
# top: the top's netlist with the slice's netlist in its eight places.
# slice: the top's RTL with the slice's netlist. Both run March C- clean and
# with four planted faults, each from the register port and from the TAP.
bist_final = $(PYTHON) scripts/bist_final.py --top-netlist $(BIST_TOP_NETLIST) \
	--slice-netlist $(BIST_SLICE_NETLIST) --jobs $(BIST_JOBS) --parallel $(BIST_PARALLEL)

bist-final:
	$(bist_final) --level top slice --out $(BIST_OUT)

bist-final-top:
	$(bist_final) --level top --out $(BIST_OUT)

bist-final-slice:
	$(bist_final) --level slice --out $(BIST_OUT)

# -----------------------------------------------------------------------------
# Expected failures
# -----------------------------------------------------------------------------
# The judgement of bist_final.py on saved logs: a fault named in the wrong
# macro, and a run cut off before its result.
bist-final-bad:
	mkdir -p $(BIST_OUT)/bad
	$(PYTHON) scripts/bist_final.py --judge $(BIST_CASES)/logs/*.log > $(BIST_OUT)/bad/judge.log 2>&1; \
	status=$$?; cat $(BIST_OUT)/bad/judge.log; \
	test $$status -ne 0 && grep -q 'BIST FINAL FAIL: 3 miss' $(BIST_OUT)/bad/judge.log

# The bench's own checks of the DONE clear edge and of BIST with the clocks
# in turn, each run on RTL with a plusarg that breaks what it expects. Every
# line of bench_bad.txt is a run's plusargs and the message that it must
# print before BENCH FAIL. Verilator's closing report follows the bench's
# last line.
BENCH_RTL_OUT := $(BIST_OUT)/bench_rtl

# The runs are short, and gcc needs over half an hour to optimize the bench's
# coroutine file, so nothing is optimized.

bench-rtl-build:
	mkdir -p $(BENCH_RTL_OUT)
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module cre_top_tb --prefix Vbench -o bench \
	    -Mdir $(BENCH_RTL_OUT)/obj \
	    $$($(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	    $$(ls $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) > $(BENCH_RTL_OUT)/build.log 2>&1
	$(MAKE) -s -C $(BENCH_RTL_OUT)/obj -f Vbench.mk -j $(BIST_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	    > $(BENCH_RTL_OUT)/compile.log 2>&1

bench-checks-bad: bench-rtl-build
	status=0; \
	while IFS='|' read -r plusargs message; do \
	    case "$$plusargs" in ''|'#'*) continue;; esac; \
	    name=$$(echo $$plusargs | tr -c 'A-Za-z0-9=\n' '_'); \
	    $(BENCH_RTL_OUT)/obj/bench $$plusargs +period_ns=1.066667 > $(BENCH_RTL_OUT)/$$name.log 2>&1; \
	    if grep -v '^- ' $(BENCH_RTL_OUT)/$$name.log | tail -1 | grep -q 'BENCH FAIL' && \
	        grep -qF "$$message" $(BENCH_RTL_OUT)/$$name.log; then \
	        echo "failed as expected: $$plusargs"; \
	    else \
	        echo "did not fail as expected: $$plusargs (log $(BENCH_RTL_OUT)/$$name.log)"; status=1; \
	    fi; \
	done < $(BIST_CASES)/bench_bad.txt; \
	exit $$status

# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

# Yosys sizes the thread pool of opt_clean from the machine, and reads of the
# same RTL then differed from run to run, some losing logic (runs DG-13 to
# DG-17). Every Yosys run started from here, sign-off's reads included, takes
# one thread.
export YOSYS_MAX_THREADS := 1

.PHONY: all ci ci-slice-layout ci-top-early test bench bench-top bench-slice unit-test early-slice early-top

all: test

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
test: ci

# The benches spend most of their time compiling, so they run beside the
# slice layout and the top synthesis.
ci: model-test unit-test
	bash tests/run_parallel.sh bench-top bench-slice ci-slice-layout ci-top-early

ci-slice-layout:
	$(MAKE) NUM_CORES=6 slice-synth
	$(MAKE) NUM_CORES=6 slice-floorplan
	$(MAKE) NUM_CORES=6 slice-place
	$(MAKE) slice-check
	$(MAKE) slice-check-bad
	$(MAKE) early-slice

ci-top-early:
	$(MAKE) NUM_CORES=2 top-synth
	$(MAKE) early-top

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
early-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --early build/cre_slice/results/3_place.odb

early-top:
	$(SIGNOFF) run signoff/cre_top.toml --early build/cre_top/results/1_2_yosys.v

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,mutants,coverage

bench-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --only lock,design,bench,mutants,coverage

unit-test:
	CRE_UNIT_BUILD=$(CURDIR)/build/unit bash tests/unit/run.sh

-include mk/model.mk
-include mk/flow.mk
-include mk/top.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/bist.mk
-include mk/eco.mk
-include mk/slice_eco.mk

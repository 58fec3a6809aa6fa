# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test lock bench bench-top bench-slice unit-test model-test early early-slice early-top

all: test

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
test: ci

ci: model-test unit-test bench

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench

bench-slice:
	$(SIGNOFF) run signoff/cre_slice.toml --only lock,design,bench

unit-test:
	bash tests/unit/run.sh

-include mk/model.mk
-include mk/flow.mk

# -----------------------------------------------------------------------------
# model.mk  Reference model tests and Murphi models
# -----------------------------------------------------------------------------

PYTHON         ?= python3
MODEL_BUILD    ?= /var/cache/cre/model
MURPHI_MODELS  := slice_pipeline job_lifecycle
MURPHI_MUTANTS := 1 2 3 4
MURPHI_TIMEOUT := 300
MURPHI_THREADS ?= 1
RUMUR          ?= rumur
# The time limit holds for one verifier thread, since rumur otherwise takes
# every core of the machine that generates the verifier.
RUMUR_FLAGS    := --deadlock-detection stuck --quiet --threads $(MURPHI_THREADS)
MURPHI_CC      := cc -O2 -mcx16

.PHONY: model model-test model-tools

# The tests are plain unittest cases, so they also run where pytest is missing.
model-test:
	if $(PYTHON) -c 'import pytest' 2>/dev/null; then \
	  $(PYTHON) -m pytest -q model; \
	else \
	  $(PYTHON) -m unittest discover -s model -t .; \
	fi

model-tools:
	command -v $(RUMUR) >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# Verifiers
$(MODEL_BUILD)/%.c: models/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# Every model must pass, and every mutant of it must fail inside the time limit.
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%) | model-tools
	@set -e; for name in $(MURPHI_MODELS); do \
	  timeout $(MURPHI_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { tail -40 $(MODEL_BUILD)/$$name.log; echo "$$name: FAIL"; exit 1; }; \
	  echo "$$name: pass, $$(grep 'rules fired' $(MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	done
	@set -e; for name in $(MURPHI_MODELS); do \
	  for mutant in $(MURPHI_MUTANTS); do \
	    variant=$(MODEL_BUILD)/$${name}_mutant$$mutant; \
	    sed 's/^\(  MUTATION: *\)0;/\1'$$mutant';/' models/$$name.m > $$variant.m; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m; \
	    $(MURPHI_CC) -o $$variant $$variant.c -lpthread; \
	    status=0; timeout $(MURPHI_TIMEOUT) $$variant > $$variant.log 2>&1 || status=$$?; \
	    [ $$status -eq 1 ] || { echo "$$name mutant $$mutant: not caught (exit $$status)"; exit 1; }; \
	    echo "$$name mutant $$mutant: caught, $$(grep -m1 -A2 'error trace for the error' $$variant.log | tail -1 | tr -s ' \t' ' ')"; \
	  done; \
	done

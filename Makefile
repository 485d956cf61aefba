PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cuanza.toml

include tools/tools.mk
include flow/flow.mk

.PHONY: all test-model vectors-check bench early-synth early-place floorplan-check checks-bad ci place signoff clean

all: place

# reference model
test-model:
	$(PYTHON) -m pytest -q model/tests

vectors-check:
	$(PYTHON) scripts/make_vectors.py --out build/vectors
	diff -r -q -x README.rst -x '*.py' tests/cases build/vectors

# testbench, its mutants and coverage, the sign-off checks that need only the sources
SIGNOFF_CORES ?= 6

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-bench

# layout
PLACED_DEF = $(PNR_RESULTS)/3_place.def

place: synth
	$(MAKE) -f flow/flow.mk pnr-place

early-synth: synth
	$(SIGNOFF) run $(CONFIG) --early build/syn/cuanza_chip.v --out build/signoff-early-synth

early-place:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff-early-place

ci-place: synth
	$(MAKE) -f flow/flow.mk pnr-place

checks-bad:
	$(MAKE) -f flow/flow.mk pnr-check-bad-floorplan pnr-check-bad-place PNR_PLACED=$(PLACED_DEF)

# every step runs, so that one failure does not hide the next
CI_STEPS = test-model bench synth equiv ci-place equiv-placed early-place checks-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "=== make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/*

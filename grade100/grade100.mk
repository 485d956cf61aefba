# 100 MHz speed grade: the function of revision 1 on a layout of its own
G100_DIR ?= build/grade100
G100_SRC := $(G100_DIR)/src
G100_PATCH := grade100/grade100.patch
G100_DESIGN := $(G100_DIR)/design.json
G100_CONFIG ?= signoff/cuanza100.toml
G100_EXTRA_CONFIG ?= signoff/cuanza100_extra.toml
G100_PERIOD := 10.0
G100_SDC_PREFIX := constraints/cuanza100_
G100_FUNC_SDC := $(G100_SDC_PREFIX)func.sdc

.PHONY: grade100-src grade100-synth grade100-equiv grade100-equiv-placed grade100-bench grade100-latency

# sources
# A copy of revision 2's patched sources, with the grade's own patch where
# there is one. The stamp takes revision 2's stamp, which hashes every source.
$(G100_DIR)/src.inputs: $(REV2_DESIGN) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(REV2_DIR)/src.inputs $(wildcard $(G100_PATCH)) scripts/eco_design.py \
	  scripts/grade_design.py

$(G100_DESIGN): $(G100_DIR)/src.inputs
	rm -rf $(G100_SRC)
	mkdir -p $(G100_SRC)
	cp -r $(addprefix $(REV2_SRC)/,rtl tb model design.json) $(G100_SRC)/
	if [ -f $(G100_PATCH) ]; then patch -d $(G100_SRC) -p1 --quiet --no-backup-if-mismatch < $(G100_PATCH); fi
	$(PYTHON) scripts/eco_design.py $(G100_SRC)/design.json $(G100_SRC) > $(G100_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(G100_DIR)/design_copy.json --clock clk=$(G100_PERIOD) \
	  --plusarg +period_ns=$(G100_PERIOD) --sdc $(G100_FUNC_SDC) --flow-config flow/config100.mk > $@.part
	mv $@.part $@

grade100-src: $(G100_DESIGN)

# synthesis and its equivalence proof against the grade's rtl
G100_SYN_DIR := $(G100_DIR)/syn
G100_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(G100_DESIGN)"))["files"]))')
G100_BANK_CLOCK_ADVANCE := $(shell sed -n 's/^export BANK_CLOCK_ADVANCE = //p' flow/config100.mk)
G100_SYNTH = SYN_DIR=$(G100_SYN_DIR) RTL_FILES="$(G100_RTL_FILES)" SYNTH_SDC=$(G100_FUNC_SDC) \
  BANK_CLOCK_ADVANCE=$(G100_BANK_CLOCK_ADVANCE)

grade100-synth: grade100-src
	$(MAKE) --no-print-directory $(G100_SYNTH) $(G100_SYN_DIR)/cuanza_chip.v

grade100-equiv: grade100-synth
	$(MAKE) --no-print-directory $(G100_SYNTH) equiv

# testbench, mutants and coverage at the grade's period
grade100-bench: grade100-src
	$(SIGNOFF) run $(G100_CONFIG) --only design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(G100_DIR)/signoff-bench

# latency over the in_clk phase, in twelfths of the grade's period
G100_LATENCY_PHASES = $(shell $(PYTHON) -c 'print(" ".join("%.3f" % (step * $(G100_PERIOD) / 12) for step in range(12)))')

grade100-latency: grade100-src
	$(MAKE) --no-print-directory -f tests/latency/Makefile latency LATENCY_DIR=$(G100_DIR)/latency \
	  RTL_FILES="$(G100_RTL_FILES)" LATENCY_RTL=$(G100_SRC)/rtl LATENCY_TB=$(G100_SRC)/tb LATENCY_DESIGN=$(G100_DESIGN) \
	  LATENCY_PERIOD=$(G100_PERIOD) LATENCY_PHASES="$(G100_LATENCY_PHASES)"

# layout
G100_PNR := $(abspath $(G100_DIR))/pnr
G100_RESULTS := $(G100_PNR)/results/ihp-sg13g2/cuanza/base
G100_LAYOUT := $(patsubst $(CURDIR)/%,%,$(G100_RESULTS))
G100_FLOW_CONFIG := $(abspath flow/config100.mk)

# config100.mk includes config.mk, so the flow's stamps hash both. The routed
# ECO repairs hold where its timing reads under 30 ps.
G100_ECO_HOLD_TARGET := 0.03
G100_ECO_HOLD_MARGIN := 0.05
# Ahead of it the routed ECO repairs setup under 0.25 ns at the slow corner,
# and broken capacitance limits, in the functional and BIST modes. The fill
# took 0.08 ns from the bank enable path with the keep-away, and the fill
# timing check's extraction reads it 0.07 ns tighter than sign-off's. The
# repair's own extraction lacks the slow corner's capacitance factor and reads
# the worst paths 0.19 ns better than the stage does, so it aims at 0.45 ns.
G100_ECO_SETUP_MODES := func bist
G100_ECO_SETUP_TARGET := 0.25
G100_ECO_SETUP_MARGIN := 0.45
# The metal fill keeps 2 um away from the wires of every net on a setup path
# within 1.0 ns of the period at the slow corner: drawn up to them, it took
# 0.84 ns from a bank enable path whose wires are long and weakly driven.
G100_FILL_KEEPAWAY_SLACK := 1.0
G100_FILL_KEEPAWAY_BAND := 2.0
G100_PNR_OVERRIDES = PNR_WORK=$(G100_PNR) PNR_NETLIST=$(abspath $(G100_SYN_DIR))/cuanza_chip.v \
  PNR_SDC=$(abspath $(G100_FUNC_SDC)) PNR_SHIFT_SDC=$(abspath $(G100_SDC_PREFIX)shift.sdc) \
  PNR_SDC_PREFIX=$(abspath $(G100_SDC_PREFIX)) PNR_CONFIG=$(G100_FLOW_CONFIG) \
  PNR_CONFIG_FILES="$(G100_FLOW_CONFIG) $(abspath flow/config.mk)" \
  PNR_ECO_HOLD_TARGET=$(G100_ECO_HOLD_TARGET) PNR_ECO_HOLD_MARGIN=$(G100_ECO_HOLD_MARGIN) \
  PNR_ECO_SETUP_MODES="$(G100_ECO_SETUP_MODES)" PNR_ECO_SETUP_TARGET=$(G100_ECO_SETUP_TARGET) \
  PNR_ECO_SETUP_MARGIN=$(G100_ECO_SETUP_MARGIN) \
  PNR_FILL_KEEPAWAY_SLACK=$(G100_FILL_KEEPAWAY_SLACK) PNR_FILL_KEEPAWAY_BAND=$(G100_FILL_KEEPAWAY_BAND)

.PHONY: grade100-place grade100-layout grade100-gds grade100-early-place

grade100-place: grade100-synth
	$(MAKE) --no-print-directory -f flow/flow.mk pnr-place $(G100_PNR_OVERRIDES)

grade100-layout: grade100-synth
	$(MAKE) --no-print-directory -f flow/flow.mk pnr-final $(G100_PNR_OVERRIDES)

grade100-gds:
	$(MAKE) --no-print-directory -f flow/flow.mk pnr-gds $(G100_PNR_OVERRIDES)

# the placed netlist against the same rtl reference, and the early sign-off run
grade100-equiv-placed: grade100-equiv
	$(MAKE) --no-print-directory $(G100_SYNTH) PLACED_NETLIST=$(G100_RESULTS)/3_place.v equiv-placed

grade100-early-place:
	BANK_CLOCK_ADVANCE=$(G100_BANK_CLOCK_ADVANCE) $(SIGNOFF) run $(G100_CONFIG) --early $(G100_RESULTS)/3_place.def \
	  --out $(G100_DIR)/signoff-early-place

# sign-off of the grade
# The base's own checks run on the grade's layout from a sub-make whose
# layout, flow settings, configuration, output folders and constraints are the
# grade's, scan capture included.
G100_SIGNOFF_CHECKS := $(G100_DIR)/signoff-checks
G100_OVERRIDES = PNR_WORK=$(G100_PNR) PNR_CONFIG=$(G100_FLOW_CONFIG) CONFIG=$(G100_CONFIG) \
  SIGNOFF_OUT=$(G100_DIR)/signoff SIGNOFF_CHECKS=$(G100_SIGNOFF_CHECKS) \
  FILL_TIMING_SDC_PREFIX=$(abspath $(G100_SDC_PREFIX)) BANK_CLOCK_ADVANCE=$(G100_BANK_CLOCK_ADVANCE)
G100_BUILD = grade100-synth grade100-layout
G100_CHECKS = $(filter-out $(SIGNOFF_BUILD),$(SIGNOFF_STEPS))

.PHONY: signoff-100 views-100 extra-100

signoff-100:
	@summary=$(G100_SIGNOFF_CHECKS)/summary.txt; \
	rm -rf $(G100_SIGNOFF_CHECKS); mkdir -p $(G100_SIGNOFF_CHECKS); \
	built=yes; failed=0; \
	for step in $(G100_BUILD) $(G100_CHECKS); do \
	  if [ $$built = no ]; then echo "not run $$step" >> $$summary; continue; fi; \
	  echo "=== make $$step (100 MHz)"; \
	  case " $(G100_BUILD) " in *" $$step "*) overrides="";; *) overrides="$(G100_OVERRIDES)";; esac; \
	  if $(MAKE) --no-print-directory $$step $$overrides; then echo "passed  $$step" >> $$summary; \
	  else \
	    echo "=== make $$step failed (100 MHz)"; echo "failed  $$step" >> $$summary; failed=$$((failed + 1)); \
	    case " $(G100_BUILD) " in *" $$step "*) built=no;; esac; \
	  fi; \
	done; \
	cat $$summary; \
	echo "signoff-100: $$failed step(s) failed"; \
	[ $$failed -eq 0 ]

# hand-off views
# The grade keeps every pin, so its pin list is the committed one but for the
# DEF that it names, with that paragraph wrapped again.
G100_PIN_DOC := $(G100_DIR)/pin_list.rst

views-100:
	@mkdir -p $(G100_DIR)
	$(PYTHON) -c 'import sys, textwrap; blocks = open("doc/pin_list.rst").read().split("\n\n"); \
	  words = " ".join(blocks[1].split()); old = "(``build/pnr/results/ihp-sg13g2/cuanza/base/6_final.def``)"; \
	  words.index(old); \
	  blocks[1] = "\n".join(textwrap.wrap(words.replace(old, "(``$(G100_LAYOUT)/6_final.def``)"), 78)); \
	  sys.stdout.write("\n\n".join(blocks))' > $(G100_PIN_DOC)
	$(MAKE) --no-print-directory views $(G100_OVERRIDES) VIEWS=$(G100_DIR)/views VIEWS_WORK=$(G100_DIR)/views-work \
	  VIEWS_PIN_DOC=$(G100_PIN_DOC) VIEWS_SDC_PREFIX=$(notdir $(G100_SDC_PREFIX))

# the kit's extra DRC rules on the grade's GDS, in a run of their own
G100_EXTRA_OUT ?= $(G100_DIR)/signoff-extra

extra-100:
	@mkdir -p $(G100_DIR)
	$(SIGNOFF) run $(G100_EXTRA_CONFIG) --only drc -j $(SIGNOFF_CORES) -D layout=$(G100_LAYOUT) \
	  --out $(G100_EXTRA_OUT) 2>&1 | tee $(G100_EXTRA_OUT).log
	tail -1 $(G100_EXTRA_OUT).log | grep -q '^SIGNOFF PARTIAL'
	grep -q '^PASS  drc' $(G100_EXTRA_OUT).log

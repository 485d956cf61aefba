PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cuanza.toml

# the 85 MHz part is laid out from revision 2's patched sources
DESIGN := build/revision2/design.json
export DESIGN

# The functional constraints state the flow's bank clock advance until the
# tree is built, so synthesis and the sign-off runs get it as well.
BANK_CLOCK_ADVANCE ?= $(shell sed -n 's/^export BANK_CLOCK_ADVANCE = //p' flow/config.mk)
export BANK_CLOCK_ADVANCE

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include grade100/grade100.mk

.PHONY: all test-model vectors-check bench latency early-synth early-place floorplan-check checks-bad ci place signoff signoff-base clean
.PHONY: signoff-layout signoff-run signoff-xcheck signoff-scan signoff-bist signoff-spares signoff-decap signoff-density
.PHONY: signoff-topmetal2 signoff-floorplan signoff-fill-timing signoff-spi-race signoff-extra views views-pin-list

all: place

# reference model
test-model:
	$(PYTHON) -m pytest -q model/tests

vectors-check:
	$(PYTHON) scripts/make_vectors.py --out build/vectors
	diff -r -q -x README.rst -x '*.py' tests/cases build/vectors

# testbench, its mutants and coverage, the sign-off checks that need only the sources
SIGNOFF_CORES ?= 6

bench: revision2-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-bench

# latency from a sample's in_clk edge to its residual class, with the
# monitor bound into the core, over a sweep of the in_clk phase
latency: revision2-src
	$(MAKE) --no-print-directory -f tests/latency/Makefile latency LATENCY_RTL=$(REV2_SRC)/rtl LATENCY_TB=$(REV2_SRC)/tb \
	  LATENCY_DESIGN=$(REV2_DESIGN)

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
CI_STEPS = test-model bench grade100-bench latency synth equiv ci-place equiv-placed early-place checks-bad \
  grade100-equiv grade100-place grade100-equiv-placed grade100-early-place

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "=== make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off
# Each own check judges the final layout and must also fail on a bad copy of it.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_IR ?= $(SIGNOFF_OUT)/ir
SIGNOFF_CHECKS ?= build/signoff-checks
SIGNOFF_BAD = $(SIGNOFF_CHECKS)/bad
SIGNOFF_LAYOUT = $(patsubst $(CURDIR)/%,%,$(PNR_RESULTS))
FINAL_DEF = $(SIGNOFF_LAYOUT)/6_final.def
SIGNOFF_SCAN = $(SIGNOFF_CHECKS)/scan
FINAL_NETLIST = $(SIGNOFF_SCAN)/6_final.v

# The flow removes the routing obstructions before it writes 6_final.def, so
# the floorplan check reads a DEF written again from 6_final.odb, which still
# holds the keep-out's obstructions.
BLOCKED_DEF = $(SIGNOFF_CHECKS)/6_final_blocked.def

SIGNOFF_BUILD = synth signoff-layout
SIGNOFF_STEPS = $(SIGNOFF_BUILD) signoff-run signoff-xcheck signoff-scan signoff-bist signoff-spares signoff-decap \
  signoff-density signoff-topmetal2 signoff-floorplan signoff-fill-timing signoff-spi-race signoff-antenna

# each check runs, but nothing is judged once the build fails
signoff: signoff-base

signoff-base:
	@summary=$(SIGNOFF_CHECKS)/summary.txt; \
	rm -rf $(SIGNOFF_CHECKS); mkdir -p $(SIGNOFF_CHECKS); \
	built=yes; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ $$built = no ]; then echo "not run $$step" >> $$summary; continue; fi; \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "passed  $$step" >> $$summary; \
	  else \
	    echo "=== make $$step failed"; echo "failed  $$step" >> $$summary; failed=$$((failed + 1)); \
	    case " $(SIGNOFF_BUILD) " in *" $$step "*) built=no;; esac; \
	  fi; \
	done; \
	cat $$summary; \
	echo "signoff: $$failed step(s) failed"; \
	[ $$failed -eq 0 ]

signoff-layout:
	$(MAKE) --no-print-directory -f flow/flow.mk pnr-final

# sign-off run
# SIGNOFF OPEN exits 0 as well, so only the verdict line counts.
# SIGNOFF_FLAGS takes --release for a release run, which compares its figures
# with runs/signoff.csv; --record writes them, in a run of its own.
SIGNOFF_FLAGS ?=

signoff-run:
	@mkdir -p $(SIGNOFF_CHECKS)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee $(SIGNOFF_CHECKS)/signoff-run.log
	tail -1 $(SIGNOFF_CHECKS)/signoff-run.log | grep -q '^SIGNOFF PASS'

# final netlist and database
$(FINAL_NETLIST) $(BLOCKED_DEF) &: $(SIGNOFF_LAYOUT)/6_final.odb
	mkdir -p $(SIGNOFF_SCAN)
	ODB_FILE=$< DEF_FILE=$(abspath $(BLOCKED_DEF)) VERILOG_FILE=$(abspath $(FINAL_NETLIST)) \
	  $(PNR) -exit flow/write_views.tcl > $(SIGNOFF_CHECKS)/write_views.log 2>&1

# simulations of the final netlist
signoff-xcheck: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tests/xcheck/Makefile XCHECK_DIR=$(SIGNOFF_CHECKS)/xcheck XCHECK_NETLISTS=$(FINAL_NETLIST) xcheck

signoff-scan: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tests/scan/Makefile PNR_WORK=$(PNR_WORK) SCAN_STAGE=6_final SCAN_DIR=$(SIGNOFF_SCAN) scan_shift scan_share

signoff-bist: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tests/bist_fault/Makefile GATE_NETLIST=$(FINAL_NETLIST) GATE_DIR=$(SIGNOFF_CHECKS)/bist bist_gate

# layout checks
signoff-spares:
	@mkdir -p $(SIGNOFF_BAD)
	$(PYTHON) scripts/check_spare_cells.py $(FINAL_DEF) --lef $(PNR_LEFS)
	$(PYTHON) tests/cases/layout/bad_spare_cells.py $(FINAL_DEF) $(SIGNOFF_BAD)/spare_cells.def
	! $(PYTHON) scripts/check_spare_cells.py $(SIGNOFF_BAD)/spare_cells.def --lef $(PNR_LEFS) > $(SIGNOFF_BAD)/spare_cells.log
	grep -q 'standard cells lie over' $(SIGNOFF_BAD)/spare_cells.log
	grep -q 'spare input .* is on net' $(SIGNOFF_BAD)/spare_cells.log
	grep -q 'spare flop .* is in a scan chain' $(SIGNOFF_BAD)/spare_cells.log

signoff-decap:
	@mkdir -p $(SIGNOFF_BAD)
	$(PYTHON) scripts/check_decap.py $(FINAL_DEF) --lef $(PNR_LEFS)
	$(PYTHON) tests/cases/layout/bad_decap.py $(FINAL_DEF) $(SIGNOFF_BAD)/decap.def
	! $(PYTHON) scripts/check_decap.py $(SIGNOFF_BAD)/decap.def --lef $(PNR_LEFS) > $(SIGNOFF_BAD)/decap.log
	grep -q 'holds no decap cell' $(SIGNOFF_BAD)/decap.log

signoff-density:
	@mkdir -p $(SIGNOFF_BAD)
	$(PYTHON) scripts/check_current_density.py $(SIGNOFF_IR) --def $(FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  > $(SIGNOFF_CHECKS)/current_density.log 2>&1 || (cat $(SIGNOFF_CHECKS)/current_density.log; exit 1)
	grep -E '^worst share|^current density' $(SIGNOFF_CHECKS)/current_density.log
	rm -rf $(SIGNOFF_BAD)/ir
	$(PYTHON) tests/cases/layout/bad_current_density.py $(SIGNOFF_IR) $(SIGNOFF_BAD)/ir
	! $(PYTHON) scripts/check_current_density.py $(SIGNOFF_BAD)/ir --def $(FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  > $(SIGNOFF_BAD)/current_density.log 2>&1
	grep -q '^FAIL .* of its DC limit' $(SIGNOFF_BAD)/current_density.log

signoff-topmetal2:
	@mkdir -p $(SIGNOFF_BAD)
	$(call check_topmetal2,$(FINAL_DEF))
	$(PYTHON) tests/cases/layout/bad_topmetal2.py $(FINAL_DEF) $(SIGNOFF_BAD)/topmetal2.def
	! $(call check_topmetal2,$(SIGNOFF_BAD)/topmetal2.def) > $(SIGNOFF_BAD)/topmetal2.log
	grep -q 'apart along' $(SIGNOFF_BAD)/topmetal2.log

signoff-floorplan: $(BLOCKED_DEF)
	@mkdir -p $(SIGNOFF_BAD)
	$(call check_floorplan,$(BLOCKED_DEF))
	$(PYTHON) tests/cases/layout/bad_floorplan.py $(BLOCKED_DEF) $(SIGNOFF_BAD)/floorplan.def
	! $(call check_floorplan,$(SIGNOFF_BAD)/floorplan.def) > $(SIGNOFF_BAD)/floorplan.log
	grep -q 'is placed MY' $(SIGNOFF_BAD)/floorplan.log
	grep -q 'lies in the keep-out' $(SIGNOFF_BAD)/floorplan.log
	grep -q 'port in_clk is on the EAST side' $(SIGNOFF_BAD)/floorplan.log
	grep -q 'scan chain from .* breaks' $(SIGNOFF_BAD)/floorplan.log

# timing and wire capacitance with the GDS's fill as grounded metal, against
# the same extraction without it
signoff-fill-timing:
	$(MAKE) --no-print-directory -f flow/fill_timing.mk fill-timing fill-timing-bad \
	  FILL_TIMING_LAYOUT=$(PNR_RESULTS) FILL_TIMING_DIR=$(CURDIR)/$(SIGNOFF_CHECKS)/fill_timing

# hold of an spi write against spi_cs_n rising with its last edge, timed
# through the clear arcs on the extraction of the fill timing
signoff-spi-race:
	$(MAKE) --no-print-directory -f flow/spi_write_race.mk spi-write-race spi-write-race-bad \
	  FILL_TIMING_LAYOUT=$(PNR_RESULTS) FILL_TIMING_DIR=$(CURDIR)/$(SIGNOFF_CHECKS)/fill_timing \
	  SPI_RACE_DIR=$(CURDIR)/$(SIGNOFF_CHECKS)/spi_write_race

# antennas, counting a diode only from the metal that joins it to the gate
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR = $(SIGNOFF_CHECKS)/antenna
ANTENNA_THREADS ?= 4
strict_antenna = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=cuanza_chip \
  -rd report=$(abspath $(2)) -rd threads=$(ANTENNA_THREADS) > $(2).log 2>&1 || (tail -5 $(2).log; exit 1)

signoff-antenna:
	@mkdir -p $(ANTENNA_DIR)
	$(PYTHON) scripts/strict_antenna.py deck $(ANTENNA_DECK) $(ANTENNA_DIR)/strict.drc
	$(call strict_antenna,$(PNR_FINAL_GDS),$(ANTENNA_DIR)/chip.lyrdb)
	$(PYTHON) scripts/strict_antenna.py report $(ANTENNA_DIR)/chip.lyrdb
	$(PYTHON_EXE) tests/cases/layout/bad_antenna.py late $(ANTENNA_DIR)/late.gds
	$(call strict_antenna,$(ANTENNA_DIR)/late.gds,$(ANTENNA_DIR)/late.lyrdb)
	! $(PYTHON) scripts/strict_antenna.py report $(ANTENNA_DIR)/late.lyrdb > $(ANTENNA_DIR)/late.txt
	grep -q '^Ant.b_Metal1: 1 markers' $(ANTENNA_DIR)/late.txt

# the kit's extra DRC rules, fill rules among them, on the final GDS: over an
# hour on one core, so a run of its own outside make signoff
SIGNOFF_EXTRA_OUT ?= build/signoff-extra

signoff-extra:
	$(SIGNOFF) run signoff/cuanza_extra.toml --only drc -j $(SIGNOFF_CORES) -D layout=$(SIGNOFF_LAYOUT) \
	  --out $(SIGNOFF_EXTRA_OUT) 2>&1 | tee $(SIGNOFF_EXTRA_OUT).log
	tail -1 $(SIGNOFF_EXTRA_OUT).log | grep -q '^SIGNOFF PARTIAL'
	grep -q '^PASS  drc' $(SIGNOFF_EXTRA_OUT).log

clean:
	rm -rf build/*

# hand-off views
include views.mk

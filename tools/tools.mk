SYNTH := gatesyn
EQUIV := eqcheck
SIM := poppy sim
PYTHON ?= python3

SYN_DIR := build/syn
DESIGN ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SYNTH_SDC := constraints/cuanza_func.sdc
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

.PHONY: synth equiv equiv-placed FORCE

# content stamps: a stamp is rewritten only when the hash of its inputs changes
$(SYN_DIR)/synth.inputs: $(DESIGN) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS)

$(SYN_DIR)/cuanza_chip.v: $(SYN_DIR)/synth.inputs
	$(SYNTH) tools/synth.tcl $(SYN_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cells_by_unit.py $@ > $(SYN_DIR)/reports/cells_by_unit.txt

synth: $(SYN_DIR)/cuanza_chip.v

$(SYN_DIR)/equiv.inputs: $(SYN_DIR)/cuanza_chip.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SYN_DIR)/equiv/in/reference.v tools/equiv_job.py

# eqcheck refuses a folder reached through a link, so it runs in the real one
$(SYN_DIR)/equiv/passed: $(SYN_DIR)/equiv.inputs
	rm -f $@
	$(PYTHON) tools/equiv_job.py $(SYN_DIR)/cuanza_chip.v $(SYN_DIR)/equiv
	cd $$(realpath $(SYN_DIR)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1 || (grep Verdict run.log; exit 1)
	grep Verdict $(SYN_DIR)/equiv/run.log > $@

equiv: $(SYN_DIR)/equiv/passed

FORCE:

# the last netlist of the placement flow, scan stitched, against the same rtl reference
PLACED_NETLIST ?= build/pnr/results/ihp-sg13g2/cuanza/base/3_place.v
PLACED_EQUIV := $(SYN_DIR)/equiv_placed

$(PLACED_EQUIV)/passed: $(PLACED_NETLIST) $(SYN_DIR)/equiv/passed
	rm -rf $(PLACED_EQUIV)
	mkdir -p $(PLACED_EQUIV)/in
	cp -r $(SYN_DIR)/equiv/in/reference.v $(SYN_DIR)/equiv/in/reference.v.boxes $(SYN_DIR)/equiv/in/reference.findings $(SYN_DIR)/equiv/in/stages $(PLACED_EQUIV)/in/
	$(PYTHON) tools/equiv_job.py $(PLACED_NETLIST) $(PLACED_EQUIV)
	cd $$(realpath $(PLACED_EQUIV)) && $(EQUIV) --config job.yaml > run.log 2>&1 || (grep Verdict run.log; exit 1)
	grep Verdict $(PLACED_EQUIV)/run.log > $@

equiv-placed: $(PLACED_EQUIV)/passed

# hand-off views of the final layout
VIEWS = build/views
VIEWS_WORK = build/views_work
VIEWS_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff
SIGNOFF_IR ?= $(SIGNOFF_OUT)/ir
SIGNOFF_CHECKS ?= build/signoff-checks
SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json

VIEWS_ODB = $(PNR_RESULTS)/6_final.odb
VIEWS_DEF = $(PNR_RESULTS)/6_final.def
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift capture bist
VIEWS_SDC_PREFIX ?= cuanza_
views_sdc = $(or $(VIEWS_SDC_$(1)),$(VIEWS_SDC_PREFIX)$(1))

VIEWS_GDS = $(VIEWS)/cuanza_chip.gds
VIEWS_LEF = $(VIEWS)/cuanza_chip.lef
VIEWS_NETLIST = $(VIEWS)/netlist/cuanza_chip.v
VIEWS_PHYSICAL_NETLIST = $(VIEWS)/netlist/cuanza_chip_physical.v
VIEWS_FULL_NETLIST = $(VIEWS_WORK)/cuanza_chip_full.v
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/cuanza_chip_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/cuanza_chip_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS)/sdc/$(call views_sdc,$(mode)).sdc)
VIEWS_PINS = $(VIEWS)/pin_list.csv $(VIEWS)/pin_list.rst
VIEWS_GRID = $(VIEWS)/power_grid/results.txt $(VIEWS)/power_grid/current_density.log
VIEWS_MONITOR = $(VIEWS)/monitor_corner.txt
VIEWS_TESTS = $(VIEWS)/tests/scan_chains.tsv $(VIEWS)/tests/scan_shift.log $(VIEWS)/tests/bist_gate.log
VIEWS_FILES = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL_NETLIST) $(VIEWS_LIBERTY) $(VIEWS_SPEF) \
  $(VIEWS_SDC) $(VIEWS_PINS) $(VIEWS_GRID) $(VIEWS_MONITOR) $(VIEWS_TESTS)

views: $(VIEWS)/manifest.txt

# The manifest fails unless the GDS copy and the DEF are the files that the
# sign-off run read, and unless the committed pin list is the one built here.
VIEWS_PIN_DOC ?= doc/pin_list.rst

$(VIEWS)/manifest.txt: $(VIEWS_FILES) $(SIGNOFF_REPORT) $(VIEWS_PIN_DOC) scripts/views_manifest.py
	@cmp -s $(VIEWS_PIN_DOC) $(VIEWS)/pin_list.rst || \
	  (echo "$(VIEWS_PIN_DOC) is not the pin list of the final DEF: make views-pin-list, then commit it"; exit 1)
	$(PYTHON) scripts/views_manifest.py $(VIEWS) --files $(VIEWS_FILES) --report $(SIGNOFF_REPORT) \
	  --gds $(PNR_FINAL_GDS) $(VIEWS_GDS) --def $(VIEWS_DEF) --out $@

views-pin-list: $(VIEWS)/pin_list.rst
	cp $< doc/pin_list.rst

# layout
$(VIEWS_GDS): $(PNR_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# netlists and abstract
# Cells without a logic function stay out of the logic netlist: fill, decap
# and antenna diodes, and in the pad ring the fillers, corners and bond pads.
# Spare cells, tie cells and every pad cell with a Liberty view stay in.
VIEWS_PHYSICAL_CELLS = sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*

$(VIEWS_NETLIST) $(VIEWS_PHYSICAL_NETLIST) $(VIEWS_LEF) $(VIEWS_FULL_NETLIST) &: $(VIEWS_ODB) flow/handoff_views.tcl
	@mkdir -p $(VIEWS)/netlist $(VIEWS_WORK)
	ODB_FILE=$(VIEWS_ODB) FULL_NETLIST=$(VIEWS_FULL_NETLIST) PHYSICAL_NETLIST=$(VIEWS_PHYSICAL_NETLIST) \
	  LOGIC_NETLIST=$(VIEWS_NETLIST) PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)" LEF_FILE=$(VIEWS_LEF) \
	  $(PNR) -threads $(VIEWS_THREADS) -exit flow/handoff_views.tcl > $(VIEWS_WORK)/handoff_views.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/handoff_views.log; exit 1)

# timing models and parasitics
# The models take the functional constraints without the board's driver and
# load: the driver would count into every arc, and the load is an index of the
# model's tables. Capacitance follows the sign-off run's corners: 1.12 and
# 0.88 times the extracted value at the slow and fast corners.
VIEWS_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEWS_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_MODEL_SDC = $(VIEWS_WORK)/cuanza_func_model.sdc
views_liberty = $(VIEWS_KIT_LIB)/sg13g2_stdcell_$(1).lib $(VIEWS_IO_LIB)/sg13g2_io_$(2).lib \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT_LIB)/$(macro)_$(3).lib)
VIEWS_LIBERTY_slow_1p08V_125C = $(call views_liberty,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBERTY_typ_1p20V_25C = $(call views_liberty,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBERTY_fast_1p32V_m40C = $(call views_liberty,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
VIEWS_CAPACITANCE_slow_1p08V_125C = 1.12
VIEWS_CAPACITANCE_typ_1p20V_25C = 1
VIEWS_CAPACITANCE_fast_1p32V_m40C = 0.88

$(VIEWS_MODEL_SDC): constraints/$(call views_sdc,func).sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(VIEWS)/lib/cuanza_chip_%.lib $(VIEWS)/spef/cuanza_chip_%.spef: $(VIEWS_ODB) $(VIEWS_MODEL_SDC) flow/timing_model.tcl \
  tools/final_report.tcl
	@mkdir -p $(VIEWS)/lib $(VIEWS)/spef $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" ODB_FILE=$(VIEWS_ODB) EXTRACTION_TCL=tools/final_report.tcl \
	  RCX_RULES=$(VIEWS_RCX_RULES) CAPACITANCE_SCALE=$(VIEWS_CAPACITANCE_$*) WORK_DIR=$(VIEWS_WORK) \
	  SPEF_FILE=$(VIEWS)/spef/cuanza_chip_$*.spef MODEL_SDC=$(VIEWS_MODEL_SDC) LIBERTY_FILE=$(VIEWS)/lib/cuanza_chip_$*.lib \
	  $(PNR) -threads $(VIEWS_THREADS) -exit flow/timing_model.tcl > $(VIEWS_WORK)/timing_model_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/timing_model_$*.log; exit 1)

# constraints
# cuanza_bist.sdc sources cuanza_func.sdc from its own folder, so the two stay together.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pin list
$(VIEWS_PINS) &: $(VIEWS_DEF) scripts/pin_list.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_list.py $(VIEWS_DEF) --csv $(VIEWS)/pin_list.csv --rst $(VIEWS)/pin_list.rst \
	  --source $(patsubst $(CURDIR)/%,%,$(VIEWS_DEF))

# power grid at 1.25 times the workload's power, from the sign-off run's static analysis
VIEWS_IR_INPUTS = $(foreach net,VDD VSS,$(SIGNOFF_IR)/$(net).log $(SIGNOFF_IR)/$(net).voltage.csv $(SIGNOFF_IR)/$(net).current.csv)

$(VIEWS)/power_grid/current_density.log: $(VIEWS_IR_INPUTS) $(VIEWS_DEF) scripts/check_current_density.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_current_density.py $(SIGNOFF_IR) --def $(VIEWS_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --jobs 2 > $@.part 2>&1 || true
	mv $@.part $@

$(VIEWS)/power_grid/results.txt: $(VIEWS)/power_grid/current_density.log $(VIEWS_IR_INPUTS) scripts/power_grid_results.py
	$(PYTHON) scripts/power_grid_results.py $(SIGNOFF_IR) --density $< --out $@

# monitor corner
$(VIEWS_MONITOR): $(VIEWS_DEF) $(PNR_FINAL_GDS) scripts/monitor_corner.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/monitor_corner.py $(VIEWS_DEF) --gds $(PNR_FINAL_GDS) --lef $(PNR_LEFS) --out $@

# scan and BIST simulations of the final netlist
# The results of make signoff are taken when they come from this very netlist.
# Otherwise the same simulations run here. Each log ends with the run on a bad
# input (a cut chain, planted faults against a wrong expectation), which must fail.
VIEWS_SCAN_DIR = $(SIGNOFF_CHECKS)/scan
VIEWS_BIST_DIR = $(SIGNOFF_CHECKS)/bist
VIEWS_CHAIN_TABLE = $(PNR_WORK)/reports/ihp-sg13g2/cuanza/base/scan_chains.tsv

$(VIEWS)/tests/scan_chains.tsv: $(VIEWS_CHAIN_TABLE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tests/scan_shift.log: $(VIEWS_FULL_NETLIST) $(VIEWS_CHAIN_TABLE)
	@mkdir -p $(@D)
	if cmp -s $< $(VIEWS_SCAN_DIR)/6_final.v && [ -f $(VIEWS_SCAN_DIR)/shift.passed ]; then \
	  scan=$(VIEWS_SCAN_DIR); \
	else \
	  scan=$(VIEWS_WORK)/scan; rm -rf $$scan; mkdir -p $$scan; cp $< $$scan/6_final.v; \
	  $(MAKE) --no-print-directory -f tests/scan/Makefile PNR_WORK=$(PNR_WORK) SCAN_STAGE=6_final SCAN_DIR=$$scan \
	    scan_shift || exit 1; \
	fi; \
	grep -qx 'SCAN PASS' $$scan/shift/run.log && grep -qx 'SCAN FAIL' $$scan/broken.log || exit 1; \
	(echo "== every chain, $$scan/shift/run.log"; cat $$scan/shift/run.log; \
	 echo "== bad input, chain 1 cut, $$scan/broken.log"; cat $$scan/broken.log) > $@.part
	mv $@.part $@

$(VIEWS)/tests/bist_gate.log: $(VIEWS_FULL_NETLIST)
	@mkdir -p $(@D)
	if cmp -s $< $(VIEWS_SCAN_DIR)/6_final.v && ls $(VIEWS_BIST_DIR)/gate_*.passed > /dev/null 2>&1 \
	  && ls $(VIEWS_BIST_DIR)/gate_bad*.log > /dev/null 2>&1; then \
	  bist=$(VIEWS_BIST_DIR); \
	else \
	  bist=$(VIEWS_WORK)/bist; rm -rf $$bist; \
	  $(MAKE) --no-print-directory -f tests/bist_fault/Makefile GATE_NETLIST=$< GATE_DIR=$$bist bist_gate || exit 1; \
	fi; \
	rm -f $@.part; \
	for passed in $$bist/gate_*.passed; do \
	  log=$${passed%.passed}.log; \
	  grep '^BENCH' $$log | tail -1 | grep -qx 'BENCH PASS' || exit 1; \
	  (echo "== $$log"; cat $$log) >> $@.part; \
	done; \
	for log in $$bist/gate_bad*.log; do \
	  grep '^BENCH' $$log | tail -1 | grep -q '^BENCH FAIL' || exit 1; \
	  (echo "== bad input, $$log"; cat $$log) >> $@.part; \
	done
	mv $@.part $@

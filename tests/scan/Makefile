# scan shift simulation: make -f tests/scan/Makefile from the project root
include tools/tools.mk
include tools/pnr_flow.mk

FLOW_HOME ?= /opt/orfs/flow
PNR_WORK ?= build/pnr
SCAN_STAGE ?= 3_place
SCAN_DIR ?= build/scan
SCAN_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/cuanza/base
SCAN_CHAIN_TABLE = $(PNR_WORK)/reports/ihp-sg13g2/cuanza/base/scan_chains.tsv
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_SOURCES = scripts/scan_shift_sim.py scripts/physical_cells.py tests/scan/scan_shift_tb.sv tests/scan/cell_models.sv

.PHONY: scan_shift scan_shift_bad

scan_shift: $(SCAN_DIR)/shift.passed scan_shift_bad

$(SCAN_NETLIST): $(SCAN_RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_DIR)
	ODB_FILE=$< VERILOG_FILE=$(abspath $@) $(PNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(SCAN_DIR)/write_verilog.log 2>&1

$(SCAN_DIR)/shift.passed: $(SCAN_NETLIST) $(SCAN_CHAIN_TABLE) $(SCAN_SOURCES)
	rm -f $@
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --chains $(SCAN_CHAIN_TABLE) --work $(SCAN_DIR)/shift
	touch $@

# the bench must fail on a chain with one link cut
scan_shift_bad: $(SCAN_NETLIST) $(SCAN_CHAIN_TABLE) $(SCAN_SOURCES)
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $< --chains $(SCAN_CHAIN_TABLE) --work $(SCAN_DIR)/broken \
		--break-chain 1 > $(SCAN_DIR)/broken.log 2>&1
	grep -qx 'SCAN FAIL' $(SCAN_DIR)/broken.log

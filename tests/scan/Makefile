# scan shift simulation and scan share check: make -f tests/scan/Makefile from the project root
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

SCAN_TABLE ?= tests/scan/unscanned.csv
SHARE_SOURCES = scripts/check_scan_share.py $(SCAN_TABLE)

.PHONY: scan_shift scan_shift_bad scan_share scan_share_bad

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

# share of flops on the chains, every flop left off named with its reason
scan_share: $(SCAN_DIR)/share.passed scan_share_bad

$(SCAN_DIR)/share.passed: $(SCAN_NETLIST) $(SHARE_SOURCES)
	@mkdir -p $(SCAN_DIR)
	rm -f $@
	$(PYTHON) scripts/check_scan_share.py $< --table $(SCAN_TABLE) > $(SCAN_DIR)/share.log 2>&1; \
	  status=$$?; grep -v '^flop ' $(SCAN_DIR)/share.log; exit $$status
	touch $@

# the check must fail on a plain flop and a tied scan enable in a chain, and on
# patterns that match no flop or a flop on a chain
scan_share_bad: $(SCAN_NETLIST) $(SHARE_SOURCES) tests/cases/layout/bad_scan_share.py
	@mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) tests/cases/layout/bad_scan_share.py $< $(SCAN_TABLE) $(SCAN_DIR)/bad/share.v $(SCAN_DIR)/bad/share.csv
	! $(PYTHON) scripts/check_scan_share.py $(SCAN_DIR)/bad/share.v --table $(SCAN_DIR)/bad/share.csv \
		> $(SCAN_DIR)/bad/share.log 2>&1
	grep -q '^FAIL chain [0-9]* breaks before' $(SCAN_DIR)/bad/share.log
	grep -q '^FAIL flop .* without a listed reason: plain flop' $(SCAN_DIR)/bad/share.log
	grep -q '^FAIL flop .* without a listed reason: scan enable on 1.b0' $(SCAN_DIR)/bad/share.log
	grep -q '^FAIL pattern .* matches no flop' $(SCAN_DIR)/bad/share.log
	grep -q '^FAIL pattern .* matches [0-9]* flops on the chains' $(SCAN_DIR)/bad/share.log

# four-state reset check: make -f tests/xcheck/Makefile from the project root
include tools/tools.mk

XCHECK_DIR ?= build/xcheck
XCHECK_NETLISTS ?= $(SYN_DIR)/cuanza_chip.v
XCHECK_SOURCES = scripts/reset_xcheck.py scripts/physical_cells.py tools/four_state_sim.sh tests/xcheck/reset_xcheck_tb.sv \
	$(RTL_FILES)
XCHECK_BAD = tests/xcheck/flop_without_reset.json
XCHECK_RUN = $(PYTHON) scripts/reset_xcheck.py --design $(DESIGN)

.PHONY: xcheck xcheck_bad

xcheck: $(XCHECK_DIR)/rtl.passed $(foreach netlist,$(XCHECK_NETLISTS),$(XCHECK_DIR)/$(notdir $(netlist)).passed) xcheck_bad

$(XCHECK_DIR)/rtl.passed: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	rm -f $@
	$(XCHECK_RUN) --work $(XCHECK_DIR)/rtl
	touch $@

define xcheck_netlist
$(XCHECK_DIR)/$(notdir $(1)).passed: $(1) $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	rm -f $$@
	$(XCHECK_RUN) --netlist $(1) --work $(XCHECK_DIR)/$(notdir $(1))
	touch $$@
endef
$(foreach netlist,$(XCHECK_NETLISTS),$(eval $(call xcheck_netlist,$(netlist))))

# the check must fail on a flop without reset, in the RTL and in a netlist
xcheck_bad: $(XCHECK_SOURCES) $(XCHECK_BAD) $(firstword $(XCHECK_NETLISTS))
	@mkdir -p $(XCHECK_DIR)
	! $(XCHECK_RUN) --work $(XCHECK_DIR)/rtl_bad --mutation $(XCHECK_BAD) > $(XCHECK_DIR)/rtl_bad.log 2>&1
	grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/rtl_bad.log
	! $(XCHECK_RUN) --netlist $(firstword $(XCHECK_NETLISTS)) --work $(XCHECK_DIR)/netlist_bad --mutation $(XCHECK_BAD) \
		> $(XCHECK_DIR)/netlist_bad.log 2>&1
	grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/netlist_bad.log

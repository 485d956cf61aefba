# run from the project root: make -f tests/bist_fault/Makefile bist_fault
include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERILATOR ?= verilator
FAULT_DIR := build/bench/bist_fault
FAULT_MODELS := tests/bist_fault/sram_fault_model.sv tests/bist_fault/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv \
	tests/bist_fault/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv
FAULT_SOURCES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(FAULT_MODELS) $(RTL_FILES) tb/spi_master.sv tb/ddr_source.sv \
	tests/bist_fault/bist_fault_tb.sv

comma := ,
EVERY_MACRO := bank0,bank1,bank2,bank3,bank4,bank5,bank6,bank7,buffer0,buffer1

# case: plusargs, with the BIST_FAIL values that the two BIST runs must read
FAULT_CASES := none bank2 bank3 bank6 buffer0 buffer1 all
none_ARGS := +expect=000
bank2_ARGS := +fault=bank2 +fault_address=1024 +fault_bit=31 +expect=004
bank3_ARGS := +fault=bank3 +fault_runs=1 +expect=008 +expect_second=000
bank6_ARGS := +fault=bank6 +fault_address=2047 +fault_bit=63 +expect=040
buffer0_ARGS := +fault=buffer0 +fault_address=0 +fault_bit=15 +expect=100
buffer1_ARGS := +fault=buffer1 +fault_address=1023 +fault_bit=0 +expect=200
all_ARGS := +fault=$(EVERY_MACRO) +fault_runs=1 +expect=3FF +expect_second=000

.PHONY: bist_fault bist_fault_verilator bist_gate bist_gate_bad guard_check

bist_fault: $(foreach case,$(FAULT_CASES),$(FAULT_DIR)/sim_$(case).passed) guard_check

bist_fault_verilator: $(foreach case,$(FAULT_CASES),$(FAULT_DIR)/verilator_$(case).passed)

# a run passes on exit 0 with BENCH PASS as its last verdict line
$(FAULT_DIR)/sim_%.passed: $(FAULT_SOURCES)
	@mkdir -p $(FAULT_DIR)
	rm -f $@
	$(SIM) -DFUNCTIONAL --timescale 1ns/1ps $(FAULT_SOURCES) --top bist_fault_tb $($*_ARGS) > $(FAULT_DIR)/sim_$*.log 2>&1 || (tail -20 $(FAULT_DIR)/sim_$*.log; exit 1)
	grep '^BENCH' $(FAULT_DIR)/sim_$*.log | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $(FAULT_DIR)/sim_$*.log; exit 1)
	touch $@

$(FAULT_DIR)/obj/Vbist_fault_tb: $(FAULT_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
		$(FAULT_SOURCES) --top bist_fault_tb -Mdir $(FAULT_DIR)/obj -j 4 > $(FAULT_DIR)/build.log 2>&1 || (tail -20 $(FAULT_DIR)/build.log; exit 1)

$(FAULT_DIR)/verilator_%.passed: $(FAULT_DIR)/obj/Vbist_fault_tb
	rm -f $@
	$< $($*_ARGS) > $(FAULT_DIR)/verilator_$*.log 2>&1 || (tail -20 $(FAULT_DIR)/verilator_$*.log; exit 1)
	grep '^BENCH' $(FAULT_DIR)/verilator_$*.log | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $(FAULT_DIR)/verilator_$*.log; exit 1)
	touch $@

# the guard check must flag an access next to an A_BIST_EN change
guard_check:
	@mkdir -p $(FAULT_DIR)
	! $(SIM) --timescale 1ns/1ps $(FAULT_MODELS) tests/bist_fault/guard_check_tb.sv --top guard_check_tb > $(FAULT_DIR)/guard_check.log 2>&1
	grep -q 'A_BIST_EN change' $(FAULT_DIR)/guard_check.log

# gate level
# The same testbench runs on a final netlist with the kit's cell models and no
# timing. Drawn cells without a model (bond pads) get empty ones.
GATE_NETLIST ?= build/pnr/results/ihp-sg13g2/cuanza/base/6_final.v
GATE_DIR ?= $(FAULT_DIR)/gate
GATE_CASES ?= none all
GATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(FAULT_MODELS)
GATE_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib
GATE_BENCH := tb/spi_master.sv tb/ddr_source.sv tests/bist_fault/bist_fault_tb.sv

bist_gate: $(foreach case,$(GATE_CASES),$(GATE_DIR)/gate_$(case).passed) bist_gate_bad

$(GATE_DIR)/physical_cells.v: $(GATE_NETLIST) scripts/write_physical_stubs.py scripts/physical_cells.py
	@mkdir -p $(GATE_DIR)
	$(PYTHON) scripts/write_physical_stubs.py --netlist $< --models $(GATE_MODELS) --liberty $(GATE_LIBERTY) --out $@

$(GATE_DIR)/gate_%.passed: $(GATE_DIR)/physical_cells.v $(GATE_NETLIST) $(GATE_MODELS) $(GATE_BENCH)
	rm -f $@
	tools/four_state_sim.sh bist_fault_tb 1 $(GATE_MODELS) $< $(GATE_NETLIST) $(GATE_BENCH) $($*_ARGS) \
		> $(GATE_DIR)/gate_$*.log 2>&1 || (tail -20 $(GATE_DIR)/gate_$*.log; exit 1)
	grep '^BENCH' $(GATE_DIR)/gate_$*.log | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $(GATE_DIR)/gate_$*.log; exit 1)
	touch $@

# A fault in every macro must fail the run that expects every macro to pass,
# and a run that expects all ten flags must fail when one macro has no fault.
bist_gate_bad: $(GATE_DIR)/physical_cells.v $(GATE_NETLIST) $(GATE_MODELS) $(GATE_BENCH)
	tools/four_state_sim.sh bist_fault_tb 1 $(GATE_MODELS) $< $(GATE_NETLIST) $(GATE_BENCH) +fault=$(EVERY_MACRO) +expect=000 \
		> $(GATE_DIR)/gate_bad.log 2>&1 || true
	grep '^BENCH' $(GATE_DIR)/gate_bad.log | tail -1 | grep -q '^BENCH FAIL'
	grep -q 'BIST_FAIL reads 3ff, expected 000' $(GATE_DIR)/gate_bad.log
	tools/four_state_sim.sh bist_fault_tb 1 $(GATE_MODELS) $< $(GATE_NETLIST) $(GATE_BENCH) \
		+fault=$(subst $(comma)buffer1,,$(EVERY_MACRO)) +fault_runs=1 +expect=3FF +expect_second=000 \
		> $(GATE_DIR)/gate_bad_missing.log 2>&1 || true
	grep '^BENCH' $(GATE_DIR)/gate_bad_missing.log | tail -1 | grep -q '^BENCH FAIL'
	grep -q 'BIST_FAIL reads 1ff, expected 3ff' $(GATE_DIR)/gate_bad_missing.log

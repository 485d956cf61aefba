# run from the project root: make -f tests/latency/Makefile latency
include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_DIR ?= build/latency
LATENCY_THREADS ?= 2
LATENCY_RTL ?= rtl
LATENCY_TB ?= tb
LATENCY_DESIGN ?= design.json
LATENCY_SIM := tools/rtl_sim.sh $(LATENCY_THREADS) cuanza_tb -I $(LATENCY_TB)
LATENCY_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
LATENCY_BENCH := $(addprefix $(LATENCY_TB)/,cuanza_tb_pkg.sv spi_master.sv ddr_source.sv output_sink.sv port_monitor.sv \
	cuanza_tb.sv) tests/latency/latency_monitor.sv
LATENCY_SOURCES := $(RTL_FILES) $(LATENCY_BENCH) $(LATENCY_TB)/cuanza_tests.svh tools/rtl_sim.sh tests/latency/Makefile
LATENCY_PERIOD ?= 11.764
LATENCY_ARGS := +test=latency +latency_strict +latency_min_samples=1024 +period_ns=$(LATENCY_PERIOD)

# in_clk offsets in twelfths of the clk period
LATENCY_PHASES ?= 0.000 0.980 1.961 2.941 3.921 4.902 5.882 6.862 7.843 8.823 9.803 10.784

.PHONY: latency latency_sweep latency_bench latency_slow

latency: latency_sweep latency_bench latency_slow

# a run passes on exit 0, BENCH PASS as its last verdict and LATENCY PASS
define latency_passed
grep '^BENCH' $(1) | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $(1); exit 1)
grep -qx 'LATENCY PASS' $(1) || (tail -20 $(1); exit 1)
endef

# phase sweep of the conflict-free run at the full input rate
$(LATENCY_DIR)/sweep/phase_%.log: $(LATENCY_SOURCES)
	@mkdir -p $(@D)
	$(LATENCY_SIM) $(LATENCY_MODELS) $(RTL_FILES) $(LATENCY_BENCH) $(LATENCY_ARGS) +in_phase_ns=$* \
		> $@.run 2>&1 || (tail -20 $@.run; exit 1)
	$(call latency_passed,$@.run)
	mv $@.run $@

$(LATENCY_DIR)/sweep/latency_table.txt: $(foreach phase,$(LATENCY_PHASES),$(LATENCY_DIR)/sweep/phase_$(phase).log)
	$(PYTHON) tests/latency/latency_table.py $^ > $@
	cat $@

latency_sweep: $(LATENCY_DIR)/sweep/latency_table.txt

# the sign-off bench's runs with the monitor bound in, which skips samples that met a stall
latency_bench: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_DIR)/bench
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LATENCY_DESIGN)"))["bench"]["plusargs"]))' \
		> $(LATENCY_DIR)/bench/plusargs.txt
	@failed=0; number=0; \
	while read -r arguments; do \
	  number=$$((number + 1)); log=$(LATENCY_DIR)/bench/run_$$number.log; \
	  $(LATENCY_SIM) $(LATENCY_MODELS) $(RTL_FILES) $(LATENCY_BENCH) $$arguments +period_ns=$(LATENCY_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "$$arguments: exit $$status, $$verdict, $$(grep -E '^LATENCY worst' $$log)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || ! grep -qx 'LATENCY PASS' $$log; then \
	    grep -E 'LATENCY (ERROR|FAIL)' $$log | head -5; failed=$$((failed + 1)); \
	  fi; \
	done < $(LATENCY_DIR)/bench/plusargs.txt; \
	[ $$failed -eq 0 ]

# a copy with the write pointer three cycles late must fail the latency run,
# while the bench's port checks still pass
SLOW_DIR := $(LATENCY_DIR)/slow

latency_slow: $(LATENCY_SOURCES) tests/latency/slow_pipeline.patch
	rm -rf $(SLOW_DIR)
	mkdir -p $(SLOW_DIR)
	cp -r $(LATENCY_RTL) $(SLOW_DIR)/
	patch -s -p1 -d $(SLOW_DIR) < tests/latency/slow_pipeline.patch
	! $(LATENCY_SIM) $(LATENCY_MODELS) $(patsubst $(LATENCY_RTL)/%,$(SLOW_DIR)/rtl/%,$(RTL_FILES)) $(LATENCY_BENCH) $(LATENCY_ARGS) \
		+in_phase_ns=$(firstword $(LATENCY_PHASES)) > $(SLOW_DIR)/run.log 2>&1
	grep -m 3 'LATENCY ERROR' $(SLOW_DIR)/run.log
	grep -q 'core cycles .* to its residual class, over 16' $(SLOW_DIR)/run.log
	grep -q '^LATENCY FAIL' $(SLOW_DIR)/run.log
	grep '^BENCH' $(SLOW_DIR)/run.log | tail -1 | grep -qx 'BENCH PASS'

FILL_TIMING_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FILL_TIMING_REPO_DIR := $(abspath $(FILL_TIMING_FLOW_DIR)/..)
ifndef PNR
include $(FILL_TIMING_REPO_DIR)/tools/pnr_flow.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
PYTHON ?= python3
FILL_TIMING_LAYOUT ?= $(FILL_TIMING_REPO_DIR)/build/pnr/results/ihp-sg13g2/cuanza/base
FILL_TIMING_ODB ?= $(FILL_TIMING_LAYOUT)/6_final.odb
FILL_TIMING_GDS ?= $(FILL_TIMING_LAYOUT)/6_final.gds
FILL_TIMING_DEF ?= $(FILL_TIMING_LAYOUT)/6_final.def
FILL_TIMING_DIR ?= $(FILL_TIMING_REPO_DIR)/build/fill_timing
FILL_TIMING_MODES ?= func shift capture bist
FILL_TIMING_SDC_PREFIX ?= $(FILL_TIMING_REPO_DIR)/constraints/cuanza_
FILL_TIMING_CORNERS ?= slow fast
FILL_TIMING_UNITS ?= 1000

# extraction as at sign-off
# One model of the kit's rules, spread to the corners by a capacitance factor.
export FILL_TIMING_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export FILL_TIMING_VIA_OHMS ?= Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export FILL_TIMING_CAP_SCALES ?= slow 1.12 fast 0.88
export FILL_TIMING_ODB

# libraries per corner, pads included
FILL_TIMING_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FILL_TIMING_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
FILL_TIMING_LIBS_slow = $(FILL_TIMING_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FILL_TIMING_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FILL_TIMING_KIT_LIB)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FILL_TIMING_KIT_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
FILL_TIMING_LIBS_fast = $(FILL_TIMING_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FILL_TIMING_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(FILL_TIMING_KIT_LIB)/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(FILL_TIMING_KIT_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib

# constraints by mode
# FILL_TIMING_SDC_<mode> names a mode's own file, else the prefix names it.
# Every file of the prefix is an input, because one mode's file may source another.
fill_timing_sdc = $(or $(FILL_TIMING_SDC_$(1)),$(FILL_TIMING_SDC_PREFIX)$(1).sdc)

FILL_TIMING_SCRIPT = $(FILL_TIMING_FLOW_DIR)/fill_timing.tcl
FILL_TIMING_INPUTS = $(FILL_TIMING_ODB) $(FILL_TIMING_SCRIPT) $(wildcard $(FILL_TIMING_SDC_PREFIX)*.sdc) \
  $(foreach mode,$(FILL_TIMING_MODES),$(FILL_TIMING_SDC_$(mode)))
FILL_TIMING_RUN = $(PNR) -no_init -threads 1 -exit $(FILL_TIMING_SCRIPT)
FILL_TIMING_REPORT = $(PYTHON) $(FILL_TIMING_REPO_DIR)/scripts/fill_timing_report.py \
  --scales "$(FILL_TIMING_CAP_SCALES)" --corners "$(FILL_TIMING_CORNERS)"
FILL_TIMING_BAD = $(FILL_TIMING_DIR)/bad
FILL_TIMING_BAD_CASE = $(PYTHON_EXE) $(FILL_TIMING_REPO_DIR)/tests/cases/layout/bad_fill_timing.py

define newline


endef

# folder, state (nofill or fill), box list
define fill_timing_extract
	FILL_TIMING_STEP=extract FILL_BOXES=$(3) FILL_TIMING_SPEF=$(1)/$(2) FILL_TIMING_CAPS=$(1)/caps_$(2).txt \
	  $(FILL_TIMING_RUN) > $(1)/extract_$(2).log 2>&1 || (tail -20 $(1)/extract_$(2).log; exit 1)
endef

# folder, mode, corner, state
define fill_timing_time
	FILL_TIMING_STEP=time FILL_TIMING_LIBS="$(FILL_TIMING_LIBS_$(3))" \
	  FILL_TIMING_SDC=$(call fill_timing_sdc,$(2)) FILL_TIMING_SPEF=$(1)/$(4)_$(3).spef \
	  FILL_TIMING_REPORT=$(1)/$(2)_$(3)_$(4).rpt $(FILL_TIMING_RUN) > $(1)/$(2)_$(3)_$(4).log 2>&1 \
	  || (tail -20 $(1)/$(2)_$(3)_$(4).log; exit 1)
endef

# folder, state
fill_timing_sessions = $(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,$(FILL_TIMING_CORNERS),$(call fill_timing_time,$(1),$(mode),$(corner),$(2))$(newline)))

.PHONY: fill-timing fill-timing-bad

# fill boxes of the final GDS, whatever its fill script drew
$(FILL_TIMING_DIR)/fill_boxes.txt.gz: $(FILL_TIMING_GDS) $(FILL_TIMING_REPO_DIR)/scripts/fill_boxes.py
	mkdir -p $(FILL_TIMING_DIR)
	klayout -zz -r $(FILL_TIMING_REPO_DIR)/scripts/fill_boxes.py -rd input=$(FILL_TIMING_GDS) -rd output=$@ \
	  -rd units=$(FILL_TIMING_UNITS) > $(FILL_TIMING_DIR)/fill_boxes.log 2>&1 || (cat $(FILL_TIMING_DIR)/fill_boxes.log; exit 1)
	cat $(FILL_TIMING_DIR)/fill_boxes.log

$(FILL_TIMING_DIR)/nofill.done: $(FILL_TIMING_INPUTS)
	mkdir -p $(FILL_TIMING_DIR)
	$(call fill_timing_extract,$(FILL_TIMING_DIR),nofill,)
	$(call fill_timing_sessions,$(FILL_TIMING_DIR),nofill)
	touch $@

$(FILL_TIMING_DIR)/fill.done: $(FILL_TIMING_INPUTS) $(FILL_TIMING_DIR)/fill_boxes.txt.gz
	$(call fill_timing_extract,$(FILL_TIMING_DIR),fill,$(FILL_TIMING_DIR)/fill_boxes.txt.gz)
	$(call fill_timing_sessions,$(FILL_TIMING_DIR),fill)
	touch $@

fill-timing: $(FILL_TIMING_DIR)/nofill.done $(FILL_TIMING_DIR)/fill.done
	$(FILL_TIMING_REPORT) --modes "$(FILL_TIMING_MODES)" --table $(FILL_TIMING_DIR)/fill_timing.txt $(FILL_TIMING_DIR)

# The check must fail on a layout without metal fill, on a box list without
# boxes, and on fill drawn at the minimum spacing around the worst setup path
# of the slow corner and its launch clock.
fill-timing-bad: $(FILL_TIMING_DIR)/nofill.done $(FILL_TIMING_DIR)/fill_boxes.txt.gz
	rm -rf $(FILL_TIMING_BAD)
	mkdir -p $(FILL_TIMING_BAD)
	$(FILL_TIMING_BAD_CASE) empty $(FILL_TIMING_BAD)
	! klayout -zz -r $(FILL_TIMING_REPO_DIR)/scripts/fill_boxes.py -rd input=$(FILL_TIMING_BAD)/empty_fill.gds \
	  -rd output=$(FILL_TIMING_BAD)/empty_boxes.txt.gz
	! $(call fill_timing_extract,$(FILL_TIMING_BAD),fill,$(FILL_TIMING_BAD)/empty_fill.txt.gz)
	grep "holds no fill box" $(FILL_TIMING_BAD)/extract_fill.log
	$(FILL_TIMING_BAD_CASE) crowd $(FILL_TIMING_DIR)/func_slow_nofill.rpt.setup $(FILL_TIMING_DEF) $(FILL_TIMING_GDS) \
	  $(FILL_TIMING_DIR)/fill_boxes.txt.gz $(FILL_TIMING_BAD)/crowd_boxes.txt.gz
	cp $(FILL_TIMING_DIR)/caps_nofill.txt $(FILL_TIMING_DIR)/func_*_nofill.rpt $(FILL_TIMING_BAD)/
	$(call fill_timing_extract,$(FILL_TIMING_BAD),fill,$(FILL_TIMING_BAD)/crowd_boxes.txt.gz)
	$(call fill_timing_time,$(FILL_TIMING_BAD),func,slow,fill)
	$(call fill_timing_time,$(FILL_TIMING_BAD),func,fast,fill)
	! $(FILL_TIMING_REPORT) --modes func $(FILL_TIMING_BAD) > $(FILL_TIMING_BAD)/report.txt
	cat $(FILL_TIMING_BAD)/report.txt
	grep "func slow: setup slack after fill is negative" $(FILL_TIMING_BAD)/report.txt

# revision 1's metal change on release 1.1's routed layout
# At commit 95a413d these targets, then part of eco/eco.mk, built release 2.0
# on the layout that make built from the base sources. The 85 MHz part is now
# laid out in full from revision 2's sources, so make does not include them.
.PHONY: eco-synth

# the patched sources synthesized, as the reference of the change
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco-synth: eco-src
	$(MAKE) --no-print-directory SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYN_DIR)/cuanza_chip.v

# the change on the routed base
# The functions that the new logic takes from the base are found in its final
# netlist, and the stage starts again when the base or the script changes.
ECO_BASE := build/pnr/results/ihp-sg13g2/cuanza/base
ECO_BASE_REPORTS := build/pnr/reports/ihp-sg13g2/cuanza/base
ECO_PNR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR)/results/ihp-sg13g2/cuanza/base
ECO_REPORTS := $(ECO_PNR)/reports/ihp-sg13g2/cuanza/base
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_FLOW_DIR)/config.mk \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS) WORK_HOME=$(abspath $(ECO_PNR)) ROUTE_STAGES=1 \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYN_DIR))/cuanza_chip.v SDC_FILE=$(PNR_SDC)

.PHONY: eco-layout eco-gds

$(ECO_DIR)/layout.inputs: $(ECO_BASE)/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.v eco/revision1.tcl \
	  eco/revision1_nets.json scripts/eco_nets.py flow/config.mk

$(ECO_RESULTS)/6_final.odb: $(ECO_DIR)/layout.inputs
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(PYTHON) scripts/eco_nets.py $(ECO_BASE)/6_final.v eco/revision1_nets.json --lib $(ECO_LIBERTY) \
	  --tcl $(ECO_RESULTS)/eco_nets.tcl > $(ECO_REPORTS)/eco_functions.txt
	ECO_INPUT=$(abspath $(ECO_BASE))/6_final.odb ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.tcl \
	  ECO_OUTPUT_DIR=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  $(ECO_PNR_MAKE) run RUN_SCRIPT=$(abspath eco/revision1.tcl) RUN_LOG_NAME_STEM=eco_revision1
	cp $(ECO_BASE_REPORTS)/scan_chains.tsv $(ECO_REPORTS)/

eco-layout: $(ECO_RESULTS)/6_final.odb

# GDS
# The cells are merged into the new layout as for the base, and the seal ring
# and the density fill are drawn again, the fill around the new wires.
ECO_OBJECTS := $(abspath $(ECO_PNR))/objects/ihp-sg13g2/cuanza/base

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	rm -f $@ $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_2_sealed.gds
	$(ECO_PNR_MAKE) $(ECO_OBJECTS)/klayout.lyt
	$(ECO_PNR_MAKE) do-gds-merged
	die=$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(ECO_RESULTS)/6_final.def); \
	  keepout=$$(awk '/- PLACEMENT RECT/ { print $$5 / 1000, $$6 / 1000, $$9 / 1000, $$10 / 1000; exit }' $(ECO_RESULTS)/6_final.def); \
	  set -- $$die; \
	  $(PNR_KLAYOUT) -r $(PNR_KLAYOUT_DIR)/tech/scripts/sealring.py -rd width=$$(($$3 - $$1)) -rd height=$$(($$4 - $$2)) \
	    -rd offset_x=$$1 -rd offset_y=$$2 -rd output=$(ECO_RESULTS)/sealring.gds && \
	  $(PNR_KLAYOUT) -r flow/seal_ring.py -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd die_area="$$die" \
	    -rd seal=$(ECO_RESULTS)/sealring.gds -rd output=$(ECO_RESULTS)/6_2_sealed.gds && \
	  $(PNR_KLAYOUT) -r flow/fill_tiles.py -rd input=$(ECO_RESULTS)/6_2_sealed.gds -rd output=$@ \
	    -rd keepout="$$keepout" -rd report=$(ECO_REPORTS)/6_fill.rpt

eco-gds: $(ECO_RESULTS)/6_final.gds

# sign-off of revision 1
# The base's checks run on the changed layout, from a sub-make whose layout,
# configuration and output folders are those of the change. The spare check
# lists the spares used and measures the reach of the clusters left whole.
ECO_SIGNOFF_OUT ?= build/signoff-eco
ECO_SIGNOFF_CHECKS ?= build/signoff-eco-checks
ECO_OVERRIDES = PNR_WORK=$(abspath $(ECO_PNR)) CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  SIGNOFF_CHECKS=$(ECO_SIGNOFF_CHECKS) SCAN_TABLE=eco/unscanned.csv
ECO_BUILD = synth signoff-layout eco-synth eco-gds
ECO_CHECKS = signoff-run signoff-xcheck signoff-scan signoff-bist eco-spares signoff-decap signoff-density \
  signoff-topmetal2 signoff-floorplan signoff-fill-timing signoff-antenna eco-base-layers

.PHONY: signoff-eco eco-spares eco-views eco-image eco-paths eco-base-layers eco-extra

signoff-eco:
	@summary=$(ECO_SIGNOFF_CHECKS)/summary.txt; \
	rm -rf $(ECO_SIGNOFF_CHECKS); mkdir -p $(ECO_SIGNOFF_CHECKS); \
	built=yes; failed=0; \
	for step in $(ECO_BUILD) $(ECO_CHECKS); do \
	  if [ $$built = no ]; then echo "not run $$step" >> $$summary; continue; fi; \
	  echo "=== make $$step (revision 1)"; \
	  case " $(ECO_BUILD) " in *" $$step "*) overrides="";; *) overrides="$(ECO_OVERRIDES)";; esac; \
	  if $(MAKE) --no-print-directory $$step $$overrides; then echo "passed  $$step" >> $$summary; \
	  else \
	    echo "=== make $$step failed (revision 1)"; echo "failed  $$step" >> $$summary; failed=$$((failed + 1)); \
	    case " $(ECO_BUILD) " in *" $$step "*) built=no;; esac; \
	  fi; \
	done; \
	cat $$summary; \
	echo "signoff-eco: $$failed step(s) failed"; \
	[ $$failed -eq 0 ]

eco-spares:
	@mkdir -p $(SIGNOFF_BAD)
	$(PYTHON) scripts/check_spare_cells.py $(FINAL_DEF) --lef $(PNR_LEFS) --used
	$(PYTHON) tests/cases/layout/bad_spare_cells.py $(FINAL_DEF) $(SIGNOFF_BAD)/spare_cells.def
	! $(PYTHON) scripts/check_spare_cells.py $(SIGNOFF_BAD)/spare_cells.def --lef $(PNR_LEFS) --used \
	  > $(SIGNOFF_BAD)/spare_cells.log
	grep -q 'spare flop .* is in a scan chain' $(SIGNOFF_BAD)/spare_cells.log

# hand-off views of revision 1
# The change keeps every pin, so its pin list is the committed one but for the
# DEF that it names.
ECO_PIN_DOC := $(ECO_DIR)/pin_list.rst

eco-views:
	@mkdir -p $(ECO_DIR)
	$(PYTHON) -c 'import sys; text = open("doc/pin_list.rst").read(); \
	  sys.stdout.write(text.replace("(``build/pnr/results/ihp-sg13g2/cuanza/base/6_final.def``) when ``make views``\nruns.", \
	  "(``build/eco/pnr/results/ihp-sg13g2/cuanza/base/6_final.def``) when ``make\nviews`` runs."))' > $(ECO_PIN_DOC)
	$(MAKE) --no-print-directory views $(ECO_OVERRIDES) VIEWS=build/views-eco VIEWS_WORK=build/views-eco-work \
	  VIEWS_PIN_DOC=$(ECO_PIN_DOC)

# pictures of the change: its area with close-ups of the spare clusters, and the whole die
ECO_IMAGES := $(ECO_PNR)/images

eco-image: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_IMAGES)
	$(PYTHON_EXE) eco/eco_image.py $(ECO_RESULTS)/6_final.def --lef $(PNR_LEFS) --report $(ECO_REPORTS)/eco_nets.txt \
	  --output $(ECO_IMAGES)/eco_revision1_full.png --die $(ECO_IMAGES)/eco_revision1_die.png
	convert $(ECO_IMAGES)/eco_revision1_full.png -resize 1200x -colors 64 $(ECO_IMAGES)/eco_revision1.png

# slack at the registers that the change feeds, on the wires that the fill
# timing check extracted without fill
ECO_PATHS_CHECKS ?= $(ECO_SIGNOFF_CHECKS)
ECO_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_PATHS_LIBS_slow = $(ECO_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(ECO_KIT_LIB)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO_KIT_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
ECO_PATHS_LIBS_fast = $(ECO_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(ECO_KIT_LIB)/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(ECO_KIT_LIB)/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib

define eco_paths
	PATHS_LIBS="$(ECO_PATHS_LIBS_$(1))" PATHS_ODB=$(ECO_RESULTS)/6_final.odb PATHS_CORNER=$(1) \
	  PATHS_SDC=constraints/cuanza_func.sdc PATHS_SPEF=$(ECO_PATHS_CHECKS)/fill_timing/nofill_$(1).spef \
	  PATHS_REPORT=$(ECO_REPORTS)/eco_paths_$(1).txt \
	  $(PNR) -no_init -threads 1 -exit eco/eco_paths.tcl > $(ECO_REPORTS)/eco_paths_$(1).log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/eco_paths_$(1).log; exit 1)
	cat $(ECO_REPORTS)/eco_paths_$(1).txt
endef

eco-paths:
	$(call eco_paths,slow)
	$(call eco_paths,fast)

# layers below Metal1, fill included, against the base's GDS
eco-base-layers:
	@mkdir -p $(SIGNOFF_BAD)
	$(PYTHON_EXE) scripts/compare_base_layers.py $(ECO_BASE)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  > $(SIGNOFF_CHECKS)/base_layers.log 2>&1 || (cat $(SIGNOFF_CHECKS)/base_layers.log; exit 1)
	tail -1 $(SIGNOFF_CHECKS)/base_layers.log
	$(PYTHON_EXE) tests/cases/layout/bad_base_layers.py $(ECO_RESULTS)/6_final.gds $(SIGNOFF_BAD)/base_layers.gds
	! $(PYTHON_EXE) scripts/compare_base_layers.py --stop $(ECO_BASE)/6_final.gds $(SIGNOFF_BAD)/base_layers.gds \
	  > $(SIGNOFF_BAD)/base_layers.log 2>&1
	grep -q '^FAIL   1/0 ' $(SIGNOFF_BAD)/base_layers.log
	rm -f $(SIGNOFF_BAD)/base_layers.gds

# the kit's extra DRC rules on revision 1's GDS, in a run of its own as for the
# base (make signoff-extra); its marker list is compared with the base's run
ECO_EXTRA_OUT ?= build/signoff-eco-extra

eco-extra: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/cuanza_eco_extra.toml --only drc -j $(SIGNOFF_CORES) -D layout=$(ECO_RESULTS) \
	  --out $(ECO_EXTRA_OUT) 2>&1 | tee $(ECO_EXTRA_OUT).log
	tail -1 $(ECO_EXTRA_OUT).log | grep -q '^SIGNOFF PARTIAL'
	grep -q '^PASS  drc' $(ECO_EXTRA_OUT).log

# the extra-rules markers of revision 1 against the base's, report by report,
# and the same comparison on a copy with one marker more
.PHONY: eco-extra-compare

eco-extra-compare:
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/compare_drc_markers.py $(SIGNOFF_EXTRA_OUT)/drc $(ECO_EXTRA_OUT)/drc > $(ECO_DIR)/extra_markers.txt \
	  || (cat $(ECO_DIR)/extra_markers.txt; exit 1)
	cat $(ECO_DIR)/extra_markers.txt
	rm -rf $(ECO_DIR)/bad_markers
	$(PYTHON) tests/cases/layout/bad_drc_markers.py $(ECO_EXTRA_OUT)/drc $(ECO_DIR)/bad_markers
	! $(PYTHON) scripts/compare_drc_markers.py $(SIGNOFF_EXTRA_OUT)/drc $(ECO_DIR)/bad_markers > $(ECO_DIR)/bad_markers.txt
	grep -q "only compared: M1.b" $(ECO_DIR)/bad_markers.txt

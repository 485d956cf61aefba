PNR_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PNR_REPO_DIR := $(abspath $(PNR_FLOW_DIR)/..)
include $(PNR_REPO_DIR)/tools/pnr_flow.mk

FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8
PNR_WORK ?= $(PNR_REPO_DIR)/build/pnr
PNR_NETLIST ?= $(PNR_REPO_DIR)/build/syn/cuanza_chip.v
PNR_SDC ?= $(PNR_REPO_DIR)/constraints/cuanza_func.sdc
PNR_CONFIG ?= $(PNR_FLOW_DIR)/config.mk
PNR_SDC_PREFIX ?= $(PNR_REPO_DIR)/constraints/cuanza_
PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/cuanza/base
PNR_IMAGES = $(PNR_WORK)/images

# settings files for the stamps, the configuration and every file it includes
PNR_CONFIG_FILES ?= $(PNR_CONFIG)

# The netlist and constraints are copied in here, and the flow is told to take
# the copies as they are. Otherwise it would redo every stage on each call.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS) WORK_HOME=$(PNR_WORK) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

PNR_KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PNR_LEFS = $(PNR_KIT_LEF)/sg13g2_tech.lef $(PNR_KIT_LEF)/sg13g2_stdcell.lef $(PNR_KIT_LEF)/sg13g2_io.lef \
  $(PNR_KIT_LEF)/bondpad_70x70.lef $(PNR_KIT_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
  $(PNR_KIT_LEF)/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef
check_floorplan = python3 $(PNR_REPO_DIR)/scripts/check_floorplan.py $(1) --settings $(PNR_CONFIG) --lef $(PNR_LEFS)
check_topmetal2 = python3 $(PNR_REPO_DIR)/scripts/check_topmetal2_spacing.py $(1) --lef $(PNR_LEFS)
check_spares = python3 $(PNR_REPO_DIR)/scripts/check_spare_cells.py $(1) --lef $(PNR_LEFS)

define pnr_views
	ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_RESULTS)/$(1).def VERILOG_FILE=$(PNR_RESULTS)/$(1).v \
	  $(PNR) -exit $(PNR_FLOW_DIR)/write_views.tcl
endef

define pnr_image
	mkdir -p $(PNR_IMAGES)
	IMAGE_LEFS="$(PNR_LEFS)" IMAGE_DEF=$(PNR_RESULTS)/$(1).def IMAGE_FILE=$(PNR_IMAGES)/$(1)_full.png IMAGE_WIDTH=2000 \
	  QT_QPA_PLATFORM=offscreen $(PNR_VIEWER) -no_init -exit $(PNR_FLOW_DIR)/layout_image.tcl
	convert $(PNR_IMAGES)/$(1)_full.png -resize 800x800 -colors 64 $(PNR_IMAGES)/$(1).png
endef

$(PNR_WORK)/inputs.stamp: FORCE
	@python3 $(PNR_REPO_DIR)/scripts/stamp.py $@ $(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG_FILES)

$(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc &: $(PNR_WORK)/inputs.stamp
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	rm -f $(PNR_RESULTS)/1_synth.odb

# The flow does not track the hooks that run at the end of a stage, so a
# changed hook removes the result of its own stage.
define pnr_hook
$(PNR_WORK)/$(1).stamp: FORCE
	@python3 $(PNR_REPO_DIR)/scripts/stamp.py $$@ $(foreach file,$(3),$(PNR_FLOW_DIR)/$(file).tcl)

$(PNR_RESULTS)/$(2).removed: $(PNR_WORK)/$(1).stamp
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/$(2).odb
	touch $$@

PNR_INPUTS += $(PNR_RESULTS)/$(2).removed
endef
$(eval $(call pnr_hook,floorplan,2_1_floorplan,floorplan scan_replace pad_ring macro_place tapcell pdn))
$(eval $(call pnr_hook,global_place,3_3_place_gp,global_place scan_stitch place_checks))
$(eval $(call pnr_hook,detail_place,3_5_place_dp,detail_place spare_cells))

.PHONY: pnr-floorplan pnr-global-place pnr-place pnr-image pnr-check-bad-floorplan pnr-check-bad-place FORCE

pnr-floorplan: $(PNR_INPUTS)
	$(PNR_MAKE) floorplan
	$(call pnr_views,2_floorplan)
	$(call pnr_image,2_floorplan)

# The flow stitches the scan chains and checks constraints, macros and
# supplies at the end of global placement.
pnr-global-place: $(PNR_INPUTS)
	$(PNR_MAKE) $(PNR_RESULTS)/3_3_place_gp.odb
	$(call pnr_views,3_3_place_gp)

# CI stops after detailed placement, where the cells are legal and the
# floorplan check can judge the keep-out.
pnr-place: $(PNR_INPUTS)
	$(PNR_MAKE) place
	$(call pnr_views,2_floorplan)
	$(call pnr_views,3_3_place_gp)
	$(call pnr_views,3_place)
	$(call check_floorplan,$(PNR_RESULTS)/3_place.def)
	$(call check_topmetal2,$(PNR_RESULTS)/3_place.def)
	$(call check_spares,$(PNR_RESULTS)/3_place.def)

pnr-image: pnr-place
	$(call pnr_image,3_place)

# The checks must fail on these bad inputs: the floorplan and TopMetal2 checks
# on broken copies of the placed design, and the flow at global placement on a
# constraint that matches nothing, a turned macro and a macro that the grid
# misses.
PNR_BAD_CASES = $(PNR_REPO_DIR)/tests/cases/layout
PNR_BAD_WORK = $(PNR_WORK)/bad
PNR_PLACED ?= $(PNR_RESULTS)/3_place.def
PNR_BAD_MAKE = $(MAKE) --no-print-directory -f $(PNR_FLOW_DIR)/flow.mk pnr-global-place

pnr-check-bad-floorplan:
	mkdir -p $(PNR_BAD_WORK)
	python3 $(PNR_BAD_CASES)/bad_floorplan.py $(PNR_PLACED) $(PNR_BAD_WORK)/floorplan.def
	! $(call check_floorplan,$(PNR_BAD_WORK)/floorplan.def)
	python3 $(PNR_BAD_CASES)/bad_topmetal2.py $(PNR_PLACED) $(PNR_BAD_WORK)/topmetal2.def
	! $(call check_topmetal2,$(PNR_BAD_WORK)/topmetal2.def)
	python3 $(PNR_BAD_CASES)/bad_spare_cells.py $(PNR_PLACED) $(PNR_BAD_WORK)/spare_cells.def
	! $(call check_spares,$(PNR_BAD_WORK)/spare_cells.def)

pnr-check-bad-place:
	mkdir -p $(PNR_BAD_WORK)
	cat $(PNR_SDC) $(PNR_BAD_CASES)/unmatched.sdc > $(PNR_BAD_WORK)/unmatched.sdc
	! $(PNR_BAD_MAKE) PNR_WORK=$(PNR_BAD_WORK)/unmatched PNR_SDC=$(PNR_BAD_WORK)/unmatched.sdc
	! $(PNR_BAD_MAKE) PNR_WORK=$(PNR_BAD_WORK)/macro POST_MACRO_PLACE_TCL=$(PNR_BAD_CASES)/illegal_macro.tcl
	! $(PNR_BAD_MAKE) PNR_WORK=$(PNR_BAD_WORK)/supply POST_PDN_TCL=$(PNR_BAD_CASES)/open_supply.tcl

# clock tree, routing and the final layout
# These stages take the repair margins of the later stages, and their hooks
# remove their own stage's result when they change, as above.
PNR_LATE_MAKE = $(PNR_MAKE) ROUTE_STAGES=1
PNR_LATE_INPUTS =

define pnr_late_hook
$(PNR_WORK)/$(1).stamp: FORCE
	@python3 $(PNR_REPO_DIR)/scripts/stamp.py $$@ $(foreach file,$(3),$(PNR_FLOW_DIR)/$(file))

$(PNR_RESULTS)/$(2).removed: $(PNR_WORK)/$(1).stamp
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/$(2).odb
	touch $$@

PNR_LATE_INPUTS += $(PNR_RESULTS)/$(2).removed
endef
$(eval $(call pnr_late_hook,cts,4_1_cts,cts_prepare.tcl cts.tcl clock_measure.tcl))
$(eval $(call pnr_late_hook,global_route,5_1_grt,global_route.tcl))
$(eval $(call pnr_late_hook,detail_route,5_2_route,decap.tcl))

PNR_KLAYOUT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PNR_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PNR_KLAYOUT_DIR) klayout -n sg13g2 -zz
PNR_MERGED_GDS = $(PNR_RESULTS)/6_1_merged.gds
PNR_SEAL_GDS = $(PNR_RESULTS)/6_2_sealed.gds
PNR_FINAL_GDS = $(PNR_RESULTS)/6_final.gds

.PHONY: pnr-cts pnr-grt pnr-route pnr-final pnr-gds pnr-final-timing

pnr-cts: $(PNR_INPUTS) $(PNR_LATE_INPUTS)
	$(PNR_MAKE) place
	$(PNR_LATE_MAKE) cts
	$(MAKE) --no-print-directory -f $(PNR_FLOW_DIR)/flow.mk $(PNR_RESULTS)/4_2_shift_hold.odb
	$(call pnr_views,4_cts)

# Shift-mode hold repair runs in a session of its own on the built tree, and
# its result takes the place of the tree stage's for the routing stages.
PNR_SHIFT_SDC ?= $(PNR_REPO_DIR)/constraints/cuanza_shift.sdc

$(PNR_WORK)/shift_hold.stamp: FORCE
	@python3 $(PNR_REPO_DIR)/scripts/stamp.py $@ $(PNR_FLOW_DIR)/shift_hold.tcl $(PNR_FLOW_DIR)/scan_reorder.tcl $(PNR_SHIFT_SDC) $(PNR_CONFIG_FILES)

$(PNR_RESULTS)/4_2_shift_hold.odb: $(PNR_RESULTS)/4_1_cts.odb $(PNR_WORK)/shift_hold.stamp
	SHIFT_SDC=$(PNR_SHIFT_SDC) $(PNR_LATE_MAKE) run RUN_SCRIPT=$(PNR_FLOW_DIR)/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $@ $(PNR_RESULTS)/4_cts.odb

# Congestion and timing are judged here, ahead of detailed routing.
pnr-grt: pnr-cts
	$(PNR_LATE_MAKE) grt

pnr-route: pnr-grt
	$(PNR_LATE_MAKE) $(PNR_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory -f $(PNR_FLOW_DIR)/flow.mk $(PNR_RESULTS)/5_2_eco.done
	$(PNR_LATE_MAKE) route

# Routed ECO: each mode of PNR_ECO_SETUP_MODES is timed on the extracted wires
# of the routed layout at the slow corner, and setup under
# PNR_ECO_SETUP_TARGET is repaired there, broken capacitance and slew limits
# with it, and routed again. Then each mode of PNR_ECO_MODES is timed at the fast
# corner, where hold binds, and a hold miss is repaired the same way.
# The result takes the place of the routed database only where a session
# changed it, and the router's own database is kept, so that new settings
# start from it.
PNR_ECO_SETUP_MODES ?=
PNR_ECO_SETUP_TARGET ?= 0
PNR_ECO_SETUP_MARGIN ?= 0
PNR_ECO_MODES ?= shift func
PNR_ECO_CORNERS ?= fast
PNR_ECO_HOLD_TARGET ?= 0
PNR_ECO_HOLD_MARGIN ?= 0.05
PNR_ECO_SCRIPT = $(PNR_REPO_DIR)/tools/routed_eco.tcl
PNR_REPORTS = $(PNR_WORK)/reports/ihp-sg13g2/cuanza/base
PNR_ECO_SETTINGS = $(PNR_ECO_SETUP_MODES) $(PNR_ECO_SETUP_TARGET) $(PNR_ECO_SETUP_MARGIN) / $(PNR_ECO_MODES) \
  $(PNR_ECO_CORNERS) $(PNR_ECO_HOLD_TARGET) $(PNR_ECO_HOLD_MARGIN)

$(PNR_WORK)/routed_eco.stamp: FORCE
	@python3 $(PNR_REPO_DIR)/scripts/stamp.py $@ $(PNR_ECO_SCRIPT) $(PNR_FLOW_DIR)/decap.tcl $(PNR_SDC_PREFIX)func.sdc \
	  $(PNR_SHIFT_SDC) $(PNR_CONFIG_FILES) "=$(PNR_ECO_SETTINGS)"

define pnr_eco_session
	  ECO_INPUT=$(PNR_RESULTS)/5_2_eco_in.odb ECO_OUTPUT=$(PNR_RESULTS)/5_2_eco_out.odb \
	  ECO_SDC=$(PNR_SDC_PREFIX)$$mode.sdc ECO_MODE="$$mode, $$corner corner" ECO_CHECK=$(1) \
	  ECO_REPORT=$(PNR_REPORTS)/5_2_eco_$(1)_$${mode}_$$corner.rpt ECO_SPEF=$(PNR_RESULTS)/5_2_eco_$$corner.spef \
	  ECO_CAP_SCALE=$$(case $$corner in slow) echo 1.12;; fast) echo 0.88;; *) echo 1;; esac) \
	  ECO_SETUP_TARGET=$(PNR_ECO_SETUP_TARGET) ECO_SETUP_MARGIN=$(PNR_ECO_SETUP_MARGIN) \
	  DECAP_SCRIPT=$(PNR_FLOW_DIR)/decap.tcl \
	  ECO_HOLD_TARGET=$(PNR_ECO_HOLD_TARGET) ECO_HOLD_MARGIN=$(PNR_ECO_HOLD_MARGIN) \
	    $(PNR_LATE_MAKE) run CORNERS=$$corner RUN_SCRIPT=$(PNR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco_$(1)_$${mode}_$$corner; \
	  if [ -f $(PNR_RESULTS)/5_2_eco_out.odb ]; then mv $(PNR_RESULTS)/5_2_eco_out.odb $(PNR_RESULTS)/5_2_eco_in.odb; \
	    touch $(PNR_RESULTS)/5_2_eco_changed; fi;
endef

$(PNR_RESULTS)/5_2_eco.done: $(PNR_RESULTS)/5_2_route.odb $(PNR_WORK)/routed_eco.stamp
	if [ ! -f $@ ] || [ $(PNR_RESULTS)/5_2_route.odb -nt $@ ] || [ ! -f $(PNR_RESULTS)/5_2_route_router.odb ]; then \
	  cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_router.odb; fi
	rm -f $@ $(PNR_RESULTS)/5_2_eco_*.odb
	cp $(PNR_RESULTS)/5_2_route_router.odb $(PNR_RESULTS)/5_2_eco_in.odb
	set -e; corner=slow; for mode in $(PNR_ECO_SETUP_MODES); do \
	$(call pnr_eco_session,setup) \
	done
	set -e; for mode in $(PNR_ECO_MODES); do for corner in $(PNR_ECO_CORNERS); do \
	$(call pnr_eco_session,hold) \
	done; done
	if [ -f $(PNR_RESULTS)/5_2_eco_changed ]; then cp $(PNR_RESULTS)/5_2_eco_in.odb $(PNR_RESULTS)/5_2_route.odb; \
	  else cmp -s $(PNR_RESULTS)/5_2_route_router.odb $(PNR_RESULTS)/5_2_route.odb || \
	    cp $(PNR_RESULTS)/5_2_route_router.odb $(PNR_RESULTS)/5_2_route.odb; fi
	rm -f $(PNR_RESULTS)/5_2_eco_in.odb $(PNR_RESULTS)/5_2_eco_changed
	touch $@

pnr-final: pnr-route
	$(PNR_LATE_MAKE) $(PNR_RESULTS)/6_final.def
	$(call pnr_image,6_final)
	$(MAKE) --no-print-directory -f $(PNR_FLOW_DIR)/flow.mk pnr-gds pnr-final-timing

# The flow merges the cells into the layout, then the seal ring and the
# density fill go into its top cell.
# With PNR_FILL_KEEPAWAY_SLACK set, the fill keeps PNR_FILL_KEEPAWAY_BAND um
# away from the wires of every net on a setup path under that slack (slow
# corner, routed wires without fill) in one of PNR_FILL_KEEPAWAY_MODES.
# Drawn up to them, fill took 0.13 ns from the 85 MHz part's worst path and
# 0.84 ns from the speed grade's.
PNR_FILL_KEEPAWAY_SLACK ?= 1.0
PNR_FILL_KEEPAWAY_MODES ?= func bist
PNR_FILL_KEEPAWAY_BAND ?= 2.0
PNR_KEEPAWAY = $(PNR_REPORTS)/6_keepaway

define pnr_keepaway
	set -e; for mode in $(PNR_FILL_KEEPAWAY_MODES); do \
	  KEEPAWAY_SLACK=$(PNR_FILL_KEEPAWAY_SLACK) KEEPAWAY_SDC=$(PNR_SDC_PREFIX)$$mode.sdc \
	  KEEPAWAY_NETS=$(PNR_KEEPAWAY)_nets_$$mode.txt \
	    $(PNR_LATE_MAKE) run RUN_SCRIPT=$(PNR_FLOW_DIR)/fill_keepaway.tcl RUN_LOG_NAME_STEM=6_keepaway_$$mode; \
	done
	python3 $(PNR_REPO_DIR)/scripts/keepaway_shapes.py $(PNR_RESULTS)/6_final.def $(PNR_KEEPAWAY)_shapes.txt \
	  $(foreach mode,$(PNR_FILL_KEEPAWAY_MODES),$(PNR_KEEPAWAY)_nets_$(mode).txt)
endef

pnr-gds:
	$(PNR_LATE_MAKE) $(PNR_MERGED_GDS)
	$(if $(PNR_FILL_KEEPAWAY_SLACK),$(pnr_keepaway))
	die=$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(PNR_RESULTS)/6_final.def); \
	  keepout=$$(awk '/- PLACEMENT RECT/ { print $$5 / 1000, $$6 / 1000, $$9 / 1000, $$10 / 1000; exit }' $(PNR_RESULTS)/6_final.def); \
	  set -- $$die; \
	  $(PNR_KLAYOUT) -r $(PNR_KLAYOUT_DIR)/tech/scripts/sealring.py -rd width=$$(($$3 - $$1)) -rd height=$$(($$4 - $$2)) \
	    -rd offset_x=$$1 -rd offset_y=$$2 -rd output=$(PNR_RESULTS)/sealring.gds && \
	  $(PNR_KLAYOUT) -r $(PNR_FLOW_DIR)/seal_ring.py -rd input=$(PNR_MERGED_GDS) -rd die_area="$$die" \
	    -rd seal=$(PNR_RESULTS)/sealring.gds -rd output=$(PNR_SEAL_GDS) && \
	  $(PNR_KLAYOUT) -r $(PNR_FLOW_DIR)/fill_tiles.py -rd input=$(PNR_SEAL_GDS) -rd output=$(PNR_FINAL_GDS) \
	    -rd keepout="$$keepout" -rd report=$(PNR_WORK)/reports/ihp-sg13g2/cuanza/base/6_fill.rpt \
	    $(if $(PNR_FILL_KEEPAWAY_SLACK),-rd keepaway=$(PNR_KEEPAWAY)_shapes.txt -rd keepaway_band=$(PNR_FILL_KEEPAWAY_BAND))

# Timing from extracted wires, one corner in each session, so that the
# forwarded clock is timed as sign-off times it.
pnr-final-timing:
	TIMING_CORNER=slow $(PNR_LATE_MAKE) run RUN_SCRIPT=$(PNR_FLOW_DIR)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_slow
	TIMING_CORNER=fast $(PNR_LATE_MAKE) run RUN_SCRIPT=$(PNR_FLOW_DIR)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_fast

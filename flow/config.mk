export DESIGN_NAME = cuanza_chip
export DESIGN_NICKNAME = cuanza
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# netlist and constraints
export WORK_HOME ?= $(REPO_DIR)/build/pnr
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/syn/cuanza_chip.v
export SDC_FILE ?= $(REPO_DIR)/constraints/cuanza_func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# libraries and corners
MACRO_NAMES = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are kept out of repair, which would otherwise use input pads as
# buffers, and the ports stay wired straight to their pads.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export DONT_BUFFER_PORTS = 1
export NUM_CORES ?= 4

# die and core
# Each side of the die holds the seal ring offset, the bond pad, the pad cell
# and a band for the core ring, so the die is the core plus twice their sum.
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export CORE_RING_BAND = 20
export CORE_SIDE = 3000
export PLANNED_UTILIZATION = 53
PAD_MARGIN := $(shell expr $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_RING_BAND))
DIE_SIDE := $(shell expr $(CORE_SIDE) + 2 \* $(PAD_MARGIN))
CORE_END := $(shell expr $(CORE_SIDE) + $(PAD_MARGIN))
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(PAD_MARGIN) $(PAD_MARGIN) $(CORE_END) $(CORE_END)

# pad ring, each side in order: west and east from south to north, south and
# north from west to east
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export IO_WEST_PINS = IOVSS in_data[0] in_data[1] in_data[2] in_data[3] in_data[4] in_data[5] in_data[6] in_data[7] \
  VSS in_clk VDD in_data[8] in_data[9] in_data[10] in_data[11] in_data[12] in_data[13] in_data[14] in_data[15] \
  in_valid in_first IOVDD
export IO_EAST_PINS = IOVSS out_ready out_valid out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] \
  out_data[6] out_data[7] out_data[8] out_data[9] out_data[10] out_data[11] VSS out_clk VDD out_data[12] out_data[13] \
  out_data[14] out_data[15] out_data[16] out_data[17] out_data[18] out_data[19] out_data[20] out_data[21] out_data[22] \
  out_data[23] IOVDD
export IO_SOUTH_PINS = IOVDD scan_in[0] scan_in[1] scan_in[2] scan_en test_mode VDD clk VSS rst_n spi_sclk spi_cs_n \
  spi_mosi spi_miso scan_out[0] scan_out[1] scan_out[2] IOVSS
export IO_NORTH_PINS = VDD VSS IOVDD IOVSS VDD VSS

# monitor keep-out and scan flops
export MONITOR_KEEPOUT = 400
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# input capture
# The strip lies between the west edge of the core and the line buffers, and
# between the two west banks with their row gap.
export INPUT_CLOCK_MUX = u_core.u_reset.u_in_clock.u_cell
export INPUT_REGION = 0 700 90 2300

# macros and rows
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROW_GAP = 40
export MACRO_STACK_GAP = 120
export LINE_BUFFER_WEST = 200
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# global placement, scan chains and checks
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}
export SCAN_STRIP_WIDTH = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# detailed placement and its timing report
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SPARE_DISTANCE = 250

# clock tree
# The banks are taken off the tree before it is built and get their own
# branch from the pad. Delay cells then hold back the register tree until the
# bank clocks run ahead of the table unit's registers by the planned advance.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export CLOCK_BRANCH_DIAMETER = 60
export CLOCK_BRANCH_CELL = sg13g2_buf_16
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CLOCK_TRIM_CELL = sg13g2_dlygate4sd1_1
export BANK_MASTER = RM_IHPSG13_1P_2048x64_*
export BANK_CLOCK_ADVANCE = 2.5
export BANK_CLOCK_PINS = u_core.u_table.u_bank*.u_sram.u_macro/A_*CLK
export TABLE_CLOCK_PINS = u_core.u_table.*/CLK
export OUTPUT_CLOCK_PINS = u_core.u_out.*/CLK
export FORWARD_CLOCK_PIN = u_pad_out_clk/c2p
export TEST_CLOCK_PINS = u_core.u_reset.u_in_clock.u_cell/A1 u_core.u_reset.u_spi_clock.u_cell/A1
export TEST_CLOCK_ROOT_CELL = sg13g2_dlygate4sd3_1
export CAPTURE_CLOCK_PINS = u_core.u_input.rise_data*/CLK u_core.u_input.rise_valid*/CLK u_core.u_input.rise_first*/CLK
export CAPTURE_DELAY_CELL = sg13g2_dlygate4sd3_1
export CAPTURE_BUFFER_CELL = sg13g2_buf_4

# Repair margins apply from the clock tree on. The floorplan stage also reads
# the setup margin, so they are set only where make runs the later stages.
# Hold into the SRAMs needs the 0.1 ns.
ifeq ($(ROUTE_STAGES),1)
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
endif

# shift-mode hold
# Hold and reset removal in shift mode are repaired after the tree with the
# shift constraints, the reset by delay cells after its pad.
export SHIFT_HOLD_MARGIN = 0.1
export RESET_DELAY_CELL = sg13g2_dlygate4sd3_1
# 50 ns scan period less the 12.5 ns half period, plus the 5 ns functional
# budget and 1.5 ns for the test clock's longer path to the input registers
export SHIFT_INPUT_BUS_DELAY = 44
# 50 ns less the 10 ns crossing bound, plus the 4.7 ns functional budget and
# 1.3 ns of the test clock's latency at the input registers
export SHIFT_SCAN_IN_DELAY = 46

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15

# detailed route and fill cells
# Decap goes into every gap of four sites or more before detailed routing,
# where it stays clean. Plain fill takes the rest after routing, because decap
# placed after the wires breaks the Metal1 spacing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report
export PRE_FINAL_REPORT_TCL = $(REPO_DIR)/tools/final_report.tcl

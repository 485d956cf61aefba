SPI_RACE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPI_RACE_FLOW_DIR)/fill_timing.mk

SPI_RACE_DIR ?= $(FILL_TIMING_REPO_DIR)/build/spi_write_race
SPI_RACE_SDC ?= $(FILL_TIMING_REPO_DIR)/constraints/spi_write_race.sdc
SPI_RACE_FUNC_SDC ?= $(call fill_timing_sdc,func)
SPI_RACE_SCRIPT = $(SPI_RACE_FLOW_DIR)/spi_write_race.tcl
SPI_RACE_RUN = $(PNR) -no_init -threads 1 -exit $(SPI_RACE_SCRIPT)
SPI_RACE_CORNERS ?= $(FILL_TIMING_CORNERS)

# endpoints of the race
SPI_RACE_SOURCE ?= spi_cs_n
SPI_RACE_GROUPS ?= hold_d {u_core.u_spi.write_address*/D u_core.u_spi.write_data*/D u_core.u_spi.write_toggle*/D} \
  gate_enable {u_core.u_spi.u_write_gate.u_cell/GATE}
SPI_RACE_GROUP_NAMES = hold_d gate_enable

# the extraction with fill counts too once the fill timing has made it
SPI_RACE_STATES ?= $(strip nofill $(if $(wildcard $(FILL_TIMING_DIR)/fill.done),fill))
SPI_RACE_REPORT = $(PYTHON) $(FILL_TIMING_REPO_DIR)/scripts/spi_write_race_report.py --groups "$(SPI_RACE_GROUP_NAMES)"
SPI_RACE_BAD = $(SPI_RACE_DIR)/bad

# folder, corner, state, constraints, and the groups and clear arcs where they differ
define spi_race_time
	SPI_RACE_LIBS="$(FILL_TIMING_LIBS_$(2))" SPI_RACE_ODB=$(FILL_TIMING_ODB) SPI_RACE_SDC=$(4) \
	  SPI_RACE_FUNC_SDC=$(SPI_RACE_FUNC_SDC) SPI_RACE_SPEF=$(FILL_TIMING_DIR)/$(3)_$(2).spef \
	  SPI_RACE_SOURCE=$(SPI_RACE_SOURCE) SPI_RACE_GROUPS="$(or $(5),$(SPI_RACE_GROUPS))" \
	  SPI_RACE_CLEAR_ARCS=$(or $(6),1) SPI_RACE_REPORT=$(1)/$(2)_$(3).rpt $(SPI_RACE_RUN) > $(1)/$(2)_$(3).log 2>&1 \
	  || (tail -20 $(1)/$(2)_$(3).log; exit 1)
endef

spi_race_sessions = $(foreach corner,$(SPI_RACE_CORNERS),$(foreach state,$(SPI_RACE_STATES),$(call spi_race_time,$(SPI_RACE_DIR),$(corner),$(state),$(SPI_RACE_SDC))$(newline)))

.PHONY: spi-write-race spi-write-race-bad

spi-write-race: $(foreach state,$(SPI_RACE_STATES),$(FILL_TIMING_DIR)/$(state).done)
	mkdir -p $(SPI_RACE_DIR)
	$(spi_race_sessions)
	$(SPI_RACE_REPORT) --corners "$(SPI_RACE_CORNERS)" --states "$(SPI_RACE_STATES)" \
	  --table $(SPI_RACE_DIR)/spi_write_race.txt $(SPI_RACE_DIR)

# The check must fail with spi_cs_n rising 20 ns before the edge, with the
# clear arcs left out of timing, and on an endpoint name that matches nothing.
spi-write-race-bad: $(FILL_TIMING_DIR)/nofill.done
	rm -rf $(SPI_RACE_BAD)
	mkdir -p $(SPI_RACE_BAD)/early $(SPI_RACE_BAD)/open $(SPI_RACE_BAD)/unmatched
	sed 's/-min 0\.0 \[get_ports spi_cs_n\]/-min -20.0 [get_ports spi_cs_n]/' $(SPI_RACE_SDC) > $(SPI_RACE_BAD)/early.sdc
	grep -q -- '-min -20.0 \[get_ports spi_cs_n\]' $(SPI_RACE_BAD)/early.sdc
	$(call spi_race_time,$(SPI_RACE_BAD)/early,fast,nofill,$(SPI_RACE_BAD)/early.sdc)
	! $(SPI_RACE_REPORT) --corners fast $(SPI_RACE_BAD)/early > $(SPI_RACE_BAD)/early/report.txt
	cat $(SPI_RACE_BAD)/early/report.txt
	grep -q "fast nofill: hold_d: hold slack .* is negative" $(SPI_RACE_BAD)/early/report.txt
	grep -q "fast nofill: gate_enable: hold slack .* is negative" $(SPI_RACE_BAD)/early/report.txt
	$(call spi_race_time,$(SPI_RACE_BAD)/open,fast,nofill,$(SPI_RACE_SDC),,0)
	! $(SPI_RACE_REPORT) --corners fast $(SPI_RACE_BAD)/open > $(SPI_RACE_BAD)/open/report.txt
	cat $(SPI_RACE_BAD)/open/report.txt
	grep -q "fast nofill: hold_d: no path from spi_cs_n through a clear pin" $(SPI_RACE_BAD)/open/report.txt
	grep -q "fast nofill: gate_enable: no path from spi_cs_n through a clear pin" $(SPI_RACE_BAD)/open/report.txt
	! $(call spi_race_time,$(SPI_RACE_BAD)/unmatched,fast,nofill,$(SPI_RACE_SDC),$(subst write_toggle,write_toggles,$(SPI_RACE_GROUPS)))
	grep "matches nothing" $(SPI_RACE_BAD)/unmatched/fast_nofill.log

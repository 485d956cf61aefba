# revision 1: a metal-only change on the routed layout of the base
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/revision1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/cuanza_eco.toml

.PHONY: eco-src eco-bench

# patched copy of the sources
$(ECO_DIR)/src.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCH) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py)

$(ECO_DESIGN): $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

eco-src: $(ECO_DESIGN)

# revision 2: revision 1's patched sources with the second patch, which the
# 85 MHz part and the speed grade are laid out from in full
REV2_DIR := build/revision2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCH := eco/revision2.patch
REV2_DESIGN := $(REV2_DIR)/design.json

.PHONY: revision2-src

$(REV2_DIR)/src.inputs: $(ECO_DESIGN) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_DIR)/src.inputs $(REV2_PATCH) scripts/eco_design.py

$(REV2_DESIGN): $(REV2_DIR)/src.inputs
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb model design.json) $(REV2_SRC)/
	patch -d $(REV2_SRC) -p1 --quiet --no-backup-if-mismatch < $(REV2_PATCH)
	$(PYTHON) scripts/eco_design.py $(REV2_SRC)/design.json $(REV2_SRC) > $@.part
	mv $@.part $@

revision2-src: $(REV2_DESIGN)

# testbench, mutants and coverage of the patched copy
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-eco-bench

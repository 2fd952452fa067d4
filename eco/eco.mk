# A change made as an ECO on the routed layout of this release: its patches in
# eco/ apply, in name order, to a copy of the RTL, model, testbench and design
# description in $(ECO_SRC), and the sources stay as they are. It brings its
# own sign-off configuration, signoff/$(TOP)_eco.toml with a [frozen] table.
# No change is open now, so eco/ holds no patch and no step of make ci or make
# signoff runs these targets.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv model/*.sv model/macros/*.sv tb/*.sv))
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_BUILD)/src.stamp: flow-force
	$(call flow_stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/copy_design.py,'$(ECO_PATCHES)' '$(ECO_SOURCES)')

$(ECO_DESIGN): $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/copy_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied to a copy in $(ECO_SRC)"

# the patched RTL, for synthesis and the checks of the ECO's build folder
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Every target of the flow, the checks and the hand-off runs on the ECO's
# build folder as eco-TARGET: the ECO layout, its synthesis and the patched
# sources, each check with a folder of its own.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" FLOW_RTL_INCLUDES=$(ECO_SRC)/rtl \
	SCAN_BUILD=$(ECO_BUILD)/scan XCHECK_BUILD=$(ECO_BUILD)/xcheck EQUIVALENCE_BUILD=$(ECO_BUILD)/equivalence \
	HOLD_STAGES="cts cts_shift grt eco eco_shift eco_patch" SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml

eco-%: eco-src
	$(ECO_MAKE) $*

# The [frozen] exceptions of the ECO's sign-off configuration are the cells
# that the stage added and removed; the committed list must be the run's.
ECO_FROZEN := signoff/$(TOP)_eco.frozen.toml

.PHONY: eco-frozen-list eco-check-frozen-list

eco-frozen-list: eco-final
	python3 scripts/eco_frozen.py $(ECO_BUILD)/eco_patch_cells.txt $(ECO_FROZEN)

eco-check-frozen-list: eco-final
	python3 scripts/eco_frozen.py $(ECO_BUILD)/eco_patch_cells.txt $(ECO_BUILD)/frozen.toml
	cmp $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) && echo "frozen list: $(ECO_FROZEN) matches the ECO layout"

ifeq ($(FLOW_BUILD),$(ECO_BUILD))

# The ECO stage edits the routed layout of the start build, which make
# builds as it is, into this folder's 6_final.
ECO_START := $(addprefix $(BUILD)/,6_final.odb 6_final.v 6_final.spef synth.v scan_chains.txt)
ECO_SCRIPTS := flow/eco_patch.tcl flow/setup.tcl flow/config.tcl flow/eco_procs.tcl scripts/eco_cones.py

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/synth.v flow-force
	$(call flow_stamp,$(ECO_START) $(FLOW_BUILD)/synth.v $(ECO_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/eco.stamp
	@for file in $(ECO_START); do test -f $$file || { echo "eco: $$file is missing; make gds builds the start layout"; exit 1; }; done
	cp -f $(BUILD)/hold_cells_*.txt $(FLOW_BUILD)/
	$(TREE_ENV) START_DB=$(BUILD)/6_final.odb START_DIR=$(BUILD) NETLIST=$(FLOW_BUILD)/synth.v \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/eco_patch.tcl > $(FLOW_BUILD)/eco_patch.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_patch.log; exit 1; }
	@grep -h '^eco patch:\|^endpoints:\|^cells \|^nets tapped\|^registers added' $(FLOW_BUILD)/eco_patch.log

endif

FLOW_DESIGN ?= bawku_tg
FLOW_BUILD ?= build/$(FLOW_DESIGN)
NUM_BANKS ?= 2
ifndef FLOW_RTL
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FLOW_RTL_INCLUDES ?= rtl
FLOW_SDC ?= constraints/bawku_tg.sdc
FLOW_SYNTH_EFFORT ?= medium
FLOW_TIMEOUT ?= 5400

ifndef PNR
include tools/tools.mk
endif

# a Tcl script in OpenROAD, with its words in SCRIPT_ARGS
FLOW_TCL ?= sh -c 'SCRIPT_ARGS="$$*" exec timeout 900 openroad -no_splash -exit "$$0"'

FLOW_SCRIPTS := flow/config.tcl flow/setup.tcl flow/stage.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
PNR_ENV = BUILD_DIR=$(FLOW_BUILD) SDC_FILE=$(FLOW_SDC)

CTS_SCRIPTS := $(FLOW_SCRIPTS) flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl flow/report.tcl
FLOW_SHIFT_SDC ?= constraints/bawku_tg_shift.sdc
GRT_SCRIPTS := $(FLOW_SCRIPTS) flow/grt.tcl flow/report.tcl
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/route.tcl
ECO_SCRIPTS := $(FLOW_SCRIPTS) flow/eco.tcl flow/eco_procs.tcl flow/eco_offsets.tcl flow/eco_shift.tcl flow/report.tcl
FINAL_SCRIPTS := $(FLOW_SCRIPTS) flow/final.tcl flow/report.tcl
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
# the tree and later stages repair at both corners
TREE_ENV = $(PNR_ENV) CORNERS="slow fast" CLOCK_TREE_BUILT=1

.PHONY: synth floorplan place cts grt route eco final gds place-image final-image check-floorplan check-floorplan-final check-floorplan-bad check-floorplan-pins-bad flow-force \
	bump-sources check-bump-sources check-bump-sources-bad
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
flow-force:

# Each stage runs again only when the hash of its inputs changes: a stamp is
# rewritten, and so made newer, only when its content differs.
define flow_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(FLOW_BUILD)/synth.stamp: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(SYNTH_SCRIPT) $(FLOW_SDC),'$(SYNTH_VERSION)' NUM_BANKS=$(NUM_BANKS) EFFORT=$(FLOW_SYNTH_EFFORT) '$(FLOW_RTL)')

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	BUILD_DIR=$(FLOW_BUILD) TOP=$(FLOW_DESIGN) THREADS=$(TOOL_THREADS) NUM_BANKS=$(NUM_BANKS) \
	RTL_FILES="$(FLOW_RTL)" RTL_INCLUDES="$(FLOW_RTL_INCLUDES)" SDC_FILE=$(FLOW_SDC) EFFORT=$(FLOW_SYNTH_EFFORT) \
	timeout $(FLOW_TIMEOUT) $(SYNTH) > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@grep -h 'cells,' $(FLOW_BUILD)/synth.log | tail -1

# the stages from the floorplan on; an ECO's build folder gets its layout
# from the ECO stage instead (eco/eco.mk)
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow-force
	$(call flow_stamp,$(FLOW_BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(PNR_ENV) NETLIST=$(FLOW_BUILD)/synth.v STAGE=floorplan \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/floorplan.log; exit 1; }
	@grep -h '^floorplan:\|^scan swap:' $(FLOW_BUILD)/floorplan.log

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/2_floorplan.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/2_floorplan.odb $(PLACE_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.stamp
	$(PNR_ENV) START_DB=$(FLOW_BUILD)/2_floorplan.odb STAGE=place \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/place.log 2>&1 || { tail -20 $(FLOW_BUILD)/place.log; exit 1; }
	@grep -h '^scan stitch:' $(FLOW_BUILD)/place.log
	@head -8 $(FLOW_BUILD)/place.rpt

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/3_place.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/3_place.odb $(CTS_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(TREE_ENV) START_DB=$(FLOW_BUILD)/3_place.odb STAGE=cts \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/cts.log; exit 1; }
	$(TREE_ENV) SDC_FILE=$(FLOW_SHIFT_SDC) START_DB=$(FLOW_BUILD)/4_1_cts_func.odb STAGE=cts_shift \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/cts_shift.log 2>&1 || { tail -20 $(FLOW_BUILD)/cts_shift.log; exit 1; }
	@grep -h '^clock tree:' $(FLOW_BUILD)/cts.log
	@head -8 $(FLOW_BUILD)/cts.rpt

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/4_cts.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/4_cts.odb $(GRT_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.stamp
	$(TREE_ENV) START_DB=$(FLOW_BUILD)/4_cts.odb STAGE=grt \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/grt.log 2>&1 || { tail -20 $(FLOW_BUILD)/grt.log; exit 1; }
	@head -8 $(FLOW_BUILD)/grt.rpt

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/5_1_grt.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_1_grt.odb $(ROUTE_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/route.stamp
	$(TREE_ENV) START_DB=$(FLOW_BUILD)/5_1_grt.odb STAGE=route \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/route.log 2>&1 || { tail -20 $(FLOW_BUILD)/route.log; exit 1; }
	@grep -h 'Number of violations\|Total wire length' $(FLOW_BUILD)/route.log | tail -2

# repairs on the extracted routed design, with the changed nets routed again
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/5_2_route.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_2_route.odb $(ECO_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.stamp
	$(TREE_ENV) START_DB=$(FLOW_BUILD)/5_2_route.odb STAGE=eco \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/eco.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco.log; exit 1; }
	$(TREE_ENV) SDC_FILE=$(FLOW_SHIFT_SDC) START_DB=$(FLOW_BUILD)/5_3_eco.odb STAGE=eco_shift \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/eco_shift.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_shift.log; exit 1; }
	@grep -h '^eco:\|^eco shift:' $(FLOW_BUILD)/eco.log $(FLOW_BUILD)/eco_shift.log
	@head -8 $(FLOW_BUILD)/eco.rpt

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/5_3_eco.odb flow-force
	$(call flow_stamp,$(FLOW_BUILD)/5_4_eco_shift.odb $(FINAL_SCRIPTS) $(FLOW_SDC),'$(PNR_VERSION)')

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.stamp
	$(TREE_ENV) START_DB=$(FLOW_BUILD)/5_4_eco_shift.odb STAGE=final \
	timeout $(FLOW_TIMEOUT) $(PNR) flow/stage.tcl > $(FLOW_BUILD)/final.log 2>&1 || { tail -20 $(FLOW_BUILD)/final.log; exit 1; }
	@head -8 $(FLOW_BUILD)/final.rpt

endif

# the cells' own layouts merged into the routed DEF
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb scripts/def_to_gds.py
	timeout 900 $(PYTHON_EXE) scripts/def_to_gds.py $(FLOW_BUILD)/6_final.def $@.part.gds $(FLOW_PLATFORM) $(FLOW_MACROS) > $(FLOW_BUILD)/gds.log 2>&1 \
	|| { cat $(FLOW_BUILD)/gds.log; exit 1; }
	@mv -f $@.part.gds $@
	@cat $(FLOW_BUILD)/gds.log

# the routed layout, for the README
final-image: $(FLOW_BUILD)/6_final.odb
	DEF_FILE=$(abspath $(FLOW_BUILD)/6_final.def) IMAGE_FILE=$(abspath $(FLOW_BUILD)/6_final_full.png) QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_splash -exit scripts/layout_image.tcl > $(FLOW_BUILD)/final_image.log 2>&1
	python3 flow/image_palette.py $(FLOW_BUILD)/6_final_full.png $(FLOW_BUILD)/6_final.png 6

place-image: $(FLOW_BUILD)/3_place.odb
	DEF_FILE=$(abspath $(FLOW_BUILD)/3_place.def) IMAGE_FILE=$(abspath $(FLOW_BUILD)/3_place_full.png) QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_splash -exit scripts/layout_image.tcl > $(FLOW_BUILD)/image.log 2>&1
	python3 flow/image_palette.py $(FLOW_BUILD)/3_place_full.png $(FLOW_BUILD)/3_place.png 8

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_TCL) scripts/check_floorplan.tcl $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/synth.v > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep '^PASS\|^FAIL\|^    \|^floorplan check' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# the same check on the routed layout, where the pins and the routing layers
# must still hold
check-floorplan-final: $(FLOW_BUILD)/6_final.odb
	$(FLOW_TCL) scripts/check_floorplan.tcl $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/synth.v > $(FLOW_BUILD)/check_floorplan_final.log 2>&1; \
	status=$$?; grep '^PASS\|^FAIL\|^    \|^floorplan check' $(FLOW_BUILD)/check_floorplan_final.log; exit $$status

# the check must fail, by its own verdict, on the bad floorplan case
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD); $(FLOW_TCL) scripts/check_floorplan.tcl tests/cases/floorplan_bad/bad.def \
	tests/cases/floorplan_bad/bad.v > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(FLOW_BUILD)/check_floorplan_bad.log; \
	test $$status -eq 1 && grep -q '^floorplan check: [0-9]* checks failed' $(FLOW_BUILD)/check_floorplan_bad.log

# the pin plan check must fail, naming the bus, on the placed design with
# two of its bits exchanged
PINS_BAD_BUS := east0_desc
PINS_BAD_DEF = $(FLOW_BUILD)/pins_bad.def
check-floorplan-pins-bad: $(FLOW_BUILD)/3_place.odb
	awk -v first='$(PINS_BAD_BUS)[5]' -v second='$(PINS_BAD_BUS)[6]' -f tests/cases/pins_bad/swap_pins.awk \
	    $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.def > $(PINS_BAD_DEF)
	@$(FLOW_TCL) scripts/check_floorplan.tcl $(PINS_BAD_DEF) $(FLOW_BUILD)/synth.v > $(FLOW_BUILD)/check_floorplan_pins_bad.log 2>&1; \
	status=$$?; grep '^PASS\|^FAIL\|^    \|^floorplan check' $(FLOW_BUILD)/check_floorplan_pins_bad.log; \
	test $$status -eq 1 && grep -q '^floorplan check: [0-9]* checks failed' $(FLOW_BUILD)/check_floorplan_pins_bad.log && \
	awk '/^FAIL pin plan/ { plan = 1; next } /^[^ ]/ { plan = 0 } plan && index($$0, "$(PINS_BAD_BUS)[") { found = 1 } \
	    END { exit !found }' $(FLOW_BUILD)/check_floorplan_pins_bad.log

# Sign-off feeds the grid at the bumps of the specification's power grid
# section: VSS bumps from (BUMP_ORIGIN, BUMP_ORIGIN) every BUMP_PITCH, VDD
# half a pitch further, each pad landing on the M9 straps under it.
BUMP_PITCH := 25.92
BUMP_PAD := 10
BUMP_ORIGIN := 6.48
BUMP_SOURCES := signoff/bawku_tg.bumps.toml

bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py $(FLOW_BUILD)/2_floorplan.def $(BUMP_PITCH) $(BUMP_PAD) $(BUMP_ORIGIN) $(BUMP_SOURCES)

# the committed sources must be those of the grid that the flow builds
check-bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py $(FLOW_BUILD)/2_floorplan.def $(BUMP_PITCH) $(BUMP_PAD) $(BUMP_ORIGIN) $(FLOW_BUILD)/bumps.toml
	cmp $(FLOW_BUILD)/bumps.toml $(BUMP_SOURCES) && echo "bump sources: $(BUMP_SOURCES) matches the grid"

# must fail: sources of a bump array moved by one strap pitch
check-bump-sources-bad: $(FLOW_BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py $(FLOW_BUILD)/2_floorplan.def $(BUMP_PITCH) $(BUMP_PAD) 12.96 $(FLOW_BUILD)/bumps_bad.toml
	! cmp -s $(FLOW_BUILD)/bumps_bad.toml $(BUMP_SOURCES) && echo "bump sources: a moved bump array is caught"

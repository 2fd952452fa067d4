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
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
PNR_ENV = BUILD_DIR=$(FLOW_BUILD) SDC_FILE=$(FLOW_SDC)

.PHONY: synth floorplan place place-image check-floorplan check-floorplan-bad flow-force
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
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

place-image: $(FLOW_BUILD)/3_place.odb
	DEF_FILE=$(abspath $(FLOW_BUILD)/3_place.def) IMAGE_FILE=$(abspath $(FLOW_BUILD)/3_place_full.png) QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_splash -exit scripts/layout_image.tcl > $(FLOW_BUILD)/image.log 2>&1
	python3 flow/image_palette.py $(FLOW_BUILD)/3_place_full.png $(FLOW_BUILD)/3_place.png 8

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_TCL) scripts/check_floorplan.tcl $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/synth.v > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep '^PASS\|^FAIL\|^    \|^floorplan check' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# the check must fail, by its own verdict, on the bad floorplan case
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD); $(FLOW_TCL) scripts/check_floorplan.tcl tests/cases/floorplan_bad/bad.def \
	tests/cases/floorplan_bad/bad.v > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(FLOW_BUILD)/check_floorplan_bad.log; \
	test $$status -eq 1 && grep -q '^floorplan check: [0-9]* checks failed' $(FLOW_BUILD)/check_floorplan_bad.log

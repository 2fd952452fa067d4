HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_BAD := $(HANDOFF)/check_bad
HANDOFF_SDC := constraints/bawku_tg_integration.sdc
HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_CHECK_RUNS := func_SS func_TT func_FF shift_SS shift_FF
# the flow's extraction corners; the kit has one set of rules, so both
# files hold the same extraction, and TT is read with the slow one
HANDOFF_SPEF_CORNERS := slow fast
handoff_spef = $(HANDOFF)/$(FLOW_DESIGN).$(if $(filter FF,$(1)),fast,slow).spef
handoff_lib = $(HANDOFF)/$(FLOW_DESIGN)$(if $(filter shift,$(1)),_shift)_$(2).lib
handoff_model_sdc = $(HANDOFF)/$(FLOW_DESIGN)_model$(if $(filter shift,$(1)),_shift).sdc
HANDOFF_STA = sh -c 'SCRIPT_ARGS="$$*" exec timeout 1800 sta -threads $(TOOL_THREADS) -no_splash -exit "$$0"'
HANDOFF_PNR = sh -c 'SCRIPT_ARGS="$$*" exec timeout 1800 $(PNR) "$$0"'

HANDOFF_FILES := $(addprefix $(HANDOFF)/,6_final.gds 6_final.odb 6_final.def \
	$(FLOW_DESIGN).lef $(FLOW_DESIGN).v $(FLOW_DESIGN)_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DESIGN)_$(corner).lib clocks_func_$(corner).txt clocks_shift_$(corner).txt) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(FLOW_DESIGN)_shift_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(FLOW_DESIGN).$(corner).spef) \
	$(FLOW_DESIGN)_model.sdc $(FLOW_DESIGN)_model_shift.sdc $(FLOW_DESIGN)_integration.sdc skew_table.rst cells.txt)

.PHONY: handoff handoff-check handoff-check-bad handoff-check-bad-shift floorplan-image

handoff: $(HANDOFF)/MANIFEST
	@tail -1 $(HANDOFF)/abstract.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed with their checksums in $(HANDOFF)/MANIFEST"

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@{ echo "views of $(FLOW_DESIGN) from $(FLOW_BUILD), repository at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) pins.txt abstract.txt; } > $@.part
	@mv -f $@.part $@

# layout, as the flow left it
$(HANDOFF)/6_final.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF)/6_final.odb $(HANDOFF)/6_final.def $(HANDOFF)/$(FLOW_DESIGN)_physical.v &: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp -f $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(HANDOFF)/
	cp -f $(FLOW_BUILD)/6_final.v $(HANDOFF)/$(FLOW_DESIGN)_physical.v

$(addprefix $(HANDOFF)/$(FLOW_DESIGN).,$(addsuffix .spef,$(HANDOFF_SPEF_CORNERS))): $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp -f $(FLOW_BUILD)/6_final.spef $@

$(HANDOFF)/$(FLOW_DESIGN)_integration.sdc: $(HANDOFF_SDC)
	@mkdir -p $(@D)
	cp -f $< $@

# The skew table and the cell figures come from the project's own checks on
# this layout, which must have run.
define handoff_report
$(HANDOFF)/$(1): $(FLOW_BUILD)/6_final.odb $(wildcard $(FLOW_BUILD)/$(1))
	@mkdir -p $$(@D)
	@test -f $(FLOW_BUILD)/$(1) && test ! $(FLOW_BUILD)/$(1) -ot $(FLOW_BUILD)/6_final.def \
	    || { echo "handoff: $(FLOW_BUILD)/$(1) is missing or older than the layout; run make $(2) first"; exit 1; }
	cp -f $(FLOW_BUILD)/$(1) $$@
endef
$(eval $(call handoff_report,skew_table.rst,check-clocks))
$(eval $(call handoff_report,cells.txt,check-cells))

# abstract with the supply pins on the top supply layer, and the netlist
# without fillers and taps
$(HANDOFF)/$(FLOW_DESIGN).lef $(HANDOFF)/$(FLOW_DESIGN).v $(HANDOFF)/pins.txt $(HANDOFF)/abstract.txt &: \
		$(FLOW_BUILD)/6_final.odb flow/handoff_abstract.tcl scripts/handoff_lef.py
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF) START_DB=$(FLOW_BUILD)/6_final.odb timeout 900 $(PNR) flow/handoff_abstract.tcl \
	    > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep -h '^handoff abstract:' $(HANDOFF_LOGS)/abstract.log
	python3 scripts/handoff_lef.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t $(HANDOFF)/$(FLOW_DESIGN).tool.lef \
	    $(HANDOFF)/$(FLOW_DESIGN).lef $(HANDOFF)/abstract.txt > $(HANDOFF_LOGS)/abstract_check.log 2>&1; \
	status=$$?; grep '^FAIL\|^abstract check' $(HANDOFF_LOGS)/abstract_check.log; \
	rm -f $(HANDOFF)/$(FLOW_DESIGN).tool.lef; test $$status -eq 0 || rm -f $(HANDOFF)/$(FLOW_DESIGN).lef; exit $$status

# constraints of the views: the block's own, with no driving cell on the
# clock ports
$(HANDOFF)/$(FLOW_DESIGN)_model.sdc: $(FLOW_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $@

$(HANDOFF)/$(FLOW_DESIGN)_model_shift.sdc: $(FLOW_SHIFT_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $@

# One session for each corner and mode, with that corner alone loaded. A
# session writes the view, where there is one (shift has none at TT), and
# measures the mean clock arrival at the registers in that mode.
define handoff_view
$(if $(3),$(call handoff_lib,$(2),$(1))) $(HANDOFF)/clocks_$(2)_$(1).txt &: $(FLOW_BUILD)/6_final.odb \
		$(call handoff_model_sdc,$(2)) $(call handoff_spef,$(1)) flow/handoff_model.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF) START_DB=$(FLOW_BUILD)/6_final.odb CORNER=$(1) MODE=$(2) SDC_FILE=$(call handoff_model_sdc,$(2)) \
	SPEF_FILE=$(call handoff_spef,$(1)) $(if $(3),VIEW_FILE=$(call handoff_lib,$(2),$(1))) \
	timeout 900 $(PNR) flow/handoff_model.tcl > $(HANDOFF_LOGS)/view_$(2)_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/view_$(2)_$(1).log; exit 1; }
	@cat $(HANDOFF)/clocks_$(2)_$(1).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner),func,view)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner),shift,$(filter $(corner),$(HANDOFF_SHIFT_CORNERS)))))

# The check times each view on a top with one instance and the routed
# netlist on its SPEF, under the integration constraints, for each mode and
# corner of HANDOFF_CHECK_RUNS. OpenSTA takes an open clock gate's output for
# a constant under the shift case values and so drops every gated register,
# among them the first flops of four chains. The netlist is therefore timed
# in shift by the router's timer, which keeps those clocks.
HANDOFF_NETLIST_VIEWS := $(HANDOFF)/$(FLOW_DESIGN).v $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc scripts/handoff_check.tcl
handoff_run = $(subst _, ,$(1))

define handoff_check_run
$(HANDOFF_CHECK)/block_$(1).txt: $(HANDOFF_NETLIST_VIEWS) $(call handoff_spef,$(lastword $(call handoff_run,$(1))))
	@mkdir -p $$(@D)
	$(if $(filter shift_%,$(1)),$$(HANDOFF_PNR),$$(HANDOFF_STA)) scripts/handoff_check.tcl block $(call handoff_run,$(1)) $(HANDOFF) $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc $$@ \
	    > $$(@D)/block_$(1).log 2>&1 || { tail -20 $$(@D)/block_$(1).log; exit 1; }

$(HANDOFF_CHECK)/model_$(1).txt: $(HANDOFF_NETLIST_VIEWS) $(call handoff_lib,$(firstword $(call handoff_run,$(1))),$(lastword $(call handoff_run,$(1))))
	@mkdir -p $$(@D)
	$$(HANDOFF_STA) scripts/handoff_check.tcl model $(call handoff_run,$(1)) $(HANDOFF) $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc $$@ \
	    > $$(@D)/model_$(1).log 2>&1 || { tail -20 $$(@D)/model_$(1).log; exit 1; }
endef
$(foreach run,$(HANDOFF_CHECK_RUNS),$(eval $(call handoff_check_run,$(run))))

handoff-check: $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/block_$(run).txt $(HANDOFF_CHECK)/model_$(run).txt) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/clocks_func_$(corner).txt $(HANDOFF)/clocks_shift_$(corner).txt) \
		scripts/handoff_compare.py
	@python3 scripts/handoff_compare.py $(HANDOFF)/view_check.txt $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc $(HANDOFF) \
	    $(foreach run,$(HANDOFF_CHECK_RUNS),$(call handoff_run,$(run)) $(HANDOFF_CHECK)/block_$(run).txt $(HANDOFF_CHECK)/model_$(run).txt)

# The check must fail, by its own verdict, on the FF view timed as SS, at
# the east descriptor outputs, which the SS view matches.
handoff-check-bad: $(HANDOFF_CHECK)/block_func_SS.txt $(HANDOFF_NETLIST_VIEWS) $(HANDOFF)/$(FLOW_DESIGN)_FF.lib \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/clocks_func_$(corner).txt) scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_CHECK_BAD)
	$(HANDOFF_STA) scripts/handoff_check.tcl model func SS $(HANDOFF) $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc \
	    $(HANDOFF_CHECK_BAD)/model_func_SS.txt FF > $(HANDOFF_CHECK_BAD)/model_func_SS.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_BAD)/model_func_SS.log; exit 1; }
	@python3 scripts/handoff_compare.py $(HANDOFF_CHECK_BAD)/view_check.txt $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc $(HANDOFF) \
	    func SS $(HANDOFF_CHECK)/block_func_SS.txt $(HANDOFF_CHECK_BAD)/model_func_SS.txt > $(HANDOFF_CHECK_BAD)/compare.log 2>&1; \
	status=$$?; grep '^FAIL\|^view check' $(HANDOFF_CHECK_BAD)/compare.log | head -5; \
	test $$status -eq 1 && grep -q '^FAIL func SS east0_desc.* ps apart$$' $(HANDOFF_CHECK_BAD)/view_check.txt \
	    && grep -q '^view check: [0-9]* checks failed' $(HANDOFF_CHECK_BAD)/view_check.txt

# The same in shift: the FF shift view timed as SS must fail at the scan
# inputs.
handoff-check-bad-shift: $(HANDOFF_CHECK)/block_shift_SS.txt $(HANDOFF_NETLIST_VIEWS) $(HANDOFF)/$(FLOW_DESIGN)_shift_FF.lib \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/clocks_shift_$(corner).txt) scripts/handoff_compare.py
	@mkdir -p $(HANDOFF_CHECK_BAD)
	$(HANDOFF_STA) scripts/handoff_check.tcl model shift SS $(HANDOFF) $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc \
	    $(HANDOFF_CHECK_BAD)/model_shift_SS.txt FF > $(HANDOFF_CHECK_BAD)/model_shift_SS.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_BAD)/model_shift_SS.log; exit 1; }
	@python3 scripts/handoff_compare.py $(HANDOFF_CHECK_BAD)/view_check_shift.txt $(HANDOFF)/$(FLOW_DESIGN)_integration.sdc $(HANDOFF) \
	    shift SS $(HANDOFF_CHECK)/block_shift_SS.txt $(HANDOFF_CHECK_BAD)/model_shift_SS.txt > $(HANDOFF_CHECK_BAD)/compare_shift.log 2>&1; \
	status=$$?; grep '^FAIL\|^view check' $(HANDOFF_CHECK_BAD)/compare_shift.log | head -5; \
	test $$status -eq 1 && grep -q '^FAIL shift SS scan_in.* ps apart$$' $(HANDOFF_CHECK_BAD)/view_check_shift.txt \
	    && grep -q '^view check: [0-9]* checks failed' $(HANDOFF_CHECK_BAD)/view_check_shift.txt

# the README picture: macros by name, pin edges and the density of the
# placed cells, without routing
floorplan-image: $(FLOW_BUILD)/6_final.odb
	DEF_FILE=$(abspath $(FLOW_BUILD)/6_final.def) IMAGE_FILE=$(abspath $(FLOW_BUILD)/floorplan_full.png) QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -no_splash -exit scripts/handoff_image.tcl > $(FLOW_BUILD)/floorplan_image.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/floorplan_image.log; exit 1; }
	python3 flow/image_palette.py $(FLOW_BUILD)/floorplan_full.png $(FLOW_BUILD)/floorplan.png 7
	@# a picture saved on a busy machine once held the labels alone
	@python3 -c 'import struct, sys; colours = struct.unpack(">I", open(sys.argv[1], "rb").read()[33:37])[0] // 3; \
	    sys.exit(f"floorplan-image: {colours} colours, the layout was not drawn" if colours < 64 else 0)' $(FLOW_BUILD)/floorplan.png
	@ls -l $(FLOW_BUILD)/floorplan.png

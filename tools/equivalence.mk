ifndef FLOW_BUILD
$(error tools/equivalence.mk must be included after flow/flow.mk)
endif

# the folder of the runs; an ECO's build names its own
EQUIVALENCE_BUILD ?= build/eqcheck
EQCHECK_BUILD := $(EQUIVALENCE_BUILD)

# The netlist is taken from NETLIST only when the command line gives it,
# because other includes set their own default. Without it the check takes the
# routed netlist, which the final stage writes beside its database.
ifneq ($(filter command line environment,$(origin NETLIST)),)
EQCHECK_NETLIST := $(NETLIST)
EQCHECK_SOURCE := $(NETLIST)
else
EQCHECK_NETLIST := $(FLOW_BUILD)/6_final.v
EQCHECK_SOURCE := $(FLOW_BUILD)/6_final.odb
endif
EQCHECK_THREADS := 4
EQCHECK_BUDGET ?= 1200
EQCHECK_TIMEOUT ?= 1500
EQCHECK_BAD_CASES := tests/cases/equivalence_bad

# the libraries of synthesis, LVT first for the units, macros last
EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
EQCHECK_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(addprefix $(EQCHECK_LIB_DIR)/,$(addsuffix .lib,$(EQCHECK_MACROS)))
EQCHECK_COMMA := ,
EQCHECK_LIB_LIST := $(subst ' ','$(EQCHECK_COMMA) ',$(patsubst %,'%',$(EQCHECK_LIBS)))

.PHONY: eqcheck eqcheck-bad eqcheck-stages

# The stages come from a synthesis of the same inputs in this folder, so the
# flow's own synthesis writes no stages. The wrapper adds -stages to the
# script's synthesize call, which leaves the netlist unchanged byte for byte.
$(EQCHECK_BUILD)/stages.tcl: tools/equivalence.mk
	@mkdir -p $(@D)
	@printf '%s\n' 'rename synthesize synthesize_plain' \
	'proc synthesize {args} { synthesize_plain {*}$$args -stages $$::env(BUILD_DIR)/stages }' \
	'source $(SYNTH_SCRIPT)' > $@

eqcheck-stages: $(EQCHECK_BUILD)/stages.tcl
	@test -f $(EQCHECK_BUILD)/synth/stages/ladder.txt || rm -f $(EQCHECK_BUILD)/synth/synth.stamp
	@$(MAKE) --no-print-directory -s synth FLOW_BUILD=$(EQCHECK_BUILD)/synth TOOL_THREADS=$(EQCHECK_THREADS) \
	SYNTH='gatesyn $(EQCHECK_BUILD)/stages.tcl'
	@cmp -s $(EQCHECK_BUILD)/synth/synth.v $(FLOW_BUILD)/synth.v || \
	echo "eqcheck: note, the staged synthesis differs from $(FLOW_BUILD)/synth.v, so the stages guide less"

# reference without the scan outputs, which the RTL ties to 0
$(EQCHECK_BUILD)/ref/ref.v: flow-force
	@mkdir -p $(@D)
	@test $(words $(EQCHECK_LIBS)) -eq 19 || { echo "eqcheck: $(words $(EQCHECK_LIBS)) of 19 Liberty files found"; exit 1; }
	@timeout 600 gatesyn ref --top $(FLOW_DESIGN) -G NUM_BANKS=$(NUM_BANKS) $(addprefix -I ,$(FLOW_RTL_INCLUDES)) \
	$(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
	--findings $(@D)/findings.txt -o $@ $(FLOW_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# $(1) netlist, $(2) copy: pinless tap, fill and decap cells go, and the scan
# outputs become internal wires
define eqcheck_copy
	@mkdir -p $(dir $(2))
	@sed -e '/^ [A-Za-z0-9_]* [^ ]* ();$$/d' \
	-e 's/^ output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' -e '/^    scan_out,$$/d' $(1) > $(2)
	@grep -q '^ wire \[[0-9]*:0\] scan_out;$$' $(2) && ! grep -q '^    scan_out' $(2) || \
	{ echo "eqcheck: scan_out of $(1) is not declared as expected"; exit 1; }
endef

# $(1) run folder, $(2) netlist named in the verdict, $(3) pass test on
# $$status and the log
#
# eqcheck refuses a path through the build link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.
define eqcheck_run
	@printf '%s\n' \
	"input_paths:" \
	"  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	"  - ['$(1)/net.v', 'ref/ref.v.boxes']" \
	"verilog_design1_top: '$(FLOW_DESIGN)'" \
	"verilog_design2_top: '$(FLOW_DESIGN)'" \
	"liberty_files: [$(EQCHECK_LIB_LIST)]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['core_clk', 'ring_clk', 'scan_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['synth/stages']" \
	"threads: $(EQCHECK_THREADS)" \
	"budget_wall_s: $(EQCHECK_BUDGET)" \
	"report_json: $(1)/report.json" \
	"log_file: $(1)/eqcheck.log" > $(EQCHECK_BUILD)/$(1).yaml
	@cd -P $(EQCHECK_BUILD) && start=$$(date +%s); \
	timeout $(EQCHECK_TIMEOUT) eqcheck --config $(1).yaml > $(1)/run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $(1)/run.log | tail -1); \
	echo "eqcheck $(1): $${verdict:-no verdict}, exit $$status after $$(( $$(date +%s) - start )) s on $(2), log in $(EQCHECK_BUILD)/$(1)/run.log"; \
	$(3)
endef

# The three clocks need control_rule off, which leaves glitches and clock
# crossings unchecked. Only scan_en is held (at 0), and test_mode stays free.
eqcheck: $(EQCHECK_SOURCE) $(EQCHECK_BUILD)/ref/ref.v eqcheck-stages
	$(call eqcheck_copy,$(EQCHECK_NETLIST),$(EQCHECK_BUILD)/netlist/net.v)
	$(call eqcheck_run,netlist,$(EQCHECK_NETLIST),test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' netlist/run.log)

# $(1) case, its sed recipe and run folder, $(2) the number of lines that the
# recipe must add or change
define eqcheck_bad_netlist
	@mkdir -p $(EQCHECK_BUILD)/$(1)
	@sed -f $(EQCHECK_BAD_CASES)/$(1).sed $(EQCHECK_BUILD)/bad/clean.v > $(EQCHECK_BUILD)/$(1)/net.v
	@test "$$(diff $(EQCHECK_BUILD)/bad/clean.v $(EQCHECK_BUILD)/$(1)/net.v | grep -c '^>')" -eq $(2) || \
	{ echo "eqcheck: $(EQCHECK_BAD_CASES)/$(1).sed did not change exactly $(2) lines of $(EQCHECK_NETLIST)"; exit 1; }
endef

# Passes only when the check proves each bad copy different, exit 1 by its
# verdict: the inverted east0_valid output, and the inverted D input of the
# ring strobe register, whose cone is one gate. The strobe's difference shows
# at a ring output, through the frame register, after a few dozen cycles.
eqcheck-bad: $(EQCHECK_SOURCE) $(EQCHECK_BUILD)/ref/ref.v eqcheck-stages
	$(call eqcheck_copy,$(EQCHECK_NETLIST),$(EQCHECK_BUILD)/bad/clean.v)
	$(call eqcheck_bad_netlist,east0_valid_inverted,1)
	$(call eqcheck_run,east0_valid_inverted,$(EQCHECK_NETLIST) with east0_valid_inverted.sed,\
	test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' east0_valid_inverted/run.log && \
	grep -q 'Found difference for PO: east0_valid' east0_valid_inverted/run.log)
	$(call eqcheck_bad_netlist,strobe_input_inverted,3)
	$(call eqcheck_run,strobe_input_inverted,$(EQCHECK_NETLIST) with strobe_input_inverted.sed,\
	test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' strobe_input_inverted/run.log && \
	grep -q 'Found difference for PO: ring_out_' strobe_input_inverted/run.log)

# The routed netlist against the synthesized netlist of the same sources,
# register by register (names pair, so the proof is strict), with scan_en
# held at 0. An ECO's netlist is proved so against its patched copy's
# synthesis as well as against its RTL above.
define eqcheck_synth_run
	@printf '%s\n' \
	"input_paths:" \
	"  - ['synth_golden/synth.v']" \
	"  - ['$(1)/net.v']" \
	"verilog_design1_top: '$(FLOW_DESIGN)'" \
	"verilog_design2_top: '$(FLOW_DESIGN)'" \
	"liberty_files: [$(EQCHECK_LIB_LIST)]" \
	"registers: paired" \
	"golden_x: free" \
	"clock: ['core_clk', 'ring_clk', 'scan_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"threads: $(EQCHECK_THREADS)" \
	"budget_wall_s: $(EQCHECK_BUDGET)" \
	"report_json: $(1)/report.json" \
	"log_file: $(1)/eqcheck.log" > $(EQCHECK_BUILD)/$(1).yaml
	@cd -P $(EQCHECK_BUILD) && start=$$(date +%s); \
	timeout $(EQCHECK_TIMEOUT) eqcheck --config $(1).yaml > $(1)/run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $(1)/run.log | tail -1); \
	echo "eqcheck $(1): $${verdict:-no verdict}, exit $$status after $$(( $$(date +%s) - start )) s on $(2) against $(FLOW_BUILD)/synth.v, log in $(EQCHECK_BUILD)/$(1)/run.log"; \
	$(3)
endef

$(EQCHECK_BUILD)/synth_golden/synth.v: $(FLOW_BUILD)/synth.v
	@mkdir -p $(@D)
	cp -f $< $@

eqcheck-synth: $(EQCHECK_SOURCE) $(EQCHECK_BUILD)/synth_golden/synth.v
	@mkdir -p $(EQCHECK_BUILD)/synth_pair
	@sed -e '/^ [A-Za-z0-9_]* [^ ]* ();$$/d' $(EQCHECK_NETLIST) > $(EQCHECK_BUILD)/synth_pair/net.v
	$(call eqcheck_synth_run,synth_pair,$(EQCHECK_NETLIST),test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' synth_pair/run.log)

# Passes only when that check proves different a copy of the routed netlist
# in which the credit_clipped flags no longer reach ERRORS bit 5, exit 1 by its
# verdict, at the ERRORS register. Against the RTL reference, whose registers
# are free, such a copy of the release 1.2 ECO netlist ended without a verdict
# after 872 s, since the cut shows at the ports only after a clip and a ring
# read of ERRORS.
EQCHECK_CLIP_CASE := $(EQCHECK_BAD_CASES)/clip_set_cut.awk

eqcheck-bad-synth: $(EQCHECK_SOURCE) $(EQCHECK_BUILD)/synth_golden/synth.v
	@mkdir -p $(EQCHECK_BUILD)/clip_set_cut
	@sed -e '/^ [A-Za-z0-9_]* [^ ]* ();$$/d' $(EQCHECK_NETLIST) > $(EQCHECK_BUILD)/clip_set_cut/clean.v
	@awk -f $(EQCHECK_CLIP_CASE) $(EQCHECK_BUILD)/clip_set_cut/clean.v $(EQCHECK_BUILD)/clip_set_cut/clean.v > $(EQCHECK_BUILD)/clip_set_cut/net.v
	@echo "eqcheck: $(EQCHECK_CLIP_CASE) changed $$(diff $(EQCHECK_BUILD)/clip_set_cut/clean.v $(EQCHECK_BUILD)/clip_set_cut/net.v | grep -c '^>') lines"
	$(call eqcheck_synth_run,clip_set_cut,$(EQCHECK_NETLIST) with clip_set_cut.awk,\
	test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' clip_set_cut/run.log && \
	grep -q 'Found difference for PO: u_config.errors\[5\]' clip_set_cut/run.log)

# the names that the project's make targets use
.PHONY: equivalence equivalence-bad equivalence-synth equivalence-bad-synth eqcheck-synth eqcheck-bad-synth
equivalence: eqcheck
equivalence-bad: eqcheck-bad
equivalence-synth: eqcheck-synth
equivalence-bad-synth: eqcheck-bad-synth

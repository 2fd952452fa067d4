TOOL_THREADS ?= 8

# synthesis reads its settings from the environment (BUILD_DIR, TOP, THREADS,
# NUM_BANKS, RTL_FILES, RTL_INCLUDES, SDC_FILE, EFFORT)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout takes OpenROAD scripts
PNR = laypnr -threads $(TOOL_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# four-state simulation after reset
XCHECK_BUILD := build/xcheck
XCHECK_TIMEOUT ?= 300
XCHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS := $(addprefix $(XCHECK_CELL_DIR)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
XCHECK_RTL = $(FLOW_RTL)
XCHECK_BENCH := $(wildcard model/macros/*.sv) tests/xcheck/kit_cells.sv tests/xcheck/xcheck_tb.sv
XCHECK_SIM = poppy sim --top xcheck_tb --seed 1 --threads 4 -nospecify --timescale 1ns/1ps
XCHECK_BAD_PATCH := tests/cases/xcheck_bad/sent_reset.patch

.PHONY: xcheck xcheck-bad

# $(1) run name, $(2) RTL files, $(3) pass test on $$status and the log
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	@{ printf '%s\n' $(2) $(XCHECK_BENCH); printf -- '-v %s\n' $(XCHECK_CELLS); } > $(XCHECK_BUILD)/$(1).f
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT) $(XCHECK_SIM) -f $(XCHECK_BUILD)/$(1).f > $(XCHECK_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep '^xcheck:\|^XCHECK' $(XCHECK_BUILD)/$(1).log; \
	echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s, log in $(XCHECK_BUILD)/$(1).log"; \
	$(3)
endef

xcheck:
	$(call xcheck_run,xcheck,$(XCHECK_RTL),test $$status -eq 0 && grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/xcheck.log)

# passes only when the check fails on the patched RTL, on the sent totals
xcheck-bad:
	@mkdir -p $(XCHECK_BUILD)/bad
	@patch -s -r - -o - rtl/link_credit.sv < $(XCHECK_BAD_PATCH) > $(XCHECK_BUILD)/bad/link_credit.sv
	$(call xcheck_run,xcheck_bad,$(filter-out rtl/link_credit.sv,$(XCHECK_RTL)) $(XCHECK_BUILD)/bad/link_credit.sv,\
	test $$status -ne 0 && grep -q '^XCHECK FAIL .*blocks_sent' $(XCHECK_BUILD)/xcheck_bad.log)

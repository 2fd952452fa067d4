# scan shift simulation of a netlist
SCAN_BUILD := build/scan
SCAN_TIMEOUT ?= 120
SCAN_PLACED_DB ?= $(FLOW_BUILD)/3_place.odb
SCAN_CHAIN_LIST ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_PNR = laypnr -threads 4 -no_splash -exit
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(addprefix $(SCAN_CELL_DIR)/,$(addprefix asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v \
	SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v) empty.v)
SCAN_BENCH := $(wildcard model/macros/*.sv) tests/scan/scan_shift_tb.sv
SCAN_SIM = poppy sim --top scan_shift_tb --seed 1 --threads 4 -nospecify --timescale 1ns/1ps
SCAN_BAD_CASES := tests/cases/scan_bad
NETLIST ?= $(SCAN_BUILD)/3_place.v
SCAN_BAD_BASE ?= $(SCAN_BUILD)/3_place.v

.PHONY: scan-check scan-check-bad scan-force

# written from the placed database as it stands, which make place rebuilds
$(SCAN_BUILD)/3_place.v: scan-force
	@test -f $(SCAN_PLACED_DB) || { echo "SCAN FAIL no placed database $(SCAN_PLACED_DB)"; exit 1; }
	@if [ ! $@ -nt $(SCAN_PLACED_DB) ] || [ ! $@ -nt tests/scan/write_netlist.tcl ]; then \
		mkdir -p $(@D); \
		SCAN_DB=$(SCAN_PLACED_DB) SCAN_NETLIST=$@ timeout 300 $(SCAN_PNR) tests/scan/write_netlist.tcl \
		> $(SCAN_BUILD)/write_netlist.log 2>&1 || { tail -5 $(SCAN_BUILD)/write_netlist.log; rm -f $@; exit 1; }; \
	fi

# The kit models the RVT cells only. Every LVT and SLVT cell has the function
# of its RVT twin, so the simulated copy takes the RVT names.
#
# The chains are traced in the netlist and compared with the order that the
# stitching stage wrote, and the testbench shifts the stitched lengths.
#
# $(1) run name, $(2) netlist, $(3) pass test on $$status and the logs
define scan_run
	@mkdir -p $(SCAN_BUILD)/$(1)
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(2) $(SCAN_CHAIN_LIST) $(SCAN_BUILD)/$(1)/scan_chains.svh > $(SCAN_BUILD)/$(1)/trace.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
		cat $(SCAN_BUILD)/$(1)/trace.log; \
		grep -q '^SCAN FAIL' $(SCAN_BUILD)/$(1)/trace.log || echo "SCAN FAIL trace: exit $$status"; \
	else \
		grep '^scan chains:\|^stitched order:' $(SCAN_BUILD)/$(1)/trace.log; \
		sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(2) > $(SCAN_BUILD)/$(1)/netlist.v; \
		{ printf '%s\n' $(SCAN_BUILD)/$(1)/netlist.v $(SCAN_BENCH) +incdir+$(SCAN_BUILD)/$(1); \
		  printf -- '-v %s\n' $(SCAN_CELLS); } > $(SCAN_BUILD)/$(1)/sim.f; \
		timeout $(SCAN_TIMEOUT) $(SCAN_SIM) -f $(SCAN_BUILD)/$(1)/sim.f > $(SCAN_BUILD)/$(1)/sim.log 2>&1; \
		status=$$?; \
		grep '^scan:\|^SCAN' $(SCAN_BUILD)/$(1)/sim.log; \
		grep -q '^SCAN ' $(SCAN_BUILD)/$(1)/sim.log || echo "SCAN FAIL simulator exit $$status without a verdict"; \
	fi; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, logs in $(SCAN_BUILD)/$(1)"; \
	$(3)
endef

SCAN_RUN = $(basename $(notdir $(NETLIST)))

scan-check: $(NETLIST)
	$(call scan_run,$(SCAN_RUN),$(NETLIST),test $$status -eq 0 && grep -q '^SCAN PASS ' $(SCAN_BUILD)/$(SCAN_RUN)/sim.log)

# $(1) recipe in $(SCAN_BAD_CASES), which must change the netlist
define scan_bad_netlist
	@mkdir -p $(SCAN_BUILD)/$(1)
	@sed -f $(SCAN_BAD_CASES)/$(1).sed $(SCAN_BAD_BASE) > $(SCAN_BUILD)/$(1)/bad.v
	@changed=$$(diff $(SCAN_BAD_BASE) $(SCAN_BUILD)/$(1)/bad.v | grep -c '^>'); \
	echo "$(1): $$changed netlist lines changed"; test $$changed -gt 0
endef

# passes only when the trace fails on the swapped outputs and on the swapped
# ring flops, and the simulation fails on the ring chain alone
scan-check-bad: $(SCAN_BAD_BASE)
	$(call scan_bad_netlist,scan_out_swap)
	$(call scan_run,scan_out_swap,$(SCAN_BUILD)/scan_out_swap/bad.v,\
	test $$status -ne 0 && grep -q '^SCAN FAIL trace: .*chain 3 ends at scan_out\[4\]' $(SCAN_BUILD)/scan_out_swap/trace.log)
	$(call scan_bad_netlist,ring_flops_swapped)
	$(call scan_run,ring_flops_swapped,$(SCAN_BUILD)/ring_flops_swapped/bad.v,\
	test $$status -ne 0 && grep -q '^SCAN FAIL trace: .*chain 15 leaves the stitched order' $(SCAN_BUILD)/ring_flops_swapped/trace.log)
	$(call scan_bad_netlist,scan_enable)
	$(call scan_run,scan_enable,$(SCAN_BUILD)/scan_enable/bad.v,\
	test $$status -ne 0 && grep -qx 'SCAN FAIL chains 15 of 16' $(SCAN_BUILD)/scan_enable/sim.log)

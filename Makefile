TOP := bawku_tg
NUM_BANKS ?= 2
BUILD := build/$(TOP)
ECO_BUILD ?= build/$(TOP)_eco
SIGNOFF_CONFIG := signoff/$(TOP).toml

export TMPDIR ?= /tmp

.PHONY: all ci test bench coverage mutants early layout-check model signoff signoff-run clean handoff handoff-check handoff-check-bad floorplan-image

all: gds

include tools/tools.mk
include tools/scan.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
include tools/equivalence.mk
-include model/murphi/model.mk

# function checks on the sources
test: bench

# each configuration's runs in folders of their own
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(SIGNOFF_NAME)_bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/$(SIGNOFF_NAME)_coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/$(SIGNOFF_NAME)_mutants

# constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# the routed design: illegal macros, supplies off the grid, unrouted nets,
# router violations and negative slack, each failing unless signoff/pending
# lists it; constraints that match nothing or leave an endpoint open are
# caught by the early check on the placed design, with the same constraints
LAYOUT_CHECKS := macros,grid,routing,slack

layout-check: $(BUILD)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out build/signoff/$(SIGNOFF_NAME)_layout

# The bench must fail on an RTL assertion in two copies of the sources that
# its own checks of the ports accept: a clear of ERRORS bit 5 that wins over
# a clip in the same cycle (clip_wins_clear), the 64 x 64 register files'
# write clock gates left open on idle cycles, and the timer memory's write
# clock gate not held open in reset (both write_clock_gated). The last is the
# mutant that survives sign-off's mutant runs, which simulate a netlist
# without the RTL's assertions.
#
# The cases after them each name a line that a failing run must print instead.
# They move the cycles of the interface manual's reset rules by one, in the RTL
# (west records taken a cycle early or late, the link-credit hold-off ending a
# cycle late, the ready bit a ring cycle late, the core ready about 345 cycles
# late) or in the model (records dropped until a STATUS read has shown the
# core ready, as release 2.0's model did, and a free ring cycle taken as not
# ready).
BENCH_BAD := build/$(TOP)_bench_bad
BENCH_SOURCES := design.json $(sort $(wildcard rtl/*.sv model/*.sv model/macros/*.sv tb/*.sv))
BENCH_BAD_RUNS := build/signoff/$(SIGNOFF_NAME)_bench_bad/bench

.PHONY: bench-bad

# $(1) case, $(2) the file that it edits, $(3) the assertion that must fail, or
# else $(4) a text of the bench's ERROR line that a failing run must show
define bench_bad_run
	rm -rf $(BENCH_BAD)/$(1)
	mkdir -p $(BENCH_BAD)/$(1)/src
	cp --parents $(BENCH_SOURCES) $(BENCH_BAD)/$(1)/src/
	sed -i -f tests/cases/bench_bad/$(1).sed $(BENCH_BAD)/$(1)/src/$(2)
	@! cmp -s $(2) $(BENCH_BAD)/$(1)/src/$(2) || { echo "bench-bad: $(1).sed changed nothing"; exit 1; }
	python3 scripts/copy_design.py design.json $(BENCH_BAD)/$(1)/src $(BENCH_BAD)/$(1)/design.json
	@signoff run $(SIGNOFF_CONFIG) -D design=$(BENCH_BAD)/$(1)/design.json --only bench --out build/signoff/$(SIGNOFF_NAME)_bench_bad \
	    > $(BENCH_BAD)/$(1)/bench.log 2>&1; status=$$?; grep '^FAIL\|^PASS' $(BENCH_BAD)/$(1)/bench.log; \
	cp $(BENCH_BAD_RUNS)/run.*.log $(BENCH_BAD)/$(1)/ 2>/dev/null; \
	test $$status -ne 0 && $(if $(3),grep -q 'Assertion failed in [^ ]*$(3)' $(BENCH_BAD)/$(1)/bench.log,\
	grep -l '^BENCH FAIL' $(BENCH_BAD)/$(1)/run.*.log | xargs -r grep -h '^ERROR: ' | grep -F -m1 -- '$(4)') && \
	echo "bench-bad: $(1) fails the bench on $(or $(3),'$(4)'), as it must"
endef

bench-bad:
	$(call bench_bad_run,clear_wins,rtl/config_decode.sv,clip_wins_clear)
	$(call bench_bad_run,gate_open,rtl/sram_2clk_64x64.sv,write_clock_gated)
	$(call bench_bad_run,timer_gate_shut_in_reset,rtl/sram_2clk_64x64.sv,u_timer.u_ram.write_clock_gated)
	$(call bench_bad_run,records_early,rtl/bawku_tg.sv,,port 1 credit record in cycle R + 257:)
	$(call bench_bad_run,records_late,rtl/event_receiver.sv,,port 0 credit record in cycle R + 258:)
	$(call bench_bad_run,holdoff_late,rtl/config_decode.sv,,port 0 link-credit record in cycle R + 2048:)
	$(call bench_bad_run,ready_sync_late,rtl/ring_node.sv,,write with its last byte taken in cycle R + 261 answered with status 1)
	$(call bench_bad_run,ready_late,rtl/config_decode.sv,,STATUS ready 0 for a last byte taken in cycle)
	$(call bench_bad_run,records_before_status,model/bawku_tg_model.sv,,port 0 credit record in cycle R + 258:)
	$(call bench_bad_run,free_cycle_busy,model/bawku_tg_model.sv,,write with its last byte taken in cycle R + 259 answered with status 0)

CI_STEPS := bench bench-bad xcheck xcheck-bad coverage mutants place early check-floorplan check-floorplan-bad check-floorplan-pins-bad \
	check-bump-sources check-bump-sources-bad final layout-check equivalence equivalence-bad scan-check-final \
	scan-check-bad check-clocks check-clocks-bad check-cells check-cells-bad

ci:
	scripts/run_steps.sh $(CI_STEPS)

# the scan shift simulation on the routed netlist
scan-check-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-check NETLIST=$(FLOW_BUILD)/6_final.v

# The layout from the sources to GDS, its sign-off run, the project's own
# checks and the hand-off views. The steps of an ECO (eco/eco.mk) join these
# only while a change is open.
SIGNOFF_STEPS := gds check-bump-sources check-floorplan-final signoff-run check-clocks check-cells scan-check-final xcheck \
	equivalence equivalence-synth equivalence-bad-synth handoff check-pin-table handoff-check handoff-check-bad \
	handoff-check-bad-shift floorplan-image power-whole-run

# The views' port figures and clock arrivals against those of release 1.2,
# by port group, for the integration notes (doc/integration_changes.rst,
# generated). OLD_HANDOFF holds release 1.2's views after their check, as
# make eco-handoff eco-handoff-check writes them in a checkout of 75f3ffa
# (build/bawku_tg_eco/handoff there); every port's figures go to the build.
OLD_HANDOFF ?= build/release_1_2/handoff
VIEW_CHANGES := doc/integration_changes.rst

.PHONY: view-changes

view-changes: handoff-check
	python3 scripts/view_compare.py $(OLD_HANDOFF) $(HANDOFF) 1.2 2.0 $(VIEW_CHANGES) $(HANDOFF)/view_changes.txt

# power over the whole workload run, for the run records; sign-off judges
# the sustained window alone
.PHONY: power-whole-run

power-whole-run: $(FLOW_BUILD)/6_final.gds
	signoff run signoff/$(TOP)_whole_run.toml --only power --out build/signoff/$(TOP)_whole_run

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# the integration notes' pin table, from the hand-off's pin list of the
# routed layout
PIN_TABLE := doc/integration_pins.rst

.PHONY: pin-table check-pin-table

pin-table: $(HANDOFF)/MANIFEST
	python3 scripts/pin_table.py $(HANDOFF)/pins.txt $(PIN_TABLE)

# the committed table must be that of the layout just built
check-pin-table: $(HANDOFF)/MANIFEST
	python3 scripts/pin_table.py $(HANDOFF)/pins.txt $(HANDOFF)/integration_pins.rst
	cmp $(HANDOFF)/integration_pins.rst $(PIN_TABLE) && echo "pin table: $(PIN_TABLE) matches the layout"

clean:
	rm -rf build/$(TOP) $(ECO_BUILD) build/signoff

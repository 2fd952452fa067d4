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

# The ECO's design and bench checks run on the patched copy (eco-bench, and
# its bad case eco-bench-bad). Its
# stage, which edits the routed layout that final leaves, runs in make signoff
# only, to keep CI near 30 minutes.
CI_STEPS := bench eco-bench eco-bench-bad xcheck xcheck-bad coverage mutants place early check-floorplan check-floorplan-bad check-floorplan-pins-bad \
	check-bump-sources check-bump-sources-bad final layout-check equivalence equivalence-bad scan-check-final \
	scan-check-bad check-clocks check-clocks-bad check-cells check-cells-bad

ci:
	scripts/run_steps.sh $(CI_STEPS)

# the scan shift simulation on the routed netlist
scan-check-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-check NETLIST=$(FLOW_BUILD)/6_final.v

# Release 1.1 from its sources to GDS, its sign-off run and the project's own
# checks; then the ECO of release 1.2 on that layout, the same for it, and the
# hand-off views, which are the ECO layout's.
SIGNOFF_STEPS := gds check-bump-sources check-floorplan-final signoff-run check-clocks check-cells scan-check-final xcheck equivalence \
	eco-gds eco-check-frozen-list eco-check-floorplan-final eco-signoff-run eco-check-clocks eco-check-cells \
	eco-scan-check-final eco-xcheck eco-equivalence eco-equivalence-synth eco-equivalence-bad-eco eco-handoff \
	eco-check-pin-table eco-handoff-check eco-handoff-check-bad eco-handoff-check-bad-shift eco-floorplan-image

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

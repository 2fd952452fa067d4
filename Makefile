TOP := bawku_tg
NUM_BANKS ?= 2
BUILD := build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml

export TMPDIR ?= /tmp

.PHONY: all ci test bench mutants early model signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk

# function checks on the sources
test: bench

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

CI_STEPS := bench xcheck xcheck-bad mutants place early check-floorplan check-floorplan-bad

ci:
	scripts/run_steps.sh $(CI_STEPS)

clean:
	rm -rf build/$(TOP) build/signoff

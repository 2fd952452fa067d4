# The bench's run list and its runs at clock relations beyond it, built once
# by the simulator in its two-state mode, as sign-off builds it, with the kit
# cells of the four-state check and the pick's bound monitor, which sign-off's
# bench leaves out because it reaches inside the design
RELATIONS_BUILD := build/relations
RELATIONS_LIST := tests/cases/bench_relations.txt
RELATIONS_BAD_LIST := tests/cases/bench_relations_bad.txt
RELATIONS_JOBS ?= 6
RELATIONS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RELATIONS_MONITOR := tb/pick_bound_check.sv
RELATIONS_SOURCES = tests/xcheck/kit_cells.sv $(XCHECK_CELLS) $(FLOW_RTL) $(RELATIONS_BENCH_FILES) $(RELATIONS_MONITOR)
RELATIONS_SIM = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 8
RELATIONS_BAD_PATCHES = $(sort $(shell grep -v '^\#' $(RELATIONS_BAD_LIST) | awk '{ print $$1 }'))

.PHONY: bench-relations bench-relations-bad

# $(1) build folder, $(2) sources
define relations_build
	@mkdir -p $(1)
	$(RELATIONS_SIM) --top-module bawku_tg_tb --Mdir $(1)/obj -o bench -Irtl -Imodel -Itb $(2) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(RELATIONS_BUILD)/obj/bench: $(RELATIONS_SOURCES)
	$(call relations_build,$(RELATIONS_BUILD),$^)

$(RELATIONS_BUILD)/runs.txt: design.json $(RELATIONS_LIST) scripts/run_list.py
	@mkdir -p $(RELATIONS_BUILD)
	python3 scripts/run_list.py design.json > $@.part
	grep -v '^#' $(RELATIONS_LIST) | grep . >> $@.part
	mv $@.part $@

bench-relations: $(RELATIONS_BUILD)/obj/bench $(RELATIONS_BUILD)/runs.txt
	scripts/bench_relations.sh $< $(RELATIONS_BUILD)/runs.txt $(RELATIONS_BUILD) $(RELATIONS_JOBS)

# the bench built with each bad patch to the pick
$(RELATIONS_BUILD)/bad/%/obj/bench: $(RELATIONS_SOURCES) tests/cases/pick_bad/%.patch
	@rm -rf $(RELATIONS_BUILD)/bad/$*
	@mkdir -p $(RELATIONS_BUILD)/bad/$*
	@patch -s -r - -o - rtl/bank_pick.sv < tests/cases/pick_bad/$*.patch > $(RELATIONS_BUILD)/bad/$*/bank_pick.sv \
	    || { echo "bench-relations-bad: $*.patch does not apply to rtl/bank_pick.sv"; exit 1; }
	@! cmp -s rtl/bank_pick.sv $(RELATIONS_BUILD)/bad/$*/bank_pick.sv || { echo "bench-relations-bad: $*.patch changed nothing"; exit 1; }
	$(call relations_build,$(RELATIONS_BUILD)/bad/$*,$(patsubst rtl/bank_pick.sv,$(RELATIONS_BUILD)/bad/$*/bank_pick.sv,$(RELATIONS_SOURCES)))

bench-relations-bad: $(foreach patch,$(RELATIONS_BAD_PATCHES),$(RELATIONS_BUILD)/bad/$(patch)/obj/bench) $(RELATIONS_BUILD)/runs.txt
	scripts/bench_relations_bad.sh $(RELATIONS_BAD_LIST) $(RELATIONS_BUILD)/runs.txt $(RELATIONS_BUILD)/bad $(RELATIONS_JOBS)

# The bench built at ten banks, the most that the RTL builds, for the runs of
# tests/cases/bench_ten_banks.txt. The bench takes its bank count from ID, so
# every run must also report the pick's bound monitor of bank 9
RELATIONS_TEN_BUILD := build/relations_ten
RELATIONS_TEN_LIST := tests/cases/bench_ten_banks.txt

.PHONY: bench-ten-banks

# the design's own default of NUM_BANKS is set to ten in a copy, since the
# bench instantiates it as sign-off does, with no parameter of its own
$(RELATIONS_TEN_BUILD)/bawku_tg.sv: rtl/bawku_tg.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int NUM_BANKS = \)2$$/\110/' $< > $@
	@! cmp -s $< $@ || { echo "bench-ten-banks: NUM_BANKS default not found in $<"; exit 1; }

$(RELATIONS_TEN_BUILD)/obj/bench: $(RELATIONS_SOURCES) $(RELATIONS_TEN_BUILD)/bawku_tg.sv
	$(call relations_build,$(RELATIONS_TEN_BUILD),$(patsubst rtl/bawku_tg.sv,$(RELATIONS_TEN_BUILD)/bawku_tg.sv,$(RELATIONS_SOURCES)))

bench-ten-banks: $(RELATIONS_TEN_BUILD)/obj/bench $(RELATIONS_TEN_LIST)
	scripts/bench_relations.sh $< $(RELATIONS_TEN_LIST) $(RELATIONS_TEN_BUILD) $(RELATIONS_JOBS)
	@for log in $(RELATIONS_TEN_BUILD)/runs/*.log; do \
	    grep -q '^pick bound: bank 9,' $$log || { echo "bench-ten-banks: $$log reports no bank 9"; exit 1; }; \
	done; echo "bench-ten-banks: every run reports ten banks"

# The bench at clock relations beyond its run list, built once by the
# simulator in its two-state mode, as sign-off builds it, with the kit cells
# of the four-state check
RELATIONS_BUILD := build/relations
RELATIONS_LIST := tests/cases/bench_relations.txt
RELATIONS_JOBS ?= 6
RELATIONS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RELATIONS_SOURCES = tests/xcheck/kit_cells.sv $(XCHECK_CELLS) $(FLOW_RTL) $(RELATIONS_BENCH_FILES)
RELATIONS_SIM = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 8

.PHONY: bench-relations

$(RELATIONS_BUILD)/obj/bench: $(RELATIONS_SOURCES)
	@mkdir -p $(RELATIONS_BUILD)
	$(RELATIONS_SIM) --top-module bawku_tg_tb --Mdir $(RELATIONS_BUILD)/obj -o bench -Irtl -Imodel -Itb $^ \
	    > $(RELATIONS_BUILD)/build.log 2>&1 || { tail -20 $(RELATIONS_BUILD)/build.log; exit 1; }

bench-relations: $(RELATIONS_BUILD)/obj/bench
	scripts/bench_relations.sh $< $(RELATIONS_LIST) $(RELATIONS_BUILD) $(RELATIONS_JOBS)

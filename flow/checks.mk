CHECK_DEF ?= $(FLOW_BUILD)/6_final.def
CHECK_SPEF ?= $(FLOW_BUILD)/6_final.spef
CHECK_NETLIST ?= $(FLOW_BUILD)/synth.v
CLOCK_REPORTS := $(FLOW_BUILD)/clocks
CLOCKS_BAD := $(FLOW_BUILD)/clocks_bad
CELLS_BAD := $(FLOW_BUILD)/cells_bad
CELLS_BAD_CASES := tests/cases/cells_bad
HOLD_RECORDS ?= $(FLOW_BUILD)
HOLD_STAGES ?= cts cts_shift grt eco eco_shift
SHIFT_HOLD_STAGES ?= eco_shift
SHIFT_HOLD_BAD := $(FLOW_BUILD)/shift_hold_bad
CELL_REPORT = HOLD_STAGES="$(HOLD_STAGES)" $(FLOW_TCL) scripts/cell_report.tcl

.PHONY: check-clocks check-clocks-bad check-cells check-cells-bad check-shift-hold check-shift-hold-bad

# One session per corner, because the clock figures of a session with two
# corners mix them; the four run side by side. Every report is removed
# first, so that a session that stops early leaves nothing stale for the
# skew table.
check-clocks: $(CHECK_DEF)
	@mkdir -p $(CLOCK_REPORTS); \
	for mode in func shift; do for corner in SS FF; do \
	    report=$(CLOCK_REPORTS)/$${mode}_$$corner; rm -f $$report.txt $$report.status; \
	    { $(FLOW_TCL) scripts/clock_report.tcl $$mode $$corner $(CHECK_DEF) $(CHECK_SPEF) $$report.txt > $$report.log 2>&1; \
	      echo $$? > $$report.status; } & \
	done; done; wait; status=0; \
	for mode in func shift; do for corner in SS FF; do \
	    report=$(CLOCK_REPORTS)/$${mode}_$$corner; test "$$(cat $$report.status)" = 0 || status=1; \
	    echo "$$mode $$corner:"; grep '^FAIL\|^clock report: [a0-9]\|^Error' $$report.log || tail -3 $$report.log; \
	done; done; \
	python3 scripts/skew_table.py $(CLOCK_REPORTS) $(FLOW_BUILD)/skew_table.rst || status=1; \
	exit $$status

# hold cells are counted from the records that the stages write
check-cells: $(CHECK_DEF)
	$(CELL_REPORT) $(CHECK_DEF) $(CHECK_NETLIST) $(HOLD_RECORDS) $(FLOW_BUILD)/cells.txt > $(FLOW_BUILD)/cells.log 2>&1; \
	status=$$?; grep '^figure\|%\|^PASS\|^FAIL\|^    \|^cell report\|^Error' $(FLOW_BUILD)/cells.log; exit $$status

# The bad layouts are made from the good one by the recipes in tests/cases.
# The clock check must fail on the cand offset and on the macro clock pins'
# slew; it runs on placement parasitics there, because the extracted SPEF
# describes the good nets.
check-clocks-bad: $(CHECK_DEF)
	@mkdir -p $(CLOCKS_BAD)
	$(FLOW_TCL) tests/cases/clocks_bad/cand_nominal.tcl $(CHECK_DEF) $(CLOCKS_BAD)/bad.def > $(CLOCKS_BAD)/recipe.log 2>&1 \
	    || { tail -3 $(CLOCKS_BAD)/recipe.log; exit 1; }
	@grep '^cand_nominal:' $(CLOCKS_BAD)/recipe.log
	@rm -f $(CLOCKS_BAD)/func_SS.txt; \
	$(FLOW_TCL) scripts/clock_report.tcl func SS $(CLOCKS_BAD)/bad.def estimate $(CLOCKS_BAD)/func_SS.txt > $(CLOCKS_BAD)/func_SS.log 2>&1; \
	status=$$?; grep '^FAIL\|^clock report: [0-9]' $(CLOCKS_BAD)/func_SS.log; \
	test $$status -eq 1 && grep -q '^FAIL cand offset' $(CLOCKS_BAD)/func_SS.txt && grep -q '^FAIL gated macro clock pins' $(CLOCKS_BAD)/func_SS.txt \
	    && grep -q '^clock report: [0-9]* checks failed' $(CLOCKS_BAD)/func_SS.txt

# $(1) case, with its records in a folder of that name, $(2) DEF, $(3) the
# check that must fail
define cells_bad_run
	@rm -f $(CELLS_BAD)/$(1)/cells.txt; \
	$(CELL_REPORT) $(2) $(CHECK_NETLIST) $(CELLS_BAD)/$(1) $(CELLS_BAD)/$(1)/cells.txt > $(CELLS_BAD)/$(1)/cells.log 2>&1; \
	status=$$?; echo "$(1):"; grep '^FAIL\|^cell report: [0-9]' $(CELLS_BAD)/$(1)/cells.log; \
	test $$status -eq 1 && grep -q '^FAIL $(3)' $(CELLS_BAD)/$(1)/cells.txt && grep -q '^cell report: [0-9]* checks failed' $(CELLS_BAD)/$(1)/cells.txt
endef

# The cell check must fail on the share when a late ECO round's delay cells
# push it over the limit, on the names when a record leaves cells out, and
# on the records when one is missing.
check-cells-bad: $(CHECK_DEF)
	@rm -rf $(CELLS_BAD); mkdir -p $(CELLS_BAD)
	$(FLOW_TCL) $(CELLS_BAD_CASES)/late_delay_cells.tcl $(CHECK_DEF) $(HOLD_RECORDS) $(CELLS_BAD)/bad.def $(CELLS_BAD)/late_delay_cells \
	    > $(CELLS_BAD)/recipe.log 2>&1 || { tail -3 $(CELLS_BAD)/recipe.log; exit 1; }
	@grep '^late_delay_cells:' $(CELLS_BAD)/recipe.log
	$(call cells_bad_run,late_delay_cells,$(CELLS_BAD)/bad.def,hold-cell area)
	@mkdir -p $(CELLS_BAD)/cts_shift_short; cp $(HOLD_RECORDS)/hold_cells_*.txt $(CELLS_BAD)/cts_shift_short/
	@sed -f $(CELLS_BAD_CASES)/cts_shift_short.sed $(HOLD_RECORDS)/hold_cells_cts_shift.txt > $(CELLS_BAD)/cts_shift_short/hold_cells_cts_shift.txt
	@left=$$(( $$(wc -l < $(HOLD_RECORDS)/hold_cells_cts_shift.txt) - $$(wc -l < $(CELLS_BAD)/cts_shift_short/hold_cells_cts_shift.txt) )); \
	echo "cts_shift_short: $$left cells left out of the record"; test $$left -gt 0
	$(call cells_bad_run,cts_shift_short,$(CHECK_DEF),cells named as hold cells but in no record)
	@mkdir -p $(CELLS_BAD)/eco_missing; cp $(HOLD_RECORDS)/hold_cells_*.txt $(CELLS_BAD)/eco_missing/
	@rm $(CELLS_BAD)/eco_missing/hold_cells_eco.txt
	$(call cells_bad_run,eco_missing,$(CHECK_DEF),hold-cell records)

# $(1) folder of the figure records. Each stage of SHIFT_HOLD_STAGES writes
# its worst shift hold at each corner once it has routed its repair; a
# missing record, one older than the stage's database, or a negative figure
# fails.
define shift_hold_run
	status=0; for stage in $(SHIFT_HOLD_STAGES); do \
	    record=$(1)/shift_hold_$$stage.txt; \
	    if test ! -s $$record || test $$record -ot $(FLOW_BUILD)/5_4_eco_shift.odb; then \
	        echo "FAIL shift hold, $$stage: $$record is missing or older than the layout"; status=1; continue; fi; \
	    awk -v stage=$$stage 'NF != 2 || $$2 !~ /^-?[0-9.]+$$/ { print "FAIL shift hold, " stage ": unreadable line " NR ": " $$0; bad = 1; next } \
	        { line = line sprintf(" %s %+.1f ps", $$1, $$2); if ($$2 < 0) bad = 1 } \
	        END { if (NR == 0) bad = 1; print (bad ? "FAIL" : "PASS") " shift hold, " stage ":" line; exit bad }' $$record || status=1; \
	done; exit $$status
endef

check-shift-hold: $(FLOW_BUILD)/5_3_eco.odb
	@$(call shift_hold_run,$(HOLD_RECORDS))

# must fail on the records with one figure made negative
check-shift-hold-bad: $(FLOW_BUILD)/5_3_eco.odb
	@rm -rf $(SHIFT_HOLD_BAD); mkdir -p $(SHIFT_HOLD_BAD)
	@for stage in $(SHIFT_HOLD_STAGES); do \
	    sed '1s/ [-0-9.]*$$/ -0.1/' $(HOLD_RECORDS)/shift_hold_$$stage.txt > $(SHIFT_HOLD_BAD)/shift_hold_$$stage.txt; done
	@( $(call shift_hold_run,$(SHIFT_HOLD_BAD)) ) > $(SHIFT_HOLD_BAD)/check.log 2>&1; \
	status=$$?; cat $(SHIFT_HOLD_BAD)/check.log; \
	test $$status -ne 0 && grep -q '^FAIL shift hold, .* -0.1 ps' $(SHIFT_HOLD_BAD)/check.log

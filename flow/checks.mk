CHECK_DEF ?= $(FLOW_BUILD)/6_final.def
CHECK_SPEF ?= $(FLOW_BUILD)/6_final.spef
CHECK_NETLIST ?= $(FLOW_BUILD)/synth.v
CLOCK_REPORTS := $(FLOW_BUILD)/clocks
CLOCKS_BAD := $(FLOW_BUILD)/clocks_bad
CELLS_BAD := $(FLOW_BUILD)/cells_bad

.PHONY: check-clocks check-clocks-bad check-cells check-cells-bad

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

check-cells: $(CHECK_DEF)
	$(FLOW_TCL) scripts/cell_report.tcl $(CHECK_DEF) $(CHECK_NETLIST) $(FLOW_BUILD)/cells.txt > $(FLOW_BUILD)/cells.log 2>&1; \
	status=$$?; grep '^figure\|%\|^PASS\|^FAIL\|^    \|^cell report\|^Error' $(FLOW_BUILD)/cells.log; exit $$status

# The bad layouts are made from the good one by the recipes in tests/cases.
# The clock check must fail on the cand offset; it runs on placement
# parasitics there, because the extracted SPEF describes the good nets.
check-clocks-bad: $(CHECK_DEF)
	@mkdir -p $(CLOCKS_BAD)
	$(FLOW_TCL) tests/cases/clocks_bad/cand_nominal.tcl $(CHECK_DEF) $(CLOCKS_BAD)/bad.def > $(CLOCKS_BAD)/recipe.log 2>&1 \
	    || { tail -3 $(CLOCKS_BAD)/recipe.log; exit 1; }
	@grep '^cand_nominal:' $(CLOCKS_BAD)/recipe.log
	@rm -f $(CLOCKS_BAD)/func_SS.txt; \
	$(FLOW_TCL) scripts/clock_report.tcl func SS $(CLOCKS_BAD)/bad.def estimate $(CLOCKS_BAD)/func_SS.txt > $(CLOCKS_BAD)/func_SS.log 2>&1; \
	status=$$?; grep '^FAIL\|^clock report: [0-9]' $(CLOCKS_BAD)/func_SS.log; \
	test $$status -eq 1 && grep -q '^FAIL cand offset' $(CLOCKS_BAD)/func_SS.txt && grep -q '^clock report: [0-9]* checks failed' $(CLOCKS_BAD)/func_SS.txt

# the cell check must fail on the hold-buffer share
check-cells-bad: $(CHECK_DEF)
	@mkdir -p $(CELLS_BAD)
	$(FLOW_TCL) tests/cases/cells_bad/hold_share.tcl $(CHECK_DEF) $(CELLS_BAD)/bad.def > $(CELLS_BAD)/recipe.log 2>&1 \
	    || { tail -3 $(CELLS_BAD)/recipe.log; exit 1; }
	@grep '^hold_share:' $(CELLS_BAD)/recipe.log
	@rm -f $(CELLS_BAD)/cells.txt; \
	$(FLOW_TCL) scripts/cell_report.tcl $(CELLS_BAD)/bad.def $(CHECK_NETLIST) $(CELLS_BAD)/cells.txt > $(CELLS_BAD)/cells.log 2>&1; \
	status=$$?; grep '^FAIL\|^cell report: [0-9]' $(CELLS_BAD)/cells.log; \
	test $$status -eq 1 && grep -q '^FAIL hold-buffer area' $(CELLS_BAD)/cells.txt && grep -q '^cell report: [0-9]* checks failed' $(CELLS_BAD)/cells.txt

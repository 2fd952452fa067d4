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
include tools/relations.mk
include tools/pick.mk
-include model/murphi/model.mk
-include model/pointers/pointers.mk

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

# Bad cases of the bench. Each copy of the sources breaks one rule, and the
# bench's run that is named with it must fail, on an RTL assertion or on an
# ERROR line of the bench that names the rule. Each case runs that run alone,
# in a sign-off folder of its own, so the cases run side by side.
#
# The assertion cases: a clear of ERRORS bit 5 that wins over a clip in the
# same cycle (clip_wins_clear), the 64 x 64 register files' write clock gates
# left open on idle cycles, the timer memory's write clock gate not held open
# in reset (write_clock_gated), and the CCT clock gates' test enable
# inverted (clock_gated). The last two change no output at the pins and
# survive sign-off's mutant runs, which simulate a netlist without the RTL's
# assertions.
#
# The reset cases move a cycle of the interface manual's reset rules by one,
# in the RTL (west records taken a cycle early or late, the link-credit
# hold-off ending a cycle late, the ready bit a ring cycle late, the core
# ready about 345 cycles late) or in the model (records dropped until a
# STATUS read has shown the core ready, as release 2.0's model did, and a
# free ring cycle taken as not ready).
#
# The credit_clipped cases: a grant charging before it adds the pending
# credit, ERRORS cleared by a ring reset alone, each kind of memory slot
# adding credit without setting the bit, a QP_STATE write setting it for the
# credit that it discards, and the model counting one grant too few ahead of
# a record. The drain cases put back release 2.2's drain of the used entries,
# which drops records within the acceptance rate and does not apply to
# release 2.2's own sources. A second leaves the records' bookings out of the withhold, so a half granted
# in every cycle drops records within the acceptance rate. A drain that
# always takes the credit table first drops a BECN of drain_rate's pattern d.
# A record that merges and still books a cycle, and a half's fixed cycle
# kept against a cycle booked for the other half, each cost the granted QP
# of rich_refresh a cycle of its exact window; the workload's power window
# misses a descriptor only with both. The test-mode
# cases tie either clock mux's scan clock input to 0.
#
# The cases of release 2.4's mend put back release 2.3's judgement of a
# record that is to merge, which looks neither at the accesses of t + 1 nor at
# grant_q and is never made again (records_judged_once), and leave out the
# second judgement alone (record_second_judgement_off). The first drops
# records of record_renew with x's records four cycles apart. Since a record
# books in t + 1 whenever its half withholds that cycle, only a CCTI sweep
# step or ring access of its QP in t + 2 reaches the second judgement.
# merge_cleared makes a ring read there, between two records of its QP, and
# without the second judgement the zero-delay QP of the half keeps the grant
# cycle that the later record withholds. A drain that passes over no QP
# (drain_pass_over_off) and a booked slot that a reload takes without a new
# booking (slot_rebook_off) each give a QP of zero_delay a grant one cycle
# early. A record that merges whatever its
# half withholds in t + 1 (next_slot_merge) drops the last record of
# record_renew's burst behind two records for one QP. A drain that takes
# every credit entry for one with a record on its way (credit_always_coming)
# waits for a withheld slot, so rich_drain's QP, dry, is not granted in t + 9. A second judgement that always finds the entry ahead
# has no case: it differs from the sources only when the record that the
# first judgement merged behind was dropped, which no cycle-exact window
# allows.
#
# Two cases cap the three-bit credit level that a refresh sets, at three
# (level_three, release 2.4's level without its extra credit row) and at four
# (level_four). In handover's exact case the first QP, granted alone from
# t + 9, has no level left for its fourth or fifth grant before the refresh
# of its first reaches the pick, and loses t + 12 to t + 14 or t + 13 and
# t + 14. Two more are whole-vector copies of mutants that survived the 2.5
# run's mutant check on one QP or entry: a stays bit that is never set for a
# QP granted in the pick's cycle (stays_three_off) costs handover's first QP
# t + 11 and t + 14, and credit entry 6 taken as an even QP's by both halves'
# drain searches (entry_six_even) drops records of drain_rate's pattern c
# to the odd half of bank 1.
#
# Two cases put back faults of release 2.2: the ring node's reply words
# cleared by a core reset, which the ring side can still take as a done
# answer (reply_words_reset), and a sweep that keeps a single flag for the
# ticks that come while it runs (sweep_tick_flag).
#
# The bad cases of the pick need the pick's bound monitor, which only the
# project's own build of the bench holds, so they run in make
# bench-relations-bad (tests/cases/bench_relations_bad.txt).
BENCH_BAD := build/$(TOP)_bench_bad
BENCH_SOURCES := design.json $(sort $(wildcard rtl/*.sv model/*.sv model/macros/*.sv tb/*.sv))
BENCH_BAD_JOBS ?= 8
BENCH_BAD_CASES :=
comma := ,

.PHONY: bench-bad

# $(1) case, $(2) the file that it edits, $(3) the test of the run that must
# fail, $(4) the assertion that must fail, or else $(5) a text of the ERROR
# line that the run must show, and $(6) the case's sed script or patch when it
# is not tests/cases/bench_bad/$(1).sed. A patch goes through standard output,
# since patch creates no file on a path through a link such as build/
bench_bad_edit = $(if $(filter %.patch,$(1)),patch -s -r - -o - $(2) < $(1) > $(2).patched && mv $(2).patched $(2),\
	sed -i -f $(1) $(2))

define bench_bad_case
BENCH_BAD_CASES += $(1)

.PHONY: bench-bad-$(1)

bench-bad-$(1):
	@rm -rf $(BENCH_BAD)/$(1) build/signoff/$(SIGNOFF_NAME)_bench_bad_$(1)
	@mkdir -p $(BENCH_BAD)/$(1)/src
	@cp --parents $(BENCH_SOURCES) $(BENCH_BAD)/$(1)/src/
	@$(call bench_bad_edit,$(or $(6),tests/cases/bench_bad/$(1).sed),$(BENCH_BAD)/$(1)/src/$(2)) \
	    || { echo "bench-bad: $(or $(6),tests/cases/bench_bad/$(1).sed) does not apply to $(2)"; exit 1; }
	@! cmp -s $(2) $(BENCH_BAD)/$(1)/src/$(2) || { echo "bench-bad: $(or $(6),tests/cases/bench_bad/$(1).sed) changed nothing"; exit 1; }
	@python3 scripts/copy_design.py design.json $(BENCH_BAD)/$(1)/src $(BENCH_BAD)/$(1)/design.json $(3)
	@signoff run $(SIGNOFF_CONFIG) -D design=$(BENCH_BAD)/$(1)/design.json --only bench \
	    --out build/signoff/$(SIGNOFF_NAME)_bench_bad_$(1) > $(BENCH_BAD)/$(1)/bench.log 2>&1; status=$$$$?; \
	cp build/signoff/$(SIGNOFF_NAME)_bench_bad_$(1)/bench/run.*.log $(BENCH_BAD)/$(1)/ 2>/dev/null; \
	test $$$$status -ne 0 && $(if $(4),grep -q 'Assertion failed in [^ ]*$(4)' $(BENCH_BAD)/$(1)/bench.log,\
	grep -l '^BENCH FAIL' $(BENCH_BAD)/$(1)/run.*.log | xargs -r grep -h '^ERROR: ' | grep -F -q -- '$(5)') \
	    && echo "bench-bad: $(1) fails the bench in test=$(3) on $(or $(4),'$(5)'), as it must" \
	    || { echo "bench-bad: $(1) does not fail test=$(3) on $(or $(4),'$(5)'); see $(BENCH_BAD)/$(1)"; exit 1; }
endef

$(eval $(call bench_bad_case,clear_wins,rtl/config_decode.sv,stall+clip,clip_wins_clear))
$(eval $(call bench_bad_case,gate_open,rtl/sram_2clk_64x64.sv,workload,write_clock_gated))
$(eval $(call bench_bad_case,timer_gate_shut_in_reset,rtl/sram_2clk_64x64.sv,resets,u_timer.u_ram.write_clock_gated))
$(eval $(call bench_bad_case,cct_test_enable_inverted,rtl/sram_1p_128x64.sv,workload,u_cct_ram.clock_gated))
$(eval $(call bench_bad_case,records_early,rtl/bawku_tg.sv,resets,,port 1 credit record in cycle R + 257:))
$(eval $(call bench_bad_case,records_late,rtl/event_receiver.sv,resets,,port 0 credit record in cycle R + 258:))
$(eval $(call bench_bad_case,holdoff_late,rtl/config_decode.sv,resets,,port 0 link-credit record in cycle R + 2048:))
$(eval $(call bench_bad_case,ready_sync_late,rtl/ring_node.sv,resets,,write with its last byte taken in cycle R + 261 answered with status 1))
$(eval $(call bench_bad_case,ready_late,rtl/config_decode.sv,resets,,STATUS ready 0 for a last byte taken in cycle))
$(eval $(call bench_bad_case,records_before_status,model/bawku_tg_model.sv,resets,,port 0 credit record in cycle R + 258:))
$(eval $(call bench_bad_case,free_cycle_busy,model/bawku_tg_model.sv,resets,,write with its last byte taken in cycle R + 259 answered with status 0))
$(eval $(call bench_bad_case,grant_charge_first,rtl/qp_state.sv,stall+clip,,after a record of 65$(comma)535 pending at a grant of credit 1$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,ring_reset_clears_errors,rtl/bawku_tg.sv,stall+clip,,after a ring reset alone$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,read_slot_no_clip,rtl/qp_state.sv,stall+clip,,after a ring read of QP_STATE past 65$(comma)535$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,reload_slot_no_clip,rtl/qp_state.sv,stall+clip,,after a reload past 65$(comma)535$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,drain_slot_no_clip,rtl/qp_state.sv,stall+clip,,after a drain past 65$(comma)535$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,sweep_slot_no_clip,rtl/qp_state.sv,stall+clip,,after a CCTI sweep step past 65$(comma)535$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,port_slot_no_clip,rtl/qp_state.sv,stall+clip,,after a port change past 65$(comma)535$(comma) bit 5 expected 1))
$(eval $(call bench_bad_case,state_write_clips,rtl/qp_state.sv,stall+clip,,after a QP_STATE write over pending credit of 65$(comma)535$(comma) bit 5 expected 0))
$(eval $(call bench_bad_case,model_grants_short,model/bawku_tg_model.sv,stall+clip,,read 0x000002 gave 0x0000000000000000$(comma) expected 0x0000000000000020))
$(eval $(call bench_bad_case,drain_used_entries,rtl/qp_state.sv,drain_rate,,records dropped))
$(eval $(call bench_bad_case,records_unbooked,rtl/bank.sv,drain_rate,,records dropped))
$(eval $(call bench_bad_case,drain_credit_first,rtl/qp_state.sv,drain_rate,,after pattern d to half 0 of bank 0$(comma) records dropped))
$(eval $(call bench_bad_case,records_all_booked,rtl/bank.sv,rich_refresh,,times in cycles t to t + 30 after two credit records for qp))
$(eval $(call bench_bad_case,fixed_cycle_kept,rtl/bank.sv,rich_refresh,,of the other half in cycle t = ))
$(eval $(call bench_bad_case,fixed_cycle_kept_all_booked,rtl/bank.sv,workload,,of the power window with one descriptor$(comma) the first without in cycle))
$(eval $(call bench_bad_case,core_mux_scan_clock_tied,rtl/bawku_tg.sv,scan_mode,,STATUS ready 0 for a last byte taken in cycle))
$(eval $(call bench_bad_case,ring_mux_scan_clock_tied,rtl/bawku_tg.sv,scan_mode,,no answer to a STATUS read after reset))
$(eval $(call bench_bad_case,reply_words_reset,rtl/ring_node.sv,reset_read,,answered done with 0x0000000000000000$(comma) the register held))
$(eval $(call bench_bad_case,sweep_tick_flag,rtl/bank.sv,ccti_tick,,tick periods lowered the index of qp))
$(eval $(call bench_bad_case,records_judged_once,rtl/bank.sv,record_renew,,4 cycles apart to half 0 of bank 0$(comma) records dropped))
$(eval $(call bench_bad_case,record_second_judgement_off,rtl/bank.sv,merge_cleared,,merge_cleared: qp 0x050 granted in t + 5))
$(eval $(call bench_bad_case,drain_pass_over_off,rtl/qp_state.sv,zero_delay,,descriptor for qp 0x08d$(comma) none expected))
$(eval $(call bench_bad_case,slot_rebook_off,rtl/bank.sv,zero_delay,,descriptor for qp 0x15e$(comma) none expected))
$(eval $(call bench_bad_case,next_slot_merge,rtl/bank.sv,record_renew,,2 cycles apart before the burst to half 0 of bank 0$(comma) records dropped))
$(eval $(call bench_bad_case,credit_always_coming,rtl/qp_state.sv,rich_drain,,rich_drain: qp 0x016 not granted in t + 9$(comma)))
$(eval $(call bench_bad_case,level_three,rtl/qp_state.sv,handover,,handover: qp 0x070 not granted in t + 12$(comma) t + 13$(comma) t + 14$(comma) t + 19$(comma) t + 20$(comma)))
$(eval $(call bench_bad_case,level_four,rtl/qp_state.sv,handover,,handover: qp 0x070 not granted in t + 13$(comma) t + 14$(comma) t + 20$(comma)))
$(eval $(call bench_bad_case,stays_three_off,rtl/bank_pick.sv,handover,,handover: qp 0x070 not granted in t + 11$(comma) t + 14$(comma)))
$(eval $(call bench_bad_case,entry_six_even,rtl/qp_state.sv,drain_rate,,drain_rate: ERRORS 0x02 after pattern c to half 1 of bank 1$(comma) records dropped))

bench-bad:
	@$(MAKE) --no-print-directory -j $(BENCH_BAD_JOBS) $(addprefix bench-bad-,$(BENCH_BAD_CASES))

# CI takes eight cases, one round of jobs, to stay within its half hour:
# release 2.0's three and one or two of each new group. make signoff takes
# every case
BENCH_BAD_CI_CASES := clear_wins gate_open timer_gate_shut_in_reset records_late free_cycle_busy grant_charge_first \
	ring_reset_clears_errors core_mux_scan_clock_tied

.PHONY: bench-bad-ci

bench-bad-ci:
	@$(MAKE) --no-print-directory -j $(BENCH_BAD_JOBS) $(addprefix bench-bad-,$(BENCH_BAD_CI_CASES))

# Unit bench of the pick with the grant arbiter at two banks, run by the
# simulator. Every QP's wait is checked against the interface manual's
# scheduling bound, over the number of ready QPs per bank, each phase of the
# fixed withhold, sustained and burst withholds, reloads and class refusals.
PICK_BUILD := build/pick
PICK_RTL := rtl/grant_arbiter.sv
PICK_BENCH := tests/pick/pick_tb.sv

.PHONY: pick-sweep pick-sweep-bad

pick-sweep:
	$(call pick_run,$(PICK_BUILD)/sweep,rtl/bank_pick.sv)
	@grep '^PICK' $(PICK_BUILD)/sweep/sweep.log || true
	@echo "pick-sweep: exit $$(cat $(PICK_BUILD)/sweep/status) after $$(cat $(PICK_BUILD)/sweep/seconds) s, log in $(PICK_BUILD)/sweep/sweep.log"
	@test "$$(cat $(PICK_BUILD)/sweep/status)" = 0 && grep -q '^PICK PASS' $(PICK_BUILD)/sweep/sweep.log

# Bad cases of the pick, each a patch to rtl/bank_pick.sv: the pick of
# release 2.1 (released), a pick that holds its pointers at a QP that the
# withhold hid (hold_hidden), and a credit level that a refresh sets to five
# at most (level_five), one short of a lone QP's grants in every cycle. Each
# must fail the sweep, and the target names
# the checks that caught it. A missing patch fails the target.
PICK_BAD_CASES := released hold_hidden level_five
PICK_BAD_JOBS ?= 2

pick-sweep-bad-%:
	@test -f tests/cases/pick_bad/$*.patch || { echo "pick-sweep-bad: $* FAILED: tests/cases/pick_bad/$*.patch is missing"; exit 1; }
	@rm -rf $(PICK_BUILD)/bad/$*
	@mkdir -p $(PICK_BUILD)/bad/$*
	@patch -s -r - -o - rtl/bank_pick.sv < tests/cases/pick_bad/$*.patch > $(PICK_BUILD)/bad/$*/bank_pick.sv \
	    || { echo "pick-sweep-bad: $* FAILED: $*.patch does not apply to rtl/bank_pick.sv"; exit 1; }
	@! cmp -s rtl/bank_pick.sv $(PICK_BUILD)/bad/$*/bank_pick.sv || { echo "pick-sweep-bad: $* FAILED: $*.patch changed nothing"; exit 1; }
	$(call pick_run,$(PICK_BUILD)/bad/$*,$(PICK_BUILD)/bad/$*/bank_pick.sv)
	@log=$(PICK_BUILD)/bad/$*/sweep.log; status=$$(cat $(PICK_BUILD)/bad/$*/status); \
	if [ "$$status" != 0 ] && grep -q '^PICK FAIL' $$log; then \
	    checks=$$(sed -n 's/^PICK FAIL: \(.*\) check: \([0-9]*\) errors in \([1-9][0-9]*\) cases$$/\1 (\3 cases)/p' $$log | paste -sd, - | sed 's/,/, /g'); \
	    echo "pick-sweep-bad: $* fails the sweep, as it must: $$(sed -n 's/^PICK FAIL: \(.* cases failed\)$$/\1/p' $$log), caught by $$checks"; \
	    grep -o 'pick [^ ]*: [a-z ]* check: .*' $$log | awk -F' check: ' '{ check = $$1; sub(/^pick [^ ]*: /, "", check) } !seen[check]++ { print "pick-sweep-bad:   " $$0 }' | cut -c1-240; \
	else \
	    echo "pick-sweep-bad: $* FAILED: it does not fail the sweep (exit $$status); see $$log"; exit 1; \
	fi

pick-sweep-bad:
	@$(MAKE) --no-print-directory -k -O -j $(PICK_BAD_JOBS) $(addprefix pick-sweep-bad-,$(PICK_BAD_CASES)) \
	    && echo "pick-sweep-bad: every bad case fails the sweep" \
	    || { echo "pick-sweep-bad: FAILED: a bad case passed the sweep or could not run"; exit 1; }

# make ci leaves the bench's bad cases of the pick (make bench-relations-bad,
# two more builds of the bench) to make signoff, and runs the pick's unit
# sweep with its bad cases
CI_STEPS := bench bench-bad-ci bench-relations pick-sweep pick-sweep-bad xcheck xcheck-bad coverage mutants place early check-floorplan check-floorplan-bad check-floorplan-pins-bad \
	check-bump-sources check-bump-sources-bad final layout-check equivalence scan-check-final \
	scan-check-bad check-clocks check-clocks-bad check-cells check-cells-bad check-shift-hold check-shift-hold-bad

ci:
	scripts/run_steps.sh $(CI_STEPS)

# the scan shift simulation on the routed netlist
scan-check-final: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-check NETLIST=$(FLOW_BUILD)/6_final.v

# The layout from the sources to GDS, its sign-off run, the project's own
# checks and the hand-off views. The steps of an ECO (eco/eco.mk) join these
# only while a change is open.
SIGNOFF_STEPS := bench-relations bench-relations-bad bench-ten-banks pick-sweep pick-sweep-bad bench-bad gds check-bump-sources check-floorplan-final signoff-run check-clocks check-cells check-shift-hold scan-check-final xcheck \
	equivalence equivalence-bad equivalence-synth equivalence-bad-synth handoff check-pin-table handoff-check handoff-check-bad \
	handoff-check-bad-shift floorplan-image power-whole-run

# The views' port figures and clock arrivals against those of the previous
# release, by port group, for the integration notes (doc/integration_changes.rst,
# generated). OLD_HANDOFF holds that release's views after their check, as
# make handoff handoff-check writes them in a checkout of its release commit
# (build/bawku_tg/handoff there); every port's figures go to the build.
OLD_HANDOFF ?= build/release_2_4/handoff
OLD_RELEASE ?= 2.4
NEW_RELEASE ?= 2.5
VIEW_CHANGES := doc/integration_changes.rst

.PHONY: view-changes

view-changes: handoff-check
	python3 scripts/view_compare.py $(OLD_HANDOFF) $(HANDOFF) $(OLD_RELEASE) $(NEW_RELEASE) $(VIEW_CHANGES) $(HANDOFF)/view_changes.txt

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

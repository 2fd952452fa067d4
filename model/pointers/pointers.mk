POINTERS_SOURCE := model/pointers/pick_pointers.sv
POINTERS_BUILD := build/model/pointers
POINTERS_TIMEOUT := 600

.PHONY: model-pointers

# $(1) run name, $(2) parameters, $(3) pass or fail. A run passes when the
# prover proves the assertions and fails on a counterexample; anything else,
# an unknown answer or a time-out among them, fails the target.
define pointers_run
	@mkdir -p $(POINTERS_BUILD)
	@printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read_slang pick_pointers.sv --top pick_pointers $(foreach p,$(2),-G $(p))' 'prep -top pick_pointers' '' \
	  '[files]' '$(CURDIR)/$(POINTERS_SOURCE)' > $(POINTERS_BUILD)/$(1).sby
	@start=$$(date +%s); \
	timeout $(POINTERS_TIMEOUT) sby -f -d $(POINTERS_BUILD)/$(1) $(POINTERS_BUILD)/$(1).sby > $(POINTERS_BUILD)/$(1).log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'DONE (PASS, rc=0)' $(POINTERS_BUILD)/$(1).log; then verdict=pass; \
	elif grep -q 'DONE (FAIL, rc=2)' $(POINTERS_BUILD)/$(1).log; then verdict=fail; \
	else echo "$(1): FAIL, no verdict within $(POINTERS_TIMEOUT) s (see $(POINTERS_BUILD)/$(1).log)"; exit 1; fi; \
	step=$$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' $(POINTERS_BUILD)/$(1).log | head -1); \
	echo "$(1): $$verdict, $$seconds s$${step:+ (counterexample of $$step cycles)}"; \
	[ $$verdict = $(3) ] || { echo "$(1): expected $(3)"; exit 1; }
endef

model-pointers:
	$(call pointers_run,split_1x4,HALF_GROUPS=1 HALF_MEMBERS=4 POINTER_RULE=3 BOUND=21,pass)
	$(call pointers_run,split_4x1,HALF_GROUPS=4 HALF_MEMBERS=1 POINTER_RULE=3 BOUND=21,pass)
	$(call pointers_run,split_2x2,HALF_GROUPS=2 HALF_MEMBERS=2 POINTER_RULE=3 BOUND=21,pass)
	$(call pointers_run,split_2x2_tight,HALF_GROUPS=2 HALF_MEMBERS=2 POINTER_RULE=3 BOUND=20,fail)
	$(call pointers_run,released_fixed_withhold,HALF_GROUPS=2 HALF_MEMBERS=2 POINTER_RULE=0 FREE_WITHHOLD=0 QUIET=1 BOUND=100,fail)
	$(call pointers_run,hold_hidden,HALF_GROUPS=2 HALF_MEMBERS=2 POINTER_RULE=1 BOUND=100,fail)
	$(call pointers_run,hold_once,HALF_GROUPS=2 HALF_MEMBERS=2 POINTER_RULE=2 BOUND=100,fail)
model: model-pointers

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-counterexamples

# $(1) run name, $(2) model, $(3) constant settings, $(4) pass or fail
define model_run
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$(1).m || \
	    { echo "$(1): $(2).m has no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads 1 --deadlock-detection stuck --colour off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log); \
	failure=$$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]*/, ""); print; exit } \
	  /liveness property .* violated/ { sub(/^[[:space:]]*/, ""); sub(/:$$/, ""); print; exit }' \
	  $(MODEL_BUILD)/$(1).log); \
	if [ $$rc -eq 124 ]; then \
	  echo "$(1): FAIL, no verdict within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$$states" ]; then \
	  echo "$(1): FAIL, no state count in $(MODEL_BUILD)/$(1).log (exit $$rc)"; exit 1; \
	elif [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  verdict=pass; \
	elif [ -n "$$failure" ]; then \
	  verdict=fail; \
	else \
	  echo "$(1): FAIL, verifier exit $$rc without a verdict"; exit 1; \
	fi; \
	echo "$(1): $$verdict, $$states states, $$seconds s $${failure:+($$failure)}"; \
	[ $$verdict = $(4) ] || { echo "$(1): expected $(4)"; exit 1; }
endef

model:
	$(call model_run,link_credit,link_credit,,pass)
	$(call model_run,pick_class,pick_pipeline,SCENARIO=0,pass)
	$(call model_run,pick_becn,pick_pipeline,SCENARIO=1,pass)

# each rule that a counterexample led to, taken out again
model-counterexamples:
	$(call model_run,link_credit_no_holdoff,link_credit,HOLDOFF=0,fail)
	$(call model_run,link_credit_short_holdoff,link_credit,HOLDOFF=1,fail)
	$(call model_run,link_credit_fctbs_sent,link_credit,MAC_SUBTRACTS=false,fail)
	$(call model_run,link_credit_narrow,link_credit,MODULUS=4 HALF=2,fail)
	$(call model_run,pick_no_forward,pick_pipeline,FORWARD=false,fail)
	$(call model_run,pick_no_scan_guard,pick_pipeline,SCENARIO=1 SCAN_GUARD=false,fail)
	$(call model_run,pick_wait_bound,pick_pipeline,WAIT_BOUND=5,fail)

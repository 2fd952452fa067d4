# The pick's unit bench in the simulator's four-state mode. One thread each,
# which is also the fastest, so the bad cases run side by side.
PICK_SIM = poppy sim --top pick_tb --seed 1 --threads 1 --timescale 1ns/1ps
PICK_TIMEOUT ?= 300

# $(1) run folder, $(2) the pick's source: the run's log is $(1)/sweep.log,
# its exit status $(1)/status and its time in seconds $(1)/seconds
define pick_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(PICK_RTL) $(PICK_BENCH) > $(1)/sweep.f
	@start=$$(date +%s); \
	timeout $(PICK_TIMEOUT) $(PICK_SIM) -f $(1)/sweep.f > $(1)/sweep.log 2>&1; \
	echo $$? > $(1)/status; \
	echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

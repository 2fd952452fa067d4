TOOL_THREADS ?= 8

# synthesis reads its settings from the environment (BUILD_DIR, TOP, THREADS,
# NUM_BANKS, RTL_FILES, RTL_INCLUDES, SDC_FILE, EFFORT)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# layout takes OpenROAD scripts
PNR = laypnr -threads $(TOOL_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

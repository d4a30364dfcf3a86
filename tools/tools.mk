# Tool command lines of the flow. Other make files call these variables and never name a tool.

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

TOOLS_ID := $(shell gatesyn --version 2>&1 | head -1) $(shell laypnr -version 2>&1 | head -1)

# Synthesis: $(SYNTH_RUN) SCRIPT ARGS, with SYNTH_LIBS and SYNTH_THREADS in the environment
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn
SYNTH_QUAD_SCRIPT := tools/synth_mic_quad.tcl

# Layout: $(PNR_RUN) LOG SCRIPT; the session exits when the script ends
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit -log

# Hooks that the layout scripts source at named points, for the layout tool's own commands
FLOW_HOOKS := $(CURDIR)/tools/hooks
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
include tools/eqcheck.mk
include tools/sim.mk

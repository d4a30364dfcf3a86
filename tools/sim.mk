# Simulator command lines, for the scan shift and reset checks

SIM_THREADS ?= 4

# Four-state simulation: $(SIM_RUN) $(SIM_TOP) TOP FILES compiles and runs at once, and exits non-zero on $error
# or $fatal. $(SIM_INCDIR)DIR adds a folder for `include.
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_TOP := --top
SIM_INCDIR := +incdir+

# Gate netlists with the kit's cell models, their timing off
SIM_GATE_FLAGS := -nospecify

# Scan shift through every chain of both levels, and the four-state reset check of the RTL

DFT_OUT ?= $(BUILD)/dft
DFT_THREADS := 4

.PHONY: scan-check scan-check-quad scan-check-top scan-check-bad reset-x-check reset-x-check-bad

scan-check scan-check-quad scan-check-top scan-check-bad: PNR_THREADS := $(DFT_THREADS)
scan-check scan-check-quad scan-check-top scan-check-bad reset-x-check reset-x-check-bad: SIM_THREADS := $(DFT_THREADS)

# Scan chains
# The layouts, routed by default. SCAN_QUAD_NETLIST takes a netlist in place of the quadrant's layout, and
# SCAN_QUAD_CHAINS a chain table in place of the trace; the broken-chain check uses both.
SCAN_QUAD_DB ?= $(BUILD)/mic_quad/final.odb
SCAN_TOP_DB ?= $(BUILD)/cattail_mic/final.odb
SCAN_OUT ?= $(DFT_OUT)/scan
SCAN_QUAD_OUT ?= $(SCAN_OUT)/mic_quad
SCAN_TOP_OUT ?= $(SCAN_OUT)/cattail_mic
SCAN_QUAD_NETLIST ?=
SCAN_QUAD_CHAINS ?=
SCAN_BROKEN_CHAIN ?= 1

# The kit has models of its RVT cells only; the check moves every cell to its RVT twin.
SCAN_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v) tb/models/fakeram7_256x32.sv

# One level at a time, to stay within the thread count
scan-check:
	$(MAKE) --no-print-directory scan-check-quad
	$(MAKE) --no-print-directory scan-check-top

# Netlist of a layout database, read as the flow reads it
# $(1): database, $(2): netlist, $(3): LEF files, $(4): Liberty files
define scan_netlist
	test -f $(1) || { echo "FAIL: no layout database $(1)"; exit 1; }
	mkdir -p $(dir $(2))
	@echo "netlist of $(1) in $(2)"
	@FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(dir $(2)) FLOW_LEFS="$(3)" FLOW_LIBS="$(4)" FLOW_DB=$(1) FLOW_VERILOG=$(2) \
	  $(PNR_RUN) $(basename $(2)).log flow/common/write_netlist.tcl > /dev/null || { tail -20 $(basename $(2)).log; exit 1; }
endef

# Chains traced, or read from a table, then shifted in simulation; one result line
# $(1): folder, $(2): netlists, lower level first, $(3): top module, $(4): chain table or nothing, $(5): layouts
define scan_run
	$(if $(4),python3 tb/scan/scan_chains.py bench --chains $(4),python3 tb/scan/scan_chains.py trace) \
	  --netlist $(2) --lef $(KIT_LEFS) --top $(3) --out $(1) | tee $(1)/trace.log
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_TOP) scan_shift_tb $(SIM_INCDIR)$(1) $(SCAN_MODELS) $(1)/netlist.v $(1)/scan_dut.sv \
	  tb/scan/scan_shift_tb.sv > $(1)/sim.log 2>&1 || { grep -v '^chain .* 0 wrong' $(1)/sim.log | tail -20; exit 1; }
	grep '^chain' $(1)/sim.log | sort -n -k2
	awk -v seconds=$$(( $$(date +%s) - $$(cat $(1)/started) )) -v layouts="$(5)" \
	  -v spares="$$(sed -n 's/^spare flops: \([0-9]*\) left out of the chains$$/\1/p' $(1)/trace.log)" \
	  'NR > 1 { chains++; flops += $$3; if ($$3 > longest) longest = $$3 } \
	   END { if (spares == "") { print "FAIL: no spare flop count in $(1)/trace.log"; exit 1 } \
	         printf "PASS $(3) chains %d flops %d spare_flops %d longest %d seconds %d layouts %s\n", chains, flops, spares, longest, seconds, layouts }' \
	  $(1)/chains.txt | tee $(1)/result.txt
endef

scan-check-quad:
	rm -rf $(SCAN_QUAD_OUT) && mkdir -p $(SCAN_QUAD_OUT) && date +%s > $(SCAN_QUAD_OUT)/started
	$(if $(SCAN_QUAD_NETLIST),cp $(SCAN_QUAD_NETLIST) $(SCAN_QUAD_OUT)/mic_quad.v,$(call scan_netlist,$(SCAN_QUAD_DB),$(SCAN_QUAD_OUT)/mic_quad.v,$(KIT_LEFS),$(KIT_LIBS_SS)))
	$(call scan_run,$(SCAN_QUAD_OUT),$(SCAN_QUAD_OUT)/mic_quad.v,mic_quad,$(SCAN_QUAD_CHAINS),$(or $(SCAN_QUAD_NETLIST),$(SCAN_QUAD_DB)))

# The top with the quadrant's netlist in each of its four places, so that chains 0 to 15 run from the top's pins
# through the quadrants
scan-check-top:
	rm -rf $(SCAN_TOP_OUT) && mkdir -p $(SCAN_TOP_OUT) && date +%s > $(SCAN_TOP_OUT)/started
	$(call scan_netlist,$(SCAN_QUAD_DB),$(SCAN_TOP_OUT)/mic_quad.v,$(KIT_LEFS),$(KIT_LIBS_SS))
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_OUT)/cattail_mic.v,$(TOP_LEFS),$(TOP_LIBS))
	$(call scan_run,$(SCAN_TOP_OUT),$(SCAN_TOP_OUT)/mic_quad.v $(SCAN_TOP_OUT)/cattail_mic.v,cattail_mic,,$(SCAN_QUAD_DB) $(SCAN_TOP_DB))

# A copy of the quadrant's netlist in which one flop's SI pin takes the output of the flop two places up its chain.
# The trace must call the chain forked, and the shift must give wrong bits on that chain alone, with the chain
# lengths traced on the good netlist.
SCAN_BAD_OUT := $(SCAN_OUT)/broken
scan-check-bad:
	rm -rf $(SCAN_BAD_OUT) && mkdir -p $(SCAN_BAD_OUT)
	$(call scan_netlist,$(SCAN_QUAD_DB),$(SCAN_BAD_OUT)/mic_quad.v,$(KIT_LEFS),$(KIT_LIBS_SS))
	python3 tb/scan/scan_chains.py trace --netlist $(SCAN_BAD_OUT)/mic_quad.v --lef $(KIT_LEFS) --top mic_quad \
	  --out $(SCAN_BAD_OUT)/good > $(SCAN_BAD_OUT)/good.log || { cat $(SCAN_BAD_OUT)/good.log; exit 1; }
	python3 tb/scan/scan_chains.py break --chain $(SCAN_BROKEN_CHAIN) --netlist $(SCAN_BAD_OUT)/mic_quad.v \
	  --lef $(KIT_LEFS) --top mic_quad --out $(SCAN_BAD_OUT)/mic_quad_broken.v | tee $(SCAN_BAD_OUT)/break.log
	! $(MAKE) --no-print-directory scan-check-quad SCAN_QUAD_NETLIST=$(SCAN_BAD_OUT)/mic_quad_broken.v \
	  SCAN_QUAD_OUT=$(SCAN_BAD_OUT)/trace > $(SCAN_BAD_OUT)/trace.log 2>&1
	grep '^FAIL: chain $(SCAN_BROKEN_CHAIN) forks' $(SCAN_BAD_OUT)/trace.log
	! $(MAKE) --no-print-directory scan-check-quad SCAN_QUAD_NETLIST=$(SCAN_BAD_OUT)/mic_quad_broken.v \
	  SCAN_QUAD_CHAINS=$(SCAN_BAD_OUT)/good/chains.txt SCAN_QUAD_OUT=$(SCAN_BAD_OUT)/shift > $(SCAN_BAD_OUT)/shift.log 2>&1
	grep -E '^chain $(SCAN_BROKEN_CHAIN): [0-9]+ flops, [0-9]+ bits checked, [1-9][0-9]* wrong' $(SCAN_BAD_OUT)/shift/sim.log
	grep -E 'SCAN SHIFT FAIL: [0-9]+ wrong bits in 1 of' $(SCAN_BAD_OUT)/shift/sim.log
	@echo "scan-check-bad: the broken chain failed the trace and the shift, as it should"

# Four-state reset simulation of the RTL
# RESET_X_SWAP names RTL files that take the place of the design's files of the same name.
RESET_X_OUT ?= $(DFT_OUT)/reset_x
RESET_X_SWAP ?=
RESET_X_RTL = $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)),$(RESET_X_SWAP)),$(file)))

reset-x-check:
	rm -rf $(RESET_X_OUT) && mkdir -p $(RESET_X_OUT) && date +%s > $(RESET_X_OUT)/started
	$(SIM_RUN) $(SIM_TOP) reset_x_tb tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv $(RESET_X_RTL) \
	  tb/reset_x/reset_x_tb.sv > $(RESET_X_OUT)/sim.log 2>&1 || { tail -30 $(RESET_X_OUT)/sim.log; exit 1; }
	grep -E '^(control outputs known|RESET X PASS)' $(RESET_X_OUT)/sim.log
	echo "PASS cattail_mic seconds $$(( $$(date +%s) - $$(cat $(RESET_X_OUT)/started) )) swapped $(or $(RESET_X_SWAP),none)" \
	  | tee $(RESET_X_OUT)/result.txt

# The fabric front end with the reset value of ahb_hreadyout taken out: the check must find ahb_hreadyout unknown.
RESET_X_BAD_OUT := $(DFT_OUT)/reset_x_bad
reset-x-check-bad:
	rm -rf $(RESET_X_BAD_OUT) && mkdir -p $(RESET_X_BAD_OUT)/rtl
	sed "/if (!fabric_reset_n) begin/,/end else/{/ahb_hreadyout <= !address_phase;/d}" rtl/mic_ahb_fabric.sv \
	  > $(RESET_X_BAD_OUT)/rtl/mic_ahb_fabric.sv
	{ diff rtl/mic_ahb_fabric.sv $(RESET_X_BAD_OUT)/rtl/mic_ahb_fabric.sv || true; } | tee $(RESET_X_BAD_OUT)/change.diff \
	  | grep -c '^[<>]' | grep -qx 1
	! $(MAKE) --no-print-directory reset-x-check RESET_X_SWAP=$(RESET_X_BAD_OUT)/rtl/mic_ahb_fabric.sv \
	  RESET_X_OUT=$(RESET_X_BAD_OUT)/run > $(RESET_X_BAD_OUT)/run.log 2>&1
	grep -m1 'ahb_hreadyout is unknown' $(RESET_X_BAD_OUT)/run/sim.log
	grep 'RESET X FAIL' $(RESET_X_BAD_OUT)/run/sim.log
	@echo "reset-x-check-bad: the RTL without the reset of ahb_hreadyout failed the check, as it should"

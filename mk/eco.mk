# Release 1.1: the conflict time stamp, as an ECO on release 1.0's routed top. The patches in eco/ are applied
# to a copy of the frozen sources, which is synthesized; the ECO's layout stages start from the top's final
# database and bring the changed registers' cones into it.

ECO_OUT ?= $(BUILD)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb model tests/cases designs
ECO_DESIGN := designs/cattail_mic_eco.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_THREADS := 4

# Window of the new cells' first places (x1 y1 x2 y2, um): in the spine east of the configuration unit, where
# release 1.0's wires take a third to a half of the tracks that they take over the unit (runs/eco_conflict_stamp.rst)
ECO_WINDOW ?= 280 95 320 130

# Synthesis and the layout stages on four threads, as the top's
$(ECO_OUT)/%: SYNTH_THREADS := 4
$(ECO_OUT)/%: PNR_THREADS := $(ECO_THREADS)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied.txt
eco-synth: $(ECO_OUT)/synth/cattail_mic.v

# Patched copy of the frozen sources; rebuilt whenever a patch or a frozen file changes
$(ECO_OUT)/src.hash: FORCE
	$(call content_hash,,$(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort))

$(ECO_SRC)/applied.txt: $(ECO_OUT)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	  echo $$patch; done > $@.tmp
	mv $@.tmp $@

# Synthesis of the patched RTL, with the top's own script and constraints and the synthesis-only lines of
# ECO_SYNTH_SDC (the DMA engine's paths, which would relax the array clock for the new logic)
ECO_SYNTH_SDC := constraints/cattail_mic_eco.synth.sdc
$(ECO_OUT)/synth/inputs.hash: $(ECO_SRC)/applied.txt FORCE
	$(call content_hash,$(TOOLS_ID) $(KIT_LIBS_SS),$(ECO_RTL) $(TOP_FUNC_SDC) $(ECO_SYNTH_SDC) $(TOP_SYNTH_SCRIPT) $(QUAD_VIEWS)/mic_quad.lib)

$(ECO_OUT)/synth/cattail_mic.v: $(ECO_OUT)/synth/inputs.hash
	printf '%s\n' $(abspath $(ECO_RTL)) > $(@D)/files.f
	cat $(TOP_FUNC_SDC) $(ECO_SYNTH_SDC) > $(@D)/synth.sdc
	SYNTH_LIBS="$(TOP_LIBS)" $(SYNTH_RUN) $(TOP_SYNTH_SCRIPT) $(@D) $(@D)/synth.sdc $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.rpt

# Layout stages, from release 1.0's final database
ECO_LAYOUT := $(ECO_OUT)/layout
ECO_START = $(TOP_OUT)/final.odb
ECO_ENV = $(subst FLOW_OUT=$(TOP_OUT),FLOW_OUT=$(ECO_LAYOUT),$(TOP_ENV))
ECO_MACRO_OUTPUTS := mic_quad:bank_rdata,bank_tag,cfg_rdata,cfg_conflict,dma_done,dma_rvalid,dma_rbank,dma_rdata,slot_rvalid,slot_rdata,req_out_valid,req_out_bank,req_out_row,req_out_write,req_out_wdata,scan_out
ECO_TCL := $(wildcard flow/cattail_mic_eco/*.tcl)

eco-image: $(ECO_LAYOUT)/eco.png
.PHONY: eco-insert eco-route eco-final eco-gds eco-image
eco-insert: $(ECO_LAYOUT)/insert.odb
eco-route: $(ECO_LAYOUT)/route.odb
eco-final: $(ECO_LAYOUT)/final.timing.rpt
eco-gds: $(ECO_LAYOUT)/final.gds

# Every stage hashes its inputs' content, as the top's stages do, so that it is redone only when they change
ECO_COMMON_TCL := $(sort $(wildcard flow/common/*.tcl)) flow/cattail_mic_eco/eco_common.tcl

# Cones of the new and changed registers
$(ECO_LAYOUT)/cones.hash: $(ECO_OUT)/synth/cattail_mic.v FORCE
	$(call content_hash,$(ECO_MACRO_OUTPUTS),$(ECO_OUT)/synth/cattail_mic.v $(TOP_OUT)/synth/cattail_mic.v scripts/eco_cones.py)

$(ECO_LAYOUT)/cones.tcl: $(ECO_LAYOUT)/cones.hash
	python3 scripts/eco_cones.py --old $(TOP_OUT)/synth/cattail_mic.v --new $(ECO_OUT)/synth/cattail_mic.v \
	  --changed 'u_ahb.u_config.spine_read*' --macro $(ECO_MACRO_OUTPUTS) --out $@ | tee $(@D)/cones.log

# Cones into release 1.0's final database, placed and stitched
$(ECO_LAYOUT)/insert.hash: $(ECO_LAYOUT)/cones.hash $$(TOP_OUT)/final.def FORCE
	$(call content_hash,$(TOOLS_ID) $(ECO_THREADS) $(ECO_WINDOW),$(ECO_LAYOUT)/cones.hash $(TOP_OUT)/final.hash \
	  $(ECO_COMMON_TCL) flow/cattail_mic_eco/insert.tcl)

$(ECO_LAYOUT)/insert.odb: $(ECO_LAYOUT)/insert.hash $(ECO_LAYOUT)/cones.tcl
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_CONES=$(ECO_LAYOUT)/cones.tcl ECO_WINDOW="$(ECO_WINDOW)" \
	  $(PNR_RUN) $(ECO_LAYOUT)/insert.log flow/cattail_mic_eco/insert.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/insert.log; exit 1; }
	grep '^eco:' $(ECO_LAYOUT)/insert.log

# Detailed route of a stage's changed nets
# $(1): stage database, $(2): its list of changed nets, $(3): name of the routed stage
ECO_ROUTE_SECONDS ?= 3600
define eco_route
	$(ECO_ENV) ECO_FROM=$(1) ECO_NETS=$(2) ECO_STAGE=$(3) ECO_DRC=$(ECO_LAYOUT)/$(3).drc.rpt \
	  ECO_ROUTE_SECONDS=$(ECO_ROUTE_SECONDS) $(PNR_RUN) $(ECO_LAYOUT)/$(3).log flow/cattail_mic_eco/route.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/$(3).log; exit 1; }
	grep -h '^eco:' $(ECO_LAYOUT)/$(3).log | tail -3
	head -3 $(ECO_LAYOUT)/$(3).timing.rpt
endef

$(ECO_LAYOUT)/route.hash: $(ECO_LAYOUT)/insert.hash FORCE
	$(call content_hash,$(ECO_ROUTE_SECONDS),$(ECO_LAYOUT)/insert.hash flow/cattail_mic_eco/route.tcl)

$(ECO_LAYOUT)/route.odb: $(ECO_LAYOUT)/route.hash $(ECO_LAYOUT)/insert.odb
	$(call eco_route,$(ECO_LAYOUT)/insert.odb,$(ECO_LAYOUT)/insert.nets,route)

# Repair of the whole top on the routed ECO layout, and the route of what it changed
$(ECO_LAYOUT)/repair.hash: $(ECO_LAYOUT)/route.hash FORCE
	$(call content_hash,,$(ECO_LAYOUT)/route.hash flow/cattail_mic_eco/repair.tcl)

$(ECO_LAYOUT)/repair.odb: $(ECO_LAYOUT)/repair.hash $(ECO_LAYOUT)/route.odb
	$(ECO_ENV) ECO_FROM=$(ECO_LAYOUT)/route.odb $(PNR_RUN) $(ECO_LAYOUT)/repair.log flow/cattail_mic_eco/repair.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/repair.log; exit 1; }
	grep '^eco repair:' $(ECO_LAYOUT)/repair.log
	head -3 $(ECO_LAYOUT)/repair_start.timing.rpt

$(ECO_LAYOUT)/repaired.odb: $(ECO_LAYOUT)/repair.odb
	$(call eco_route,$(ECO_LAYOUT)/repair.odb,$(ECO_LAYOUT)/repair.nets,repaired)

# Fill, then the final database, DEF and netlist
$(ECO_LAYOUT)/final.hash: $(ECO_LAYOUT)/repair.hash FORCE
	$(call content_hash,,$(ECO_LAYOUT)/repair.hash flow/cattail_mic_eco/fill.tcl)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.hash $(ECO_LAYOUT)/repaired.odb
	$(ECO_ENV) ECO_FROM=$(ECO_LAYOUT)/repaired.odb $(PNR_RUN) $(ECO_LAYOUT)/fill.log flow/cattail_mic_eco/fill.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/fill.log; exit 1; }
	grep '^eco fill:' $(ECO_LAYOUT)/fill.log

# Timing of the final layout and the tap report, with the top's own script; fails when the taps spread over 15 ps
$(ECO_LAYOUT)/report.hash: $(ECO_LAYOUT)/final.hash FORCE
	$(call content_hash,,$(ECO_LAYOUT)/final.hash flow/cattail_mic/report.tcl flow/cattail_mic/tap_report.tcl)

$(ECO_LAYOUT)/final.timing.rpt: $(ECO_LAYOUT)/report.hash $(ECO_LAYOUT)/final.odb
	$(ECO_ENV) $(PNR_RUN) $(ECO_LAYOUT)/report.log flow/cattail_mic/report.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/report.log; exit 1; }
	cat $(ECO_LAYOUT)/taps.rpt
	head -3 $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $$(QUAD_GDS) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_LAYOUT)/final.def --lef $(TOP_LEFS) --gds $(KIT_GDS) \
	  --block-gds $(QUAD_GDS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	tail -3 $(ECO_LAYOUT)/gds.log

# Picture of the ECO's window in the spine, with the new cells marked
$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py eco --def $(ECO_LAYOUT)/final.def --lef $(TOP_LEFS) \
	  --cells $(ECO_LAYOUT)/insert.cells --out $@ > $(ECO_LAYOUT)/image.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/image.log; exit 1; }
	cat $(ECO_LAYOUT)/image.log

# The project's own checks on the ECO's top: the same checks as on release 1.0's top, with the ECO's layout and
# its sign-off run in place of the top's
ECO_OWN_VARS = OWN_OUT=$(BUILD)/own_eco OWN_TOP_RUN=$(BUILD)/signoff/cattail_mic_eco OWN_TOP_DEF=$(ECO_LAYOUT)/final.def \
  OWN_TOP_DB=$(ECO_LAYOUT)/final.odb

.PHONY: eco-own-checks eco-scan-check eco-reset-x-check eco-port-groups eco-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS)

eco-scan-check: $(ECO_LAYOUT)/final.odb
	$(MAKE) --no-print-directory scan-check-top SCAN_TOP_DB=$(ECO_LAYOUT)/final.odb SCAN_TOP_OUT=$(DFT_OUT)/scan/cattail_mic_eco

eco-reset-x-check: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory reset-x-check RESET_X_SWAP=$(ECO_SRC)/rtl/mic_ahb_config.sv RESET_X_OUT=$(DFT_OUT)/reset_x_eco

eco-port-groups:
	$(MAKE) --no-print-directory port-groups PORT_TOP_DB=$(ECO_LAYOUT)/final.odb PORT_TOP_SPEF=$(ECO_LAYOUT)/final.spef \
	  PORT_TOP_NETLIST=$(ECO_LAYOUT)/final.v PORT_GROUPS_OUT=$(BUILD)/own_eco/port_groups

eco-checks:
	@failed=""; for step in eco-own-checks eco-scan-check eco-reset-x-check port-groups eco-port-groups; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "eco-checks failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# The ECO sign-off's [frozen] table, generated from the fill stage's lists and committed; eco-frozen-check
# fails when the committed table no longer matches the layout
ECO_FROZEN := signoff/cattail_mic_eco.frozen.toml
ECO_FROZEN_ARGS = --start build/cattail_mic/final.def --removed $(ECO_LAYOUT)/cells_removed.txt \
  --changed $(ECO_LAYOUT)/cells_changed.txt \
  --sinks 'u_ahb.u_config.cycle_*' --sinks 'u_ahb.u_config.conflict_seen*' --sinks 'u_ahb.u_config.stamp_*' \
  --out $(ECO_FROZEN)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_LAYOUT)/final.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

eco-frozen-check: $(ECO_LAYOUT)/final.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

# Unit tests of the patched model, and its programs against a fresh generation
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/applied.txt
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py --check
	cd $(ECO_SRC)/model && $(PYTEST) -q test_mic_model.py

# Unit bench of the counter's wrap and the modular stamp, which the top's bench cannot reach; the bad target
# runs it on a copy of the patched RTL with the stamp's offset off by one and must see it fail
.PHONY: eco-stamp-unit eco-stamp-unit-bad
eco-stamp-unit: $(ECO_SRC)/applied.txt
	BUILD_DIR=$(abspath $(ECO_OUT)/stamp_unit) bash $(ECO_SRC)/tb/unit/run_stamp.sh

eco-stamp-unit-bad: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_OUT)/stamp_unit_bad && mkdir -p $(ECO_OUT)/stamp_unit_bad/rtl
	sed 's/STAMP_OFFSET = DATA_W.(7)/STAMP_OFFSET = DATA_W'"'"'(6)/' $(ECO_SRC)/rtl/mic_ahb_config.sv \
	  > $(ECO_OUT)/stamp_unit_bad/rtl/mic_ahb_config.sv
	! cmp -s $(ECO_SRC)/rtl/mic_ahb_config.sv $(ECO_OUT)/stamp_unit_bad/rtl/mic_ahb_config.sv
	! RTL_DIR=$(abspath $(ECO_OUT)/stamp_unit_bad/rtl) BUILD_DIR=$(abspath $(ECO_OUT)/stamp_unit_bad/build) \
	  bash $(ECO_SRC)/tb/unit/run_stamp.sh > $(ECO_OUT)/stamp_unit_bad/run.out 2>&1
	cat $(ECO_OUT)/stamp_unit_bad/run.out
	grep -q 'BENCH FAIL: [0-9]* of [0-9]* checks failed' $(ECO_OUT)/stamp_unit_bad/run.out
	@echo "eco-stamp-unit-bad: the stamp with an offset of 6 failed the unit bench, as it should"

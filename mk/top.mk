# Block top (cattail_mic): synthesis with the quadrants as black boxes, floorplan, H-tree, placement,
# clock trees, global route, early sign-off

TOP_OUT ?= $(BUILD)/cattail_mic
TOP_FUNC_SDC := constraints/cattail_mic.func.sdc
TOP_SHIFT_SDC := constraints/cattail_mic.shift.sdc
TOP_CONFIG := signoff/cattail_mic.toml
TOP_SYNTH_SCRIPT := tools/synth_cattail_mic.tcl
TOP_THREADS := 4
TOP_PLACE_DENSITY ?= 0.60
TOP_REGIONS ?= reset

# Sources from the design description, once it exists; until then every RTL file
TOP_DESIGN := designs/cattail_mic.json
TOP_RTL ?= $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null),rtl/mic_pkg.sv $(filter-out rtl/mic_pkg.sv,$(wildcard rtl/*.sv)))

# The quadrant's views from its placement
QUAD_VIEWS ?= $(BUILD)/mic_quad/abstract
TOP_LEFS = $(KIT_LEFS) $(QUAD_VIEWS)/mic_quad.lef
TOP_LIBS = $(KIT_LIBS_SS) $(QUAD_VIEWS)/mic_quad.lib
TOP_LIBS_FAST = $(KIT_LIBS_FF) $(QUAD_VIEWS)/mic_quad_ff.lib
QUAD_INSERTION ?= $(BUILD)/mic_quad/insertion.rpt
QUAD_GDS ?= $(BUILD)/mic_quad/final.gds

TOP_COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
TOP_FLOORPLAN_TCL := flow/cattail_mic/floorplan.tcl flow/cattail_mic/pins.tcl flow/cattail_mic/pdn.tcl \
  flow/cattail_mic/margins.tcl
TOP_PLACE_TCL := flow/cattail_mic/place.tcl flow/cattail_mic/htree.tcl flow/cattail_mic/regions.tcl
TOP_CLOCK_TCL := flow/cattail_mic/clock.tcl flow/cattail_mic/tap_report.tcl
TOP_GROUTE_TCL := flow/cattail_mic/groute.tcl flow/cattail_mic/path_groups.tcl flow/cattail_mic/tap_report.tcl

TOP_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(TOP_OUT) FLOW_HOOKS=$(FLOW_HOOKS) \
  FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" FLOW_SDC=$(TOP_FUNC_SDC) \
  FLOW_QUAD_INSERTION=$(QUAD_INSERTION) FLOW_MARGINS=flow/cattail_mic/margins.tcl \
  FLOW_NETLIST=$(TOP_OUT)/synth/cattail_mic.v TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_REGIONS="$(TOP_REGIONS)"

# Every stage of the top runs on four threads, as every layout on record was made
$(TOP_OUT)/%: SYNTH_THREADS := $(TOP_THREADS)
$(TOP_OUT)/%: PNR_THREADS := $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-clock top-groute top-route top-final top-gds top-htree-report top-early top-image
top-synth: $(TOP_OUT)/synth/cattail_mic.v
top-floorplan: $(TOP_OUT)/floorplan.def
top-place: $(TOP_OUT)/place.def
top-clock: $(TOP_OUT)/clock.def
top-groute: $(TOP_OUT)/groute.def
top-route: $(TOP_OUT)/route.def
top-final: $(TOP_OUT)/final.timing.rpt
top-gds: $(TOP_OUT)/final.gds
top-image: $(TOP_OUT)/final.png

# Synthesis
$(TOP_OUT)/synth/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID) $(KIT_LIBS_SS),$(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT) $(QUAD_VIEWS)/mic_quad.lib)

$(TOP_OUT)/synth/cattail_mic.v: $(TOP_OUT)/synth/inputs.hash
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/files.f
	SYNTH_LIBS="$(TOP_LIBS)" $(SYNTH_RUN) $(TOP_SYNTH_SCRIPT) $(@D) $(TOP_FUNC_SDC) $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.rpt

# Floorplan: quadrants, pins and power grid
$(TOP_OUT)/floorplan.hash: $(TOP_OUT)/synth/cattail_mic.v FORCE
	$(call content_hash,$(TOOLS_ID) $(KIT_LEFS),$(TOP_OUT)/synth/cattail_mic.v $(QUAD_VIEWS)/mic_quad.lef $(TOP_FUNC_SDC) $(TOP_COMMON_TCL) $(TOP_FLOORPLAN_TCL) $(FLOW_HOOK_FILES))

$(TOP_OUT)/floorplan.def: $(TOP_OUT)/floorplan.hash
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/floorplan.log flow/cattail_mic/floorplan.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/floorplan.log; exit 1; }
	cat $(TOP_OUT)/floorplan.rpt

# H-tree and placement
$(TOP_OUT)/place.hash: $(TOP_OUT)/floorplan.hash FORCE
	$(call content_hash,$(TOOLS_ID) $(TOP_PLACE_DENSITY) $(TOP_REGIONS),$(TOP_OUT)/floorplan.hash $(TOP_PLACE_TCL))

$(TOP_OUT)/place.def: $(TOP_OUT)/place.hash $(TOP_OUT)/floorplan.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/place.log flow/cattail_mic/place.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/place.log; exit 1; }
	cat $(TOP_OUT)/place.counts.rpt
	head -3 $(TOP_OUT)/place.timing.rpt
	$(call top_spare_check,place)

# Trees below the H-tree, timing repair
$(TOP_OUT)/clock.hash: $(TOP_OUT)/place.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(TOP_OUT)/place.hash $(TOP_CLOCK_TCL) $(QUAD_INSERTION) $(QUAD_VIEWS)/mic_quad_ff.lib)

$(TOP_OUT)/clock.def: $(TOP_OUT)/clock.hash $(TOP_OUT)/place.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/clock.log flow/cattail_mic/clock.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/clock.log; exit 1; }
	cat $(TOP_OUT)/balance.rpt
	head -3 $(TOP_OUT)/clock.timing.rpt
	$(call top_spare_check,clock)

# First global route: overflow in the spine and the column, tap arrivals, timing by path group
$(TOP_OUT)/groute.hash: $(TOP_OUT)/clock.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(TOP_OUT)/clock.hash $(TOP_GROUTE_TCL))

$(TOP_OUT)/groute.def: $(TOP_OUT)/groute.hash $(TOP_OUT)/clock.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/groute.log flow/cattail_mic/groute.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/groute.log; exit 1; }
	cat $(TOP_OUT)/groute.regions.rpt $(TOP_OUT)/groute.groups.rpt $(TOP_OUT)/groute.repaired.groups.rpt $(TOP_OUT)/taps.rpt
	$(call top_spare_check,groute)

# Detailed route
$(TOP_OUT)/route.hash: $(TOP_OUT)/groute.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(TOP_OUT)/groute.hash flow/cattail_mic/route.tcl)

$(TOP_OUT)/route.def: $(TOP_OUT)/route.hash $(TOP_OUT)/groute.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/route.log flow/cattail_mic/route.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/route.log; exit 1; }
	head -3 $(TOP_OUT)/route.timing.rpt

# Repair on the routed database
$(TOP_OUT)/eco.hash: $(TOP_OUT)/route.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(TOP_OUT)/route.hash flow/cattail_mic/eco.tcl)

$(TOP_OUT)/eco.def: $(TOP_OUT)/eco.hash $(TOP_OUT)/route.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/eco.log flow/cattail_mic/eco.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/eco.log; exit 1; }
	$(call top_spare_check,eco)

# Fill: the final database, DEF and netlist
$(TOP_OUT)/final.hash: $(TOP_OUT)/eco.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(TOP_OUT)/eco.hash flow/cattail_mic/final.tcl)

$(TOP_OUT)/final.def: $(TOP_OUT)/final.hash $(TOP_OUT)/eco.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/final.log flow/cattail_mic/final.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/final.log; exit 1; }
	cat $(TOP_OUT)/final.counts.rpt
	$(call top_spare_check,final)

# Functional timing of the final layout and the tap arrivals; fails when they spread over 15 ps
$(TOP_OUT)/final.timing.rpt $(TOP_OUT)/taps.rpt &: $(TOP_OUT)/final.def flow/cattail_mic/report.tcl flow/cattail_mic/tap_report.tcl
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/report.log flow/cattail_mic/report.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/report.log; exit 1; }
	cat $(TOP_OUT)/taps.rpt
	head -3 $(TOP_OUT)/final.timing.rpt

# GDS with the kit's cells and the routed quadrant's own GDS
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(QUAD_GDS) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --lef $(TOP_LEFS) --gds $(KIT_GDS) --block-gds $(QUAD_GDS) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(TOP_OUT)/gds.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/gds.log; exit 1; }
	tail -3 $(TOP_OUT)/gds.log

# Tap arrivals at the quadrant clock pins on the routed estimate; fails when they spread over 15 ps
top-htree-report: $(TOP_OUT)/groute.def
	$(TOP_ENV) $(PNR_RUN) $(TOP_OUT)/taps.log flow/cattail_mic/taps.tcl > /dev/null \
	  || { tail -20 $(TOP_OUT)/taps.log; exit 1; }
	cat $(TOP_OUT)/taps.rpt

# Picture of the routed top for the README: quadrants, spine, column and channels, with the H-tree over them
$(TOP_OUT)/final.png: $(TOP_OUT)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py top --def $< --lef $(TOP_LEFS) --out $@ > $(TOP_OUT)/image.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/image.log; exit 1; }
	cat $(TOP_OUT)/image.log

# Constraints and taps against the specification's limits, before routing
top-early: $(TOP_OUT)/groute.def
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --early $(TOP_OUT)/groute.def --out $(TOP_OUT)/early

# A script of one's own on the top's databases, for inspection: make top-tcl TCL=FILE
top-tcl:
	$(TOP_ENV) $(PNR_RUN) $(BUILD)/tmp/top-tcl.log $(TCL) > /dev/null || { tail -20 $(BUILD)/tmp/top-tcl.log; exit 1; }

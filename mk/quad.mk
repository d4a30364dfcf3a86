# Quadrant (mic_quad): synthesis, floorplan, placement, abstract views and checks

QUAD_OUT ?= $(BUILD)/mic_quad
QUAD_FUNC_SDC := constraints/mic_quad.func.sdc
QUAD_SHIFT_SDC := constraints/mic_quad.shift.sdc
QUAD_CONFIG := signoff/mic_quad.toml

# Sources from the design description, once it exists; until then every RTL file
QUAD_DESIGN := designs/mic_quad.json
QUAD_RTL ?= $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QUAD_DESIGN) 2>/dev/null),rtl/mic_pkg.sv $(filter-out rtl/mic_pkg.sv,$(wildcard rtl/*.sv)))

QUAD_COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
QUAD_FLOORPLAN_TCL := flow/mic_quad/setup.tcl flow/mic_quad/floorplan.tcl flow/mic_quad/pins.tcl flow/mic_quad/pdn.tcl

QUAD_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(QUAD_OUT) FLOW_HOOKS=$(FLOW_HOOKS) \
  FLOW_LEFS="$(KIT_LEFS)" FLOW_LIBS="$(KIT_LIBS_SS)" FLOW_LIBS_FAST="$(KIT_LIBS_FF)" FLOW_SDC=$(QUAD_FUNC_SDC) \
  FLOW_NETLIST=$(QUAD_OUT)/synth/mic_quad.v

# Abstract views of the quadrant for the top
QUAD_VIEW_FILES := $(QUAD_OUT)/abstract/mic_quad.lef $(QUAD_OUT)/abstract/mic_quad.lib \
  $(QUAD_OUT)/abstract/mic_quad_tt.lib $(QUAD_OUT)/abstract/mic_quad_ff.lib

.PHONY: quad-synth quad-floorplan quad-place quad-clock quad-groute quad-route quad-final quad-gds quad-abstract quad-check quad-early quad-image quad-clean
all: quad-check quad-abstract

quad-synth: $(QUAD_OUT)/synth/mic_quad.v
quad-floorplan: $(QUAD_OUT)/floorplan.def
quad-place: $(QUAD_OUT)/place.def
quad-clock: $(QUAD_OUT)/clock.def
quad-groute: $(QUAD_OUT)/groute.def
quad-route: $(QUAD_OUT)/route.def
quad-final: $(QUAD_OUT)/final.timing.rpt
quad-gds: $(QUAD_OUT)/final.gds
quad-abstract: $(QUAD_VIEW_FILES)
quad-image: $(QUAD_OUT)/final.png

# Synthesis
$(QUAD_OUT)/synth/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID) $(KIT_LIBS_SS),$(QUAD_RTL) $(QUAD_FUNC_SDC) $(SYNTH_QUAD_SCRIPT))

$(QUAD_OUT)/synth/mic_quad.v: $(QUAD_OUT)/synth/inputs.hash
	printf '%s\n' $(abspath $(QUAD_RTL)) > $(@D)/files.f
	SYNTH_LIBS="$(KIT_LIBS_SS)" $(SYNTH_RUN) $(SYNTH_QUAD_SCRIPT) $(@D) $(QUAD_FUNC_SDC) $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.rpt

# Floorplan, scan swap, pins and power grid
$(QUAD_OUT)/floorplan.hash: $(QUAD_OUT)/synth/mic_quad.v FORCE
	$(call content_hash,$(TOOLS_ID) $(KIT_LEFS),$(QUAD_OUT)/synth/mic_quad.v $(QUAD_FUNC_SDC) $(QUAD_COMMON_TCL) $(QUAD_FLOORPLAN_TCL) $(FLOW_HOOK_FILES))

$(QUAD_OUT)/floorplan.def: $(QUAD_OUT)/floorplan.hash
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/floorplan.log flow/mic_quad/floorplan.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/floorplan.log; exit 1; }

# Placement, scan stitching and design repair
$(QUAD_OUT)/place.hash: $(QUAD_OUT)/floorplan.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/floorplan.hash flow/mic_quad/place.tcl flow/mic_quad/edges.tcl)

$(QUAD_OUT)/place.def: $(QUAD_OUT)/place.hash $(QUAD_OUT)/floorplan.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/place.log flow/mic_quad/place.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/place.log; exit 1; }
	cat $(QUAD_OUT)/place.counts.rpt
	head -3 $(QUAD_OUT)/place.timing.rpt
	$(call quad_spare_check,place)

# Clock tree and timing repair
$(QUAD_OUT)/clock.hash: $(QUAD_OUT)/place.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/place.hash flow/mic_quad/clock.tcl)

$(QUAD_OUT)/clock.def: $(QUAD_OUT)/clock.hash $(QUAD_OUT)/place.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/clock.log flow/mic_quad/clock.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/clock.log; exit 1; }
	cat $(QUAD_OUT)/clock.counts.rpt $(QUAD_OUT)/clock.tree.rpt
	head -3 $(QUAD_OUT)/clock.timing.rpt
	$(call quad_spare_check,clock)

# Global route and repair at both corners
$(QUAD_OUT)/groute.hash: $(QUAD_OUT)/clock.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/clock.hash flow/mic_quad/groute.tcl)

$(QUAD_OUT)/groute.def: $(QUAD_OUT)/groute.hash $(QUAD_OUT)/clock.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/groute.log flow/mic_quad/groute.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/groute.log; exit 1; }
	cat $(QUAD_OUT)/groute.counts.rpt
	head -3 $(QUAD_OUT)/groute.timing.rpt
	$(call quad_spare_check,groute)

# Detailed route
$(QUAD_OUT)/route.hash: $(QUAD_OUT)/groute.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/groute.hash flow/mic_quad/route.tcl)

$(QUAD_OUT)/route.def: $(QUAD_OUT)/route.hash $(QUAD_OUT)/groute.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/route.log flow/mic_quad/route.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/route.log; exit 1; }
	head -3 $(QUAD_OUT)/route.timing.rpt

# Repair on the routed database
$(QUAD_OUT)/eco.hash: $(QUAD_OUT)/route.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/route.hash flow/mic_quad/eco.tcl)

$(QUAD_OUT)/eco.def: $(QUAD_OUT)/eco.hash $(QUAD_OUT)/route.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/eco.log flow/mic_quad/eco.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/eco.log; exit 1; }
	$(call quad_spare_check,eco)

# Fill: the final database, DEF and netlist
$(QUAD_OUT)/final.hash: $(QUAD_OUT)/eco.hash FORCE
	$(call content_hash,$(TOOLS_ID),$(QUAD_OUT)/eco.hash flow/mic_quad/final.tcl)

$(QUAD_OUT)/final.def: $(QUAD_OUT)/final.hash $(QUAD_OUT)/eco.def
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/final.log flow/mic_quad/final.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/final.log; exit 1; }
	cat $(QUAD_OUT)/final.counts.rpt
	$(call quad_spare_check,final)

# Functional timing of the final layout and the mean clock insertion that the top balances to
$(QUAD_OUT)/final.timing.rpt $(QUAD_OUT)/insertion.rpt &: $(QUAD_OUT)/final.def flow/mic_quad/report.tcl
	$(QUAD_ENV) $(PNR_RUN) $(QUAD_OUT)/report.log flow/mic_quad/report.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/report.log; exit 1; }
	head -3 $(QUAD_OUT)/final.timing.rpt

# GDS: the routed DEF streamed with the kit's cell layouts, by the open layout viewer
$(QUAD_OUT)/final.gds: $(QUAD_OUT)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(QUAD_OUT)/gds.log 2>&1 \
	  || { tail -20 $(QUAD_OUT)/gds.log; exit 1; }
	tail -3 $(QUAD_OUT)/gds.log

# Views of the quadrant after its clock tree, one session a corner, since with several corners loaded the
# fast view would take the slow clock-to-output
$(QUAD_VIEW_FILES) &: $(QUAD_OUT)/final.def flow/mic_quad/abstract.tcl
	$(QUAD_ENV) FLOW_LIBS_FAST= FLOW_CORNER=ss $(PNR_RUN) $(QUAD_OUT)/abstract_ss.log flow/mic_quad/abstract.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/abstract_ss.log; exit 1; }
	$(QUAD_ENV) FLOW_LIBS_FAST= FLOW_LIBS="$(KIT_LIBS_TT)" FLOW_CORNER=tt $(PNR_RUN) $(QUAD_OUT)/abstract_tt.log flow/mic_quad/abstract.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/abstract_tt.log; exit 1; }
	$(QUAD_ENV) FLOW_LIBS_FAST= FLOW_LIBS="$(KIT_LIBS_FF)" FLOW_CORNER=ff $(PNR_RUN) $(QUAD_OUT)/abstract_ff.log flow/mic_quad/abstract.tcl > /dev/null \
	  || { tail -20 $(QUAD_OUT)/abstract_ff.log; exit 1; }

# Picture of the routed quadrant for the run records: the SRAMs and the spine-edge pins over the wires
$(QUAD_OUT)/final.png: $(QUAD_OUT)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py quad --def $< --lef $(KIT_LEFS) --out $@ > $(QUAD_OUT)/image.log 2>&1 \
	  || { tail -20 $(QUAD_OUT)/image.log; exit 1; }
	cat $(QUAD_OUT)/image.log

# Floorplan and scan targets on the placed layout
quad-check: $(QUAD_OUT)/place.def
	python3 scripts/check_layout.py --def $(QUAD_OUT)/place.def --lef $(KIT_LEFS) --counts $(QUAD_OUT)/place.counts.rpt \
	  --settings flow/mic_quad/setup.tcl --macro fakeram7_256x32 --pin-layers M3,M5 \
	  --utilization 0.50,0.66 --aspect 2.07,2.53 --top-layer M6 --scan-chains 4

# Constraints and taps against the specification's limits, before routing
quad-early: $(QUAD_OUT)/place.def
	signoff run $(QUAD_CONFIG) -j $(SIGNOFF_JOBS) --early $(QUAD_OUT)/place.def --out $(QUAD_OUT)/early

# A script of one's own on the quadrant's databases, for inspection: make quad-tcl TCL=FILE
quad-tcl:
	$(QUAD_ENV) $(PNR_RUN) $(BUILD)/tmp/quad-tcl.log $(TCL) > /dev/null || { tail -20 $(BUILD)/tmp/quad-tcl.log; exit 1; }

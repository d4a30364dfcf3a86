# Hand-off views of both levels for chip integration, from the routed databases of the flow and the parasitics
# of each level's whole sign-off run. Nothing here runs a stage of the flow: the inputs must exist.

HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCE)/signoff
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS ?= mic_quad cattail_mic
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_QUADS := u_quad0 u_quad1 u_quad2 u_quad3
HANDOFF_STUBS := fakeram7_256x32
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo '+changes')

# Inputs of each level: the flow's final database and DEF, and the sign-off run's parasitics (CORNER.spef)
HANDOFF_DB_mic_quad ?= $(HANDOFF_SOURCE)/mic_quad/final.odb
HANDOFF_DB_cattail_mic ?= $(HANDOFF_SOURCE)/cattail_mic/final.odb
HANDOFF_DEF_mic_quad ?= $(HANDOFF_SOURCE)/mic_quad/final.def
HANDOFF_DEF_cattail_mic ?= $(HANDOFF_SOURCE)/cattail_mic/final.def
HANDOFF_PARASITICS_mic_quad ?= $(HANDOFF_SIGNOFF)/mic_quad/parasitics
HANDOFF_PARASITICS_cattail_mic ?= $(HANDOFF_SIGNOFF)/cattail_mic/parasitics
handoff_spef = $(HANDOFF_PARASITICS_$(1))/$(2).spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
HANDOFF_INPUTS_mic_quad = $(HANDOFF_DB_mic_quad) $(HANDOFF_DEF_mic_quad) $(call handoff_spefs,mic_quad)
HANDOFF_INPUTS_cattail_mic = $(HANDOFF_DB_cattail_mic) $(HANDOFF_DEF_cattail_mic) $(call handoff_spefs,cattail_mic) \
  $(call handoff_spefs,mic_quad)

# The top links the quadrant's hand-off netlist and LEF, and merges its GDS
HANDOFF_QUAD_WORK ?= $(HANDOFF_WORK)/mic_quad
HANDOFF_QUAD_OUT ?= $(HANDOFF_OUT)/mic_quad
HANDOFF_LEFS_mic_quad = $(KIT_LEFS)
HANDOFF_LEFS_cattail_mic = $(KIT_LEFS) $(HANDOFF_QUAD_WORK)/mic_quad.lef
HANDOFF_NETLISTS_mic_quad = $(HANDOFF_WORK)/mic_quad/mic_quad.v
HANDOFF_NETLISTS_cattail_mic = $(HANDOFF_QUAD_WORK)/mic_quad.v $(HANDOFF_WORK)/cattail_mic/cattail_mic.v
handoff_block_spefs_mic_quad =
handoff_block_spefs_cattail_mic = $(foreach quad,$(HANDOFF_QUADS),$(quad) $(call handoff_spef,mic_quad,$(1)))
HANDOFF_BLOCK_GDS_mic_quad =
HANDOFF_BLOCK_GDS_cattail_mic = $(HANDOFF_QUAD_WORK)/layout.gds
HANDOFF_BLOCKS_mic_quad =
HANDOFF_BLOCKS_cattail_mic = mic_quad

# Port groups whose arcs the models must carry, by mode
HANDOFF_GROUPS_mic_quad_func := slot_ req_in_ req_out_ bank_ ret_ dma_ cfg_ rst_n
HANDOFF_GROUPS_mic_quad_shift := scan_
HANDOFF_GROUPS_cattail_mic_func := slot_ axi_ ahb_
HANDOFF_GROUPS_cattail_mic_shift := scan_
lowercase = $(shell echo $(1) | tr A-Z a-z)
# A kit library of each corner, whose voltage and temperature the models must match
HANDOFF_KIT_LIB = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

HANDOFF_MODELS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/$(level)/model_$(mode)_$(corner).lib)))
handoff_models_of = $(filter $(HANDOFF_WORK)/$(1)/%,$(HANDOFF_MODELS))

# Level, mode and corner of a model's stem (LEVEL/model_MODE_CORNER)
handoff_level = $(*D)
handoff_mode = $(word 2,$(subst _, ,$(*F)))
handoff_corner = $(word 3,$(subst _, ,$(*F)))

$(HANDOFF_WORK)/% $(HANDOFF_OUT)/%: PNR_THREADS := $(HANDOFF_THREADS)

# Work files that only pattern rules name, kept for the next run and for reading
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach file,inputs.hash physical_cells.rpt layout.gds gds_check.log liberty.rpt, \
  $(HANDOFF_WORK)/$(level)/$(file)))

.PHONY: handoff handoff-bad

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/MANIFEST)
	@for level in $(HANDOFF_LEVELS); do cat $(HANDOFF_WORK)/$$level/liberty.rpt; done
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF_OUT)"

# Inputs, each of which must exist and hold something
$(HANDOFF_WORK)/%/inputs.hash: FORCE
	@for file in $(HANDOFF_INPUTS_$*); do \
	  [ -s $$file ] || { echo "FAIL handoff: input $$file is missing or empty"; exit 1; }; done
	$(call content_hash,$(TOOLS_ID) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(HANDOFF_INPUTS_$*))
	@if [ $@ -nt $(HANDOFF_OUT)/$*/MANIFEST ]; then rm -rf $(HANDOFF_OUT)/$*; fi

$(HANDOFF_WORK)/commit.txt: FORCE
	@[ -n "$(HANDOFF_COMMIT)" ] || { echo "FAIL handoff: no git commit to name"; exit 1; }
	@mkdir -p $(@D)
	@echo '$(HANDOFF_COMMIT)' | cmp -s - $@ || echo '$(HANDOFF_COMMIT)' > $@

# LEF abstract and netlists, from the final database
$(HANDOFF_WORK)/cattail_mic/physical_cells.rpt: $(HANDOFF_QUAD_WORK)/physical_cells.rpt

$(HANDOFF_WORK)/%/physical_cells.rpt: $(HANDOFF_WORK)/%/inputs.hash flow/handoff/physical.tcl
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(@D) FLOW_LEFS="$(HANDOFF_LEFS_$*)" FLOW_LIBS= FLOW_LIBS_FAST= FLOW_HOOKS= \
	  HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_TOP=$* \
	  $(PNR_RUN) $(@D)/physical.log flow/handoff/physical.tcl > /dev/null || { tail -20 $(@D)/physical.log; exit 1; }

# GDS, streamed from the routed DEF with the kit's cells and the quadrant's hand-off GDS, then checked
$(HANDOFF_WORK)/cattail_mic/layout.gds: $(HANDOFF_QUAD_WORK)/gds_check.log $(HANDOFF_QUAD_WORK)/physical_cells.rpt

$(HANDOFF_WORK)/%/layout.gds: $(HANDOFF_WORK)/%/inputs.hash scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(HANDOFF_DEF_$*) \
	  --lef $(KIT_LEFS) $(foreach block,$(HANDOFF_BLOCKS_$*),$(HANDOFF_QUAD_WORK)/$(block).lef) \
	  --gds $(KIT_GDS) --block-gds $(HANDOFF_BLOCK_GDS_$*) --black-box $(HANDOFF_STUBS) --define-black-boxes \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(HANDOFF_WORK)/%/gds_check.log: $(HANDOFF_WORK)/%/layout.gds scripts/check_gds.py
	python3 scripts/check_gds.py $< --top $* --def $(HANDOFF_DEF_$*) --stub $(HANDOFF_STUBS) \
	  --block $(HANDOFF_BLOCKS_$*) --same-as $(HANDOFF_BLOCK_GDS_$*) --summary $(@D)/stubs.txt > $@ || { cat $@; exit 1; }
	cat $@

# Timing models, one session for each mode and corner. The SDC loses its set_driving_cell lines, since the model
# would count an input's driver into every arc from that input.
$(call handoff_models_of,mic_quad): $(HANDOFF_WORK)/mic_quad/inputs.hash $(HANDOFF_WORK)/mic_quad/physical_cells.rpt
$(call handoff_models_of,cattail_mic): $(HANDOFF_WORK)/cattail_mic/inputs.hash $(HANDOFF_WORK)/cattail_mic/physical_cells.rpt

$(HANDOFF_MODELS): $(HANDOFF_WORK)/%.lib: flow/handoff/timing_model.tcl
	grep -v '^set_driving_cell' constraints/$(handoff_level).$(handoff_mode).sdc > $(@:.lib=.sdc)
	HANDOFF_TOP=$(handoff_level) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_LIBS="$(KIT_LIBS_$(handoff_corner))" HANDOFF_NETLISTS="$(HANDOFF_NETLISTS_$(handoff_level))" \
	  HANDOFF_BLOCK_SPEFS="$(call handoff_block_spefs_$(handoff_level),$(handoff_corner))" \
	  HANDOFF_SPEF=$(call handoff_spef,$(handoff_level),$(handoff_corner)) HANDOFF_SDC=$(@:.lib=.sdc) HANDOFF_LIBERTY=$@ \
	  $(PNR_RUN) $(@:.lib=.log) flow/handoff/timing_model.tcl > /dev/null || { tail -20 $(@:.lib=.log); exit 1; }

# Every corner of each mode at the kit's voltage and temperature, the LEF's ports, and arcs in every group
handoff_check_liberty = python3 scripts/check_liberty.py --cell $(1) --mode $(2) --lef $(HANDOFF_WORK)/$(1)/$(1).lef \
  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(or $(3),$(HANDOFF_WORK)/$(1))/model_$(2)_$(corner).lib) \
  --kit $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call HANDOFF_KIT_LIB,$(corner))) \
  --group $(HANDOFF_GROUPS_$(1)_$(2)) --report $(4)

$(HANDOFF_WORK)/%/liberty.rpt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%/model_$(mode)_$(corner).lib)) \
    scripts/check_liberty.py
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_liberty,$*,$(mode),,$(@D)/liberty_$(mode).rpt) \
	  > $(@D)/liberty_$(mode).log || { cat $(@D)/liberty_$(mode).log; exit 1; };)
	cat $(foreach mode,$(HANDOFF_MODES),$(@D)/liberty_$(mode).rpt) > $@

# The views, each behind a header that names the commit and its sources, read back as the chip reads them, and
# the manifest.
# $(1): format, $(2): what the view is, $(3): generated file, $(4): view, $(5): sources, the database first
# $(1): level, $(2): netlist with the physical-only cells, $(3): log
handoff_read_back = HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(2) \
  HANDOFF_MODELS="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(mode)_$(call lowercase,$(corner)).lib))" \
  HANDOFF_LEFS="$(KIT_LEFS) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_QUAD_OUT)/$(block).lef)" \
  $(PNR_RUN) $(3) flow/handoff/read_back.tcl

handoff_stamp = python3 scripts/handoff_stamp.py $(3) $(4) --format $(1) --commit $(HANDOFF_COMMIT) --view "$(2)" --source $(5)

$(HANDOFF_OUT)/%/MANIFEST: $(HANDOFF_WORK)/commit.txt $(HANDOFF_WORK)/%/inputs.hash $(HANDOFF_WORK)/%/physical_cells.rpt \
    $(HANDOFF_WORK)/%/gds_check.log $(HANDOFF_WORK)/%/liberty.rpt scripts/handoff_stamp.py scripts/handoff_manifest.py \
    flow/handoff/read_back.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(HANDOFF_WORK)/$*/layout.gds $(@D)/$*.gds
	$(call handoff_stamp,lef,LEF abstract of $*: signal and supply pins and obstructions on every used layer, \
	  $(HANDOFF_WORK)/$*/$*.lef,$(@D)/$*.lef,$(HANDOFF_DB_$*))
	$(call handoff_stamp,verilog,routed gate netlist of $* WITHOUT the physical-only cells (fill tap decap), \
	  $(HANDOFF_WORK)/$*/$*.v,$(@D)/$*.v,$(HANDOFF_DB_$*))
	$(call handoff_stamp,verilog,routed gate netlist of $* WITH the physical-only cells (fill tap decap), \
	  $(HANDOFF_WORK)/$*/$*.physical.v,$(@D)/$*.physical.v,$(HANDOFF_DB_$*))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_stamp,liberty,timing model of $* in $(mode) mode at $(corner), \
	    $(HANDOFF_WORK)/$*/model_$(mode)_$(corner).lib,$(@D)/$*_$(mode)_$(call lowercase,$(corner)).lib, \
	    $(HANDOFF_DB_$*) $(call handoff_spef,$*,$(corner)) $(if $(HANDOFF_BLOCKS_$*),$(call handoff_spef,mic_quad,$(corner))) \
	    constraints/$*.$(mode).sdc) --note "Constraints read without their set_driving_cell lines." &&)) true
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$*,$(corner)) $(@D)/$*_$(call lowercase,$(corner)).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_stamp,sdc,constraints of $* in $(mode) mode as handed over, \
	  constraints/$*.$(mode).sdc,$(@D)/$*.$(mode).sdc,constraints/$*.$(mode).sdc) &&) true
	$(call handoff_read_back,$*,$(@D)/$*.physical.v,$(HANDOFF_WORK)/$*/read_back.log) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$*/read_back.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/$*/read_back.log
	python3 scripts/handoff_manifest.py --folder $(@D) --level $* --commit $(HANDOFF_COMMIT) \
	  --database $(HANDOFF_DB_$*) --def $(HANDOFF_DEF_$*) \
	  --block-gds $(foreach block,$(HANDOFF_BLOCKS_$*),$(HANDOFF_QUAD_OUT)/$(block).gds) \
	  --netlists $(notdir $(HANDOFF_NETLISTS_$*)) \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,$*,$(corner))) \
	  $(if $(HANDOFF_BLOCKS_$*),--block-spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,mic_quad,$(corner)))) \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$*.$(mode).sdc) \
	  --stubs $(HANDOFF_WORK)/$*/stubs.txt --physical-cells $(HANDOFF_WORK)/$*/physical_cells.rpt

# The checks on bad copies of the views, in a scratch folder: each must fail with the fault it was given.
# $(1): command, $(2): log, $(3): pattern of the expected failure line
HANDOFF_BAD ?= $(BUILD)/handoff-bad

define handoff_expect_failure
	@code=0; $(1) > $(2) 2>&1 || code=$$?; grep -E 'FAIL' $(2) | head -5; \
	if [ $$code -eq 0 ]; then echo "expected a failure, got exit 0"; exit 1; fi; \
	grep -Eq '$(3)' $(2) || { echo "no line matching '$(3)'"; exit 1; }; \
	echo "failed as it should (exit $$code)"
endef

handoff-bad: PNR_THREADS := $(HANDOFF_THREADS)
handoff-bad: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/MANIFEST)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_bad.py drop-cell $(HANDOFF_OUT)/mic_quad/mic_quad.gds $(HANDOFF_BAD)/missing.gds TAPCELL_ASAP7_75t_R
	$(call handoff_expect_failure,python3 scripts/check_gds.py $(HANDOFF_BAD)/missing.gds --top mic_quad \
	  --def $(HANDOFF_DEF_mic_quad) --stub $(HANDOFF_STUBS),$(HANDOFF_BAD)/missing.log,^FAIL gds: 1 referenced cells not defined: TAPCELL_ASAP7_75t_R)
	python3 scripts/handoff_bad.py double-cell $(HANDOFF_OUT)/mic_quad/mic_quad.gds $(HANDOFF_BAD)/double.gds TAPCELL_ASAP7_75t_R
	$(call handoff_expect_failure,python3 scripts/check_gds.py $(HANDOFF_BAD)/double.gds --top mic_quad \
	  --stub $(HANDOFF_STUBS),$(HANDOFF_BAD)/double.log,^FAIL gds: 1 cells defined more than once: TAPCELL_ASAP7_75t_R)
	$(call handoff_expect_failure,python3 scripts/check_gds.py $(HANDOFF_OUT)/mic_quad/mic_quad.gds --top mic_quad \
	  --stub,$(HANDOFF_BAD)/stub.log,^FAIL gds: 1 empty cells: fakeram7_256x32)
	python3 scripts/handoff_bad.py drop-pins $(HANDOFF_WORK)/cattail_mic/model_func_SS.lib $(HANDOFF_BAD)/model_func_SS.lib axi_
	cp $(HANDOFF_WORK)/cattail_mic/model_func_TT.lib $(HANDOFF_WORK)/cattail_mic/model_func_FF.lib $(HANDOFF_BAD)
	$(call handoff_expect_failure,$(call handoff_check_liberty,cattail_mic,func,$(HANDOFF_BAD),$(HANDOFF_BAD)/no_axi.rpt), \
	  $(HANDOFF_BAD)/no_axi.log,^FAIL liberty: SS .*port group axi_ has no timing arcs)
	cp $(HANDOFF_WORK)/cattail_mic/model_func_TT.lib $(HANDOFF_BAD)/model_func_FF.lib
	cp $(HANDOFF_WORK)/cattail_mic/model_func_SS.lib $(HANDOFF_BAD)
	$(call handoff_expect_failure,$(call handoff_check_liberty,cattail_mic,func,$(HANDOFF_BAD),$(HANDOFF_BAD)/no_ff.rpt), \
	  $(HANDOFF_BAD)/no_ff.log,^FAIL liberty: FF .*nom_voltage 0.7)
	rm $(HANDOFF_BAD)/model_func_FF.lib
	$(call handoff_expect_failure,$(call handoff_check_liberty,cattail_mic,func,$(HANDOFF_BAD),$(HANDOFF_BAD)/no_file.rpt), \
	  $(HANDOFF_BAD)/no_file.log,^FAIL liberty: FF .*No such file)
	touch $(HANDOFF_BAD)/empty.lef
	$(call handoff_expect_failure,$(call handoff_stamp,lef,empty abstract,$(HANDOFF_BAD)/empty.lef,$(HANDOFF_BAD)/stamped.lef, \
	  $(HANDOFF_DB_mic_quad)),$(HANDOFF_BAD)/empty.log,^FAIL handoff: empty view)
	mkdir -p $(HANDOFF_BAD)/views && cp $(HANDOFF_OUT)/mic_quad/mic_quad.*sdc $(HANDOFF_BAD)/views
	$(call handoff_expect_failure,python3 scripts/handoff_manifest.py --folder $(HANDOFF_BAD)/views --level mic_quad \
	  --commit $(HANDOFF_COMMIT) --database $(HANDOFF_DB_mic_quad) --def $(HANDOFF_DEF_mic_quad) --netlists mic_quad.v \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,mic_quad,$(corner))) \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/mic_quad.$(mode).sdc) \
	  --stubs $(HANDOFF_WORK)/mic_quad/stubs.txt --physical-cells $(HANDOFF_WORK)/mic_quad/physical_cells.rpt, \
	  $(HANDOFF_BAD)/manifest.log,^FAIL handoff: view mic_quad.gds missing)
	sed '0,/TAPCELL_ASAP7_75t_R /s//TAPCELL_ASAP7_75t_X /' $(HANDOFF_OUT)/mic_quad/mic_quad.physical.v > $(HANDOFF_BAD)/unknown.v
	$(call handoff_expect_failure,$(call handoff_read_back,mic_quad,$(HANDOFF_BAD)/unknown.v,$(HANDOFF_BAD)/read_back.log), \
	  $(HANDOFF_BAD)/unknown.log,TAPCELL_ASAP7_75t_X)
	$(call handoff_expect_failure,$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(HANDOFF_BAD)/no_build \
	  HANDOFF_OUT=$(HANDOFF_BAD)/out,$(HANDOFF_BAD)/no_build.log,^FAIL handoff: input .*final.odb is missing)
	@echo "handoff-bad: every check failed on its bad input"

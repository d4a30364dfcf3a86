# The project's own checks of the targets that sign-off does not measure, each with a target that must see it fail

OWN_OUT ?= $(BUILD)/own
OWN_THREADS := 4
OWN_TOP := cattail_mic
OWN_QUADS := u_quad0 u_quad1 u_quad2 u_quad3

# Whole sign-off runs of both levels: netlists, parasitics and the ir figures
OWN_LEVELS ?= $(BUILD)/signoff
OWN_QUAD_RUN ?= $(OWN_LEVELS)/mic_quad
OWN_TOP_RUN ?= $(OWN_LEVELS)/cattail_mic
OWN_QUAD_NETLIST ?= $(OWN_QUAD_RUN)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_RUN)/layout/final.v
OWN_MODES := func shift
OWN_SLOW_CORNER ?= SS
OWN_FAST_CORNER ?= FF
OWN_CORNERS = $(OWN_SLOW_CORNER) $(OWN_FAST_CORNER)
own_spef = $(1)/parasitics/$(2).spef

# Final layouts of both levels
OWN_QUAD_DEF ?= $(BUILD)/mic_quad/final.def
OWN_QUAD_COUNTS ?= $(BUILD)/mic_quad/final.counts.rpt
OWN_TOP_DEF ?= $(BUILD)/cattail_mic/final.def
OWN_TOP_DB ?= $(BUILD)/cattail_mic/final.odb
OWN_QUAD_LEF ?= $(BUILD)/mic_quad/abstract/mic_quad.lef

# Limits (Cattail-MIC specification, Clocks, Threshold voltages and Power)
OWN_MAX_INSERTION_PS := 645
OWN_MAX_SKEW_PS := 120
OWN_MAX_SLVT_PCT := 28
OWN_MAX_HOLD_PCT := 7
# Repair names each hold buffer it inserts hold<N>
OWN_HOLD_PATTERN ?= ^hold[0-9]+$$
OWN_MACROS := fakeram7_256x32 mic_quad

# Development stand-ins: the quadrant's clock stage and the top's global route stage, with parasitics estimated
# by the layout tool, in place of the final layouts and the sign-off runs
OWN_DEV := $(OWN_OUT)/dev
OWN_DEV_QUAD_DB ?= $(BUILD)/mic_quad/clock.odb
OWN_DEV_TOP_DB ?= $(BUILD)/cattail_mic/groute.odb
OWN_DEV_VARS = OWN_LEVELS=$(OWN_DEV) OWN_QUAD_DEF=$(BUILD)/mic_quad/clock.def \
  OWN_QUAD_COUNTS=$(BUILD)/mic_quad/clock.counts.rpt OWN_TOP_DEF=$(BUILD)/cattail_mic/groute.def \
  OWN_TOP_DB=$(OWN_DEV_TOP_DB)

$(OWN_OUT)/%: PNR_THREADS := $(OWN_THREADS)

OWN_CHECKS := own-timing own-clock own-slvt own-hold own-ir own-quad-layout own-top-layout own-taps own-reset-paths
OWN_BAD := own-timing-bad own-clock-bad own-slvt-bad own-hold-bad own-ir-bad own-quad-layout-bad own-reset-paths-bad

.PHONY: own-checks own-checks-dev own-bad own-bad-dev own-dev $(OWN_CHECKS) $(OWN_BAD)

# Every check runs, and the target fails if one of them failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

own-checks-dev: own-dev
	$(MAKE) --no-print-directory own-checks $(OWN_DEV_VARS)

own-bad-dev: own-dev
	$(MAKE) --no-print-directory own-bad $(OWN_DEV_VARS)

own-bad:
	@failed=""; for check in $(OWN_BAD); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-bad: not seen to fail:$$failed"; exit 1; fi; \
	echo "own-bad: every check failed on its bad input"

# A bad-input target passes only where its check exits 1 (or the code given) and names the failure it was given.
# $(1): check command, $(2): log, $(3): pattern of the expected failure line, $(4): exit code, if not 1
define own_expect_failure
	@mkdir -p $(dir $(2))
	@code=0; $(1) > $(2) 2>&1 || code=$$?; cat $(2); \
	if [ $$code -ne $(or $(4),1) ]; then echo "expected exit $(or $(4),1), got $$code"; exit 1; fi; \
	grep -Eq '$(3)' $(2) || { echo "no line matching '$(3)'"; exit 1; }; \
	echo "failed as it should"
endef

# Development netlists and parasitics
OWN_DEV_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LIBS_FAST= FLOW_HOOKS=

own-dev: $(foreach level,mic_quad cattail_mic,$(OWN_DEV)/$(level)/layout/final.v \
  $(foreach corner,$(OWN_CORNERS),$(call own_spef,$(OWN_DEV)/$(level),$(corner))))

$(OWN_DEV)/mic_quad/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID),$(OWN_DEV_QUAD_DB) flow/signoff/dev_views.tcl $(QUAD_FUNC_SDC))

$(OWN_DEV)/cattail_mic/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID),$(OWN_DEV_TOP_DB) flow/signoff/dev_views.tcl $(TOP_FUNC_SDC) $(QUAD_VIEWS)/mic_quad.lib)

# ASAP7 has one set of wire values, so the slow and fast files hold the same estimate
$(OWN_DEV)/mic_quad/layout/final.v $(foreach corner,$(OWN_CORNERS),$(call own_spef,$(OWN_DEV)/mic_quad,$(corner))) &: \
    $(OWN_DEV)/mic_quad/inputs.hash
	$(OWN_DEV_ENV) FLOW_OUT=$(OWN_DEV)/mic_quad FLOW_LEFS="$(KIT_LEFS)" FLOW_LIBS="$(KIT_LIBS_SS)" \
	  FLOW_SDC=$(QUAD_FUNC_SDC) OWN_DB=$(OWN_DEV_QUAD_DB) OWN_PARASITICS=placement \
	  OWN_NETLIST=$(OWN_DEV)/mic_quad/layout/final.v OWN_SPEF=$(call own_spef,$(OWN_DEV)/mic_quad,$(OWN_SLOW_CORNER)) \
	  $(PNR_RUN) $(OWN_DEV)/mic_quad/views.log flow/signoff/dev_views.tcl > /dev/null \
	  || { tail -20 $(OWN_DEV)/mic_quad/views.log; exit 1; }
	cp $(call own_spef,$(OWN_DEV)/mic_quad,$(OWN_SLOW_CORNER)) $(call own_spef,$(OWN_DEV)/mic_quad,$(OWN_FAST_CORNER))

$(OWN_DEV)/cattail_mic/layout/final.v $(foreach corner,$(OWN_CORNERS),$(call own_spef,$(OWN_DEV)/cattail_mic,$(corner))) &: \
    $(OWN_DEV)/cattail_mic/inputs.hash
	$(OWN_DEV_ENV) FLOW_OUT=$(OWN_DEV)/cattail_mic FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
	  FLOW_SDC=$(TOP_FUNC_SDC) OWN_DB=$(OWN_DEV_TOP_DB) OWN_PARASITICS=global_routing \
	  OWN_NETLIST=$(OWN_DEV)/cattail_mic/layout/final.v OWN_SPEF=$(call own_spef,$(OWN_DEV)/cattail_mic,$(OWN_SLOW_CORNER)) \
	  $(PNR_RUN) $(OWN_DEV)/cattail_mic/views.log flow/signoff/dev_views.tcl > /dev/null \
	  || { tail -20 $(OWN_DEV)/cattail_mic/views.log; exit 1; }
	cp $(call own_spef,$(OWN_DEV)/cattail_mic,$(OWN_SLOW_CORNER)) $(call own_spef,$(OWN_DEV)/cattail_mic,$(OWN_FAST_CORNER))

# Flat timing, one session for each mode and corner
OWN_FLAT := $(OWN_OUT)/flat/$(notdir $(OWN_LEVELS))
OWN_FLAT_REPORTS = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_FLAT)/$(mode)_$(corner).rpt))

$(OWN_FLAT)/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID) $(OWN_QUADS), \
	  $(OWN_QUAD_NETLIST) $(OWN_TOP_NETLIST) flow/signoff/flat_timing.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	  $(foreach corner,$(OWN_CORNERS),$(call own_spef,$(OWN_QUAD_RUN),$(corner)) $(call own_spef,$(OWN_TOP_RUN),$(corner))))

own_flat_env = OWN_LIBS="$(KIT_LIBS_$(2))" OWN_TOP=$(OWN_TOP) OWN_QUADS="$(OWN_QUADS)" \
  OWN_QUAD_NETLIST=$(OWN_QUAD_NETLIST) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) \
  OWN_QUAD_SPEF=$(call own_spef,$(OWN_QUAD_RUN),$(2)) OWN_TOP_SPEF=$(call own_spef,$(OWN_TOP_RUN),$(2)) \
  OWN_SDC="$(3)" OWN_MODE=$(1) OWN_CORNER=$(2)

$(OWN_FLAT)/%.rpt: $(OWN_FLAT)/inputs.hash
	$(call own_flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(OWN_TOP).$(word 1,$(subst _, ,$*)).sdc) \
	  OWN_REPORT=$@.tmp $(PNR_RUN) $(@:.rpt=.log) flow/signoff/flat_timing.tcl > /dev/null \
	  || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.tmp $@

own-timing: $(OWN_FLAT_REPORTS)
	python3 scripts/own_timing.py $^

own-clock: $(OWN_FLAT_REPORTS)
	python3 scripts/own_clock.py --max-insertion $(OWN_MAX_INSERTION_PS) --max-skew $(OWN_MAX_SKEW_PS) $^

# Slack judged against a floor of 5 ns, over every period of both modes
own-timing-bad: $(OWN_FLAT_REPORTS)
	$(call own_expect_failure,python3 scripts/own_timing.py --min-slack 5000 $^,$(OWN_OUT)/bad/timing.log,^FAIL setup)

# A copy of the functional SDC that limits clock slew to 20 ps, timed at the fast corner, and limits of 100 ps
# insertion and 10 ps skew
OWN_BAD_SDC := $(OWN_OUT)/bad/cattail_mic.func.sdc
$(OWN_BAD_SDC): constraints/cattail_mic.func.sdc
	mkdir -p $(@D)
	{ cat $<; echo 'set_max_transition -clock_path 20 [all_clocks]'; } > $@

$(OWN_OUT)/bad/clock_slew.rpt: $(OWN_FLAT)/inputs.hash $(OWN_BAD_SDC)
	$(call own_flat_env,func,$(OWN_FAST_CORNER),$(OWN_BAD_SDC)) \
	  OWN_REPORT=$@.tmp $(PNR_RUN) $(@:.rpt=.log) flow/signoff/flat_timing.tcl > /dev/null \
	  || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.tmp $@

own-clock-bad: $(OWN_OUT)/bad/clock_slew.rpt $(OWN_FLAT_REPORTS)
	$(call own_expect_failure,python3 scripts/own_clock.py --max-insertion $(OWN_MAX_INSERTION_PS) --max-skew $(OWN_MAX_SKEW_PS) $<,$(OWN_OUT)/bad/clock_slew.log,^FAIL clock slew)
	$(call own_expect_failure,python3 scripts/own_clock.py --max-insertion 100 --max-skew 10 $(OWN_FLAT_REPORTS),$(OWN_OUT)/bad/clock_limits.log,^FAIL (insertion|skew))

# SLVT share of the cells of each level
own-slvt:
	python3 scripts/own_slvt.py --max-pct $(OWN_MAX_SLVT_PCT) --macros $(OWN_MACROS) --lef $(KIT_LEFS) \
	  --def mic_quad=$(OWN_QUAD_DEF) cattail_mic=$(OWN_TOP_DEF)

# The quadrant's DEF with every RVT and LVT cell made its SLVT twin, the spares included
own-slvt-bad:
	mkdir -p $(OWN_OUT)/bad
	sed -E 's/^( *- \S+ \S+_ASAP7_75t_)(R|L) /\1SL /' $(OWN_QUAD_DEF) > $(OWN_OUT)/bad/slvt.def
	$(call own_expect_failure,python3 scripts/own_slvt.py --max-pct $(OWN_MAX_SLVT_PCT) --macros $(OWN_MACROS) --lef $(KIT_LEFS) --def mic_quad=$(OWN_OUT)/bad/slvt.def,$(OWN_OUT)/bad/slvt.log,^FAIL mic_quad:)
	@grep -qE '^FAIL mic_quad spares: [1-9][0-9]* SLVT' $(OWN_OUT)/bad/slvt.log || { echo "no FAIL line for the spares"; exit 1; }

# Hold-buffer area against the cell area of each level
own-hold:
	python3 scripts/own_hold_area.py --max-pct $(OWN_MAX_HOLD_PCT) --pattern '$(OWN_HOLD_PATTERN)' --macros $(OWN_MACROS) \
	  --lef $(KIT_LEFS) --def mic_quad=$(OWN_QUAD_DEF) cattail_mic=$(OWN_TOP_DEF)

# The quadrant with a limit of 0.5% of its cell area
own-hold-bad:
	$(call own_expect_failure,python3 scripts/own_hold_area.py --max-pct 0.5 --pattern '$(OWN_HOLD_PATTERN)' --macros $(OWN_MACROS) --lef $(KIT_LEFS) --def mic_quad=$(OWN_QUAD_DEF),$(OWN_OUT)/bad/hold.log,^FAIL mic_quad)

# Static IR drop over both levels, from each level's sign-off run
# $(5): the quadrant's DEF, whose spare cells are looked up in its run; the handmade runs have none
own_ir = python3 scripts/own_ir.py --quad-run $(1) --top-run $(2) --top-def $(3) --quad-lef $(4) $(if $(5),--quad-def $(5)) \
  --quad-limits signoff/mic_quad.limits.toml --top-limits signoff/cattail_mic.limits.toml --quads $(OWN_QUADS)

own-ir:
	$(call own_ir,$(OWN_QUAD_RUN),$(OWN_TOP_RUN),$(OWN_TOP_DEF),$(OWN_QUAD_LEF),$(OWN_QUAD_DEF))

# Handmade runs: one within the limits, which must pass, and one whose quadrant u_quad2 sees too much drop
own-ir-bad:
	$(call own_ir,tests/cases/own_ir/good/mic_quad,tests/cases/own_ir/good/cattail_mic,tests/cases/own_ir/top.def,tests/cases/own_ir/mic_quad.lef)
	$(call own_expect_failure,$(call own_ir,tests/cases/own_ir/bad/mic_quad,tests/cases/own_ir/bad/cattail_mic,tests/cases/own_ir/top.def,tests/cases/own_ir/mic_quad.lef),$(OWN_OUT)/bad/ir.log,^FAIL u_quad2 VDD)

# The layout scripts of both levels on the final layouts, as the flow's own checks call them. The quadrant's
# final layout is held to the specification's 63%, the spares included, where quad-check allows the placed
# layout up to 66%.
own_quad_layout = python3 scripts/check_layout.py --def $(1) --lef $(KIT_LEFS) --counts $(OWN_QUAD_COUNTS) \
  --settings flow/mic_quad/setup.tcl --macro fakeram7_256x32 --pin-layers M3,M5 \
  --utilization 0.50,0.63 --aspect 2.07,2.53 --top-layer M6 --scan-chains 4

own-quad-layout:
	$(call own_quad_layout,$(OWN_QUAD_DEF))

# The quadrant's DEF with its first scan flop renamed as a spare flop, so that a chain runs through a spare
own-quad-layout-bad:
	mkdir -p $(OWN_OUT)/bad
	awk '!flop && $$1 == "-" && $$3 ~ /^SDFH/ && $$2 !~ /^spare_/ { flop = $$2 } \
	  flop { for (i = 1; i <= NF; i++) if ($$i == flop) $$i = "spare_g99_flop0" } { print }' \
	  $(OWN_QUAD_DEF) > $(OWN_OUT)/bad/spare_chain.def
	$(call own_expect_failure,$(call own_quad_layout,$(OWN_OUT)/bad/spare_chain.def),$(OWN_OUT)/bad/spare_chain.log,^FAIL  no spare flop in a chain)

own-top-layout:
	python3 scripts/check_top_layout.py --def $(OWN_TOP_DEF) --quad-lef $(OWN_QUAD_LEF) --settings flow/cattail_mic/floorplan.tcl

# Tap spread of the H-tree on the top's final database, with the slow corner's parasitics of its run
own-taps: PNR_THREADS := $(OWN_THREADS)
own-taps:
	mkdir -p $(OWN_OUT)/taps
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LIBS_FAST= FLOW_HOOKS= FLOW_OUT=$(OWN_OUT)/taps FLOW_LEFS="$(TOP_LEFS)" \
	  FLOW_LIBS="$(TOP_LIBS)" FLOW_SDC=$(TOP_FUNC_SDC) OWN_DB=$(OWN_TOP_DB) \
	  OWN_SPEF=$(call own_spef,$(OWN_TOP_RUN),$(OWN_SLOW_CORNER)) \
	  $(PNR_RUN) $(OWN_OUT)/taps/taps.log flow/signoff/taps.tcl > /dev/null \
	  || { tail -20 $(OWN_OUT)/taps/taps.log; exit 1; }
	cat $(OWN_OUT)/taps/taps.rpt

# Clock arrivals that the port budgets count from, at each corner (Cattail-MIC integration notes, Slot timing)
ARRIVAL_CORNERS := SS TT FF
arrival_libs_SS = $(KIT_LIBS_SS) $(QUAD_VIEWS)/mic_quad.lib
arrival_libs_TT = $(KIT_LIBS_TT) $(QUAD_VIEWS)/mic_quad_tt.lib
arrival_libs_FF = $(KIT_LIBS_FF) $(QUAD_VIEWS)/mic_quad_ff.lib

.PHONY: slot-arrivals
slot-arrivals: PNR_THREADS := $(OWN_THREADS)
slot-arrivals:
	mkdir -p $(OWN_OUT)/arrivals
	$(foreach corner,$(ARRIVAL_CORNERS),FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LIBS_FAST= FLOW_HOOKS= \
	  FLOW_OUT=$(OWN_OUT)/arrivals FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(arrival_libs_$(corner))" FLOW_SDC=$(TOP_FUNC_SDC) \
	  OWN_DB=$(OWN_TOP_DB) OWN_SPEF=$(call own_spef,$(OWN_TOP_RUN),$(corner)) OWN_CORNER=$(corner) \
	  OWN_REPORT=$(OWN_OUT)/arrivals/$(corner).rpt $(PNR_RUN) $(OWN_OUT)/arrivals/$(corner).log flow/signoff/arrivals.tcl \
	  > /dev/null || { tail -20 $(OWN_OUT)/arrivals/$(corner).log; exit 1; };)
	cat $(foreach corner,$(ARRIVAL_CORNERS),$(OWN_OUT)/arrivals/$(corner).rpt)

# Paths from each raw reset into the other clock domain's registers, on the top's final netlist
own_reset_paths = mkdir -p $(dir $(4)) && OWN_LIBS="$(KIT_LIBS_SS) $(QUAD_VIEWS)/mic_quad.lib" OWN_NETLISTS="$(1)" \
  OWN_TOP=$(2) OWN_REPORT=$(4) $(PNR_RUN) $(3) flow/signoff/reset_paths.tcl > /dev/null || { tail -20 $(3); exit 1; }

own-reset-paths: PNR_THREADS := $(OWN_THREADS)
own-reset-paths:
	$(call own_reset_paths,$(OWN_TOP_NETLIST),$(OWN_TOP),$(OWN_OUT)/reset_paths/top.log,$(OWN_OUT)/reset_paths/top.rpt)
	python3 scripts/own_reset_paths.py $(OWN_OUT)/reset_paths/top.rpt

# A small netlist with the fault: the raw fabric reset clears an array-clock flop that resets array registers,
# and the raw array reset reaches a fabric-clock register through logic
own-reset-paths-bad: PNR_THREADS := $(OWN_THREADS)
own-reset-paths-bad:
	$(call own_reset_paths,tests/cases/reset_paths/fault.v,reset_fault,$(OWN_OUT)/bad/reset_paths.log,$(OWN_OUT)/bad/reset_paths.rpt)
	$(call own_expect_failure,python3 scripts/own_reset_paths.py $(OWN_OUT)/bad/reset_paths.rpt,$(OWN_OUT)/bad/reset_paths.out,^FAIL reset paths: 3 paths)

# Slack by quadrant port group: the quadrant's ports in its own timing and the copies' pins in the top's, each
# level on its final database with the SPEF of its flow, setup at SS and hold at FF
PORT_GROUPS_OUT ?= $(OWN_OUT)/port_groups
PORT_QUAD_DB ?= $(BUILD)/mic_quad/final.odb
PORT_QUAD_SPEF ?= $(BUILD)/mic_quad/final.spef
PORT_TOP_DB ?= $(BUILD)/cattail_mic/final.odb
PORT_TOP_SPEF ?= $(BUILD)/cattail_mic/final.spef
PORT_THREADS := 2
PORT_CORNERS := SS FF
PORT_CHECK_SS := setup
PORT_CHECK_FF := hold
PORT_MODEL_SS = $(QUAD_VIEWS)/mic_quad.lib
PORT_MODEL_FF = $(QUAD_VIEWS)/mic_quad_ff.lib

# Group names and port patterns. The chains carry data in shift alone, so they are timed in that mode.
PORT_GROUPS_func := slot {slot_*} req_out {req_out_*} req_in {req_in_*} bank {bank_*} ret {ret_*} dma {dma_*} \
  cfg {cfg_*} rst {rst_n}
PORT_GROUPS_shift := scan {scan_in* scan_out*}

# The quadrant's models come from its functional SDC, which cuts the chains, so they hold no check at scan_in.
# The top's shift sessions are therefore flat: the quadrant's netlist and SPEF under each copy, with the top's
# netlist and SPEF, so that the chains run through the copies from register to register.
PORT_QUAD_NETLIST ?= $(BUILD)/mic_quad/final.v
PORT_TOP_NETLIST ?= $(BUILD)/cattail_mic/final.v
PORT_UNTIMED :=

PORT_REPORTS := $(foreach level,quad top,$(foreach mode,$(OWN_MODES),$(foreach corner,$(PORT_CORNERS), \
  $(PORT_GROUPS_OUT)/$(level)_$(mode)_$(corner).rpt)))

$(PORT_GROUPS_OUT)/inputs.hash: FORCE
	$(call content_hash,$(TOOLS_ID) $(OWN_QUADS) $(PORT_GROUPS_func) $(PORT_GROUPS_shift), \
	  $(PORT_QUAD_DB) $(PORT_QUAD_SPEF) $(PORT_TOP_DB) $(PORT_TOP_SPEF) $(QUAD_VIEWS)/mic_quad.lef \
	  $(PORT_QUAD_NETLIST) $(PORT_TOP_NETLIST) \
	  $(PORT_MODEL_SS) $(PORT_MODEL_FF) flow/signoff/port_groups.tcl \
	  $(QUAD_FUNC_SDC) $(QUAD_SHIFT_SDC) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC))

# One session: $(1) level (quad or top), $(2) mode, $(3) corner, $(4) groups, $(5) report, $(6) log, $(7) SPEF
port_level_env = $(if $(filter top,$(1)),$(if $(filter shift,$(2)), \
  FLOW_LEFS="$(KIT_LEFS)" FLOW_LIBS="$(KIT_LIBS_$(3))" OWN_QUADS="$(OWN_QUADS)" OWN_FLAT=1 OWN_TOP=cattail_mic \
    OWN_QUAD_NETLIST=$(PORT_QUAD_NETLIST) OWN_TOP_NETLIST=$(PORT_TOP_NETLIST) OWN_QUAD_SPEF=$(PORT_QUAD_SPEF) \
    OWN_SDC=constraints/cattail_mic.$(2).sdc, \
  FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(KIT_LIBS_$(3)) $(PORT_MODEL_$(3))" OWN_QUADS="$(OWN_QUADS)" \
    OWN_DB=$(PORT_TOP_DB) OWN_SDC=constraints/cattail_mic.$(2).sdc), \
  FLOW_LEFS="$(KIT_LEFS)" FLOW_LIBS="$(KIT_LIBS_$(3))" OWN_QUADS= \
    OWN_DB=$(PORT_QUAD_DB) OWN_SDC=constraints/mic_quad.$(2).sdc)
port_groups_session = ( mkdir -p $(dir $(5)) && FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LIBS_FAST= FLOW_HOOKS= \
  FLOW_OUT=$(dir $(5)) $(call port_level_env,$(1),$(2),$(3)) OWN_SPEF=$(7) OWN_LEVEL=$(1) OWN_MODE=$(2) \
  OWN_CORNER=$(3) OWN_CHECK=$(PORT_CHECK_$(3)) OWN_GROUPS="$(4)" OWN_REPORT=$(5) \
  $(PNR_RUN) $(6) flow/signoff/port_groups.tcl > /dev/null || { tail -20 $(6); exit 1; } )
port_spef = $(if $(filter top,$(1)),$(PORT_TOP_SPEF),$(PORT_QUAD_SPEF))
port_word = $(word $(1),$(subst _, ,$*))

$(PORT_GROUPS_OUT)/%.rpt: PNR_THREADS := $(PORT_THREADS)
$(PORT_GROUPS_OUT)/%.rpt: $(PORT_GROUPS_OUT)/inputs.hash
	$(call port_groups_session,$(call port_word,1),$(call port_word,2),$(call port_word,3), \
	  $(PORT_GROUPS_$(call port_word,2)),$@.tmp,$(@:.rpt=.log),$(call port_spef,$(call port_word,1)))
	mv $@.tmp $@

.PHONY: port-groups port-groups-bad
port-groups: $(PORT_REPORTS)
	python3 scripts/port_groups.py $(addprefix --untimed ,$(PORT_UNTIMED)) $^ | tee $(PORT_GROUPS_OUT)/port_groups.txt

# A group that matches no port, a missing SPEF, a flat session without the quadrant's netlist, and a report
# with a group line cut short
port-groups-bad: PNR_THREADS := $(PORT_THREADS)
port-groups-bad: $(PORT_GROUPS_OUT)/quad_func_SS.rpt
	$(call own_expect_failure,$(call port_groups_session,quad,func,SS,spare {spare_*},$(PORT_GROUPS_OUT)/bad/group.rpt,$(PORT_GROUPS_OUT)/bad/group.log,$(PORT_QUAD_SPEF)),$(PORT_GROUPS_OUT)/bad/group.out,port groups: spare matches no pin)
	$(call own_expect_failure,$(call port_groups_session,quad,func,SS,$(PORT_GROUPS_func),$(PORT_GROUPS_OUT)/bad/spef.rpt,$(PORT_GROUPS_OUT)/bad/spef.log,$(PORT_GROUPS_OUT)/bad/missing.spef),$(PORT_GROUPS_OUT)/bad/spef.out,port groups: no file .*missing.spef)
	$(call own_expect_failure,$(subst OWN_QUAD_NETLIST=$(PORT_QUAD_NETLIST),OWN_QUAD_NETLIST=$(PORT_GROUPS_OUT)/bad/missing.v,$(call port_groups_session,top,shift,SS,$(PORT_GROUPS_shift),$(PORT_GROUPS_OUT)/bad/flat.rpt,$(PORT_GROUPS_OUT)/bad/flat.log,$(PORT_TOP_SPEF))),$(PORT_GROUPS_OUT)/bad/flat.out,port groups: no file .*missing.v)
	sed -E '0,/^group /s/ worst_ps .*//' $< > $(PORT_GROUPS_OUT)/bad/cut.rpt
	$(call own_expect_failure,python3 scripts/port_groups.py $(PORT_GROUPS_OUT)/bad/cut.rpt,$(PORT_GROUPS_OUT)/bad/cut.out,unread line: group slot input,2)

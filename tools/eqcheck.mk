# Equivalence of each level's last netlist with the RTL, by eqcheck

EQ_OUT ?= $(BUILD)/eqcheck
EQ_THREADS := 4
EQ_QUAD := $(EQ_OUT)/quad
EQ_TOP := $(EQ_OUT)/top
EQ_TOP_LAYOUT := $(EQ_OUT)/top_layout
comma := ,

# The levels' make files come after this one, so their names in prerequisites wait for the second expansion.
.SECONDEXPANSION:

.PHONY: eqcheck eqcheck-quad eqcheck-top eqcheck-faults eqcheck-quad-fault eqcheck-top-fault
eqcheck: eqcheck-quad eqcheck-top
eqcheck-faults: eqcheck-quad-fault eqcheck-top-fault

# Run in the real folder, since eqcheck refuses paths through a symbolic link, and write the result line.
# $(1): run folder, $(2): design, $(3): the exit code that passes (1 where a fault is planted)
define eqcheck_run
	cd -P $(1) && rm -f report.json result.txt && start=$$(date +%s) && code=0 \
	  && { eqcheck --config job.yaml > run.log 2>&1 || code=$$?; } \
	  && points=$$(python3 -c 'import json; print(json.load(open("report.json"))["comparison"]["compare_points_compared"])' 2>/dev/null || echo none) \
	  && verdict=$$(test $$code = 0 && echo PASS || echo FAIL) \
	  && echo "$$verdict $(2) points $$points seconds $$(( $$(date +%s) - start )) exit $$code" | tee result.txt \
	  && { test $$code = $(3) || { tail -5 run.log; exit 1; }; }
endef

# A copy of the job and its inputs with the netlist's first INVx1 made a BUFx2.
# An inverter is planted rather than a NOR2, whose fault shows only when its inputs differ: a NOR2 took 492 s.
# $(1): folder of the good job, $(2): folder of the copy
define eqcheck_plant_fault
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(1)/job.yaml $(2)/job.yaml
	cp -rl $(1)/in/. $(2)/in/
	rm $(2)/in/net.v
	sed '0,/^ *INVx1_ASAP7_75t_\([A-Z]*\) /s//  BUFx2_ASAP7_75t_\1 /' $(1)/in/net.v > $(2)/in/net.v
	! cmp -s $(1)/in/net.v $(2)/in/net.v
endef

# Netlist of a layout without its tap and fill cells, and a copy of it whose scan outputs are plain wires
# $(1): layout database, $(2): netlist
define eqcheck_netlist
	mkdir -p $(dir $(2))
	printf '%s\n' 'read_db $(1)' 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $(dir $(2))layout.v' \
	  | laypnr -no_splash -threads $(EQ_THREADS) > $(dir $(2))netlist.log 2>&1 \
	  || { tail -20 $(dir $(2))netlist.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;$$/ wire \1 scan_out;/' $(dir $(2))layout.v > $(2)
	grep -q '^ *wire \[[0-9]*:0\] scan_out;$$' $(2) && ! grep -q '^ *scan_out[,)]' $(2)
endef

# Quadrant: the routed layout, scan held off and the scan outputs taken off both sides
eqcheck-quad: $(EQ_QUAD)/job.yaml $(EQ_QUAD)/in/ref.v $(EQ_QUAD)/in/net.v $(EQ_QUAD)/in/stages/ladder.txt
	$(call eqcheck_run,$(EQ_QUAD),mic_quad,0)

$(EQ_QUAD)/job.yaml: tools/eqcheck_mic_quad.yaml tools/eqcheck.mk
	mkdir -p $(@D)
	{ cat $<; echo "liberty_files: [$(subst $() $(),$(comma) ,$(abspath $(KIT_LIBS_SS)))]"; } > $@

$(EQ_QUAD)/in/ref.v: $$(QUAD_RTL) $$(QUAD_DESIGN) tools/eqcheck.mk
	mkdir -p $(@D)
	gatesyn ref --top mic_quad $(addprefix --lib ,$(KIT_LIBS_SS)) --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $(abspath $(QUAD_RTL)) > $(EQ_QUAD)/ref.log 2>&1 \
	  || { tail -20 $(EQ_QUAD)/ref.log; exit 1; }

$(EQ_QUAD)/in/net.v: $$(QUAD_OUT)/final.def tools/eqcheck.mk
	$(call eqcheck_netlist,$(QUAD_OUT)/final.odb,$@)

# Hints from the stages of the quadrant's synthesis
$(EQ_QUAD)/in/stages/ladder.txt: $$(QUAD_OUT)/synth/mic_quad.v
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(QUAD_OUT)/synth/stages/. $(@D)/

eqcheck-quad-fault: $(EQ_QUAD)/job.yaml $(EQ_QUAD)/in/ref.v $(EQ_QUAD)/in/net.v $(EQ_QUAD)/in/stages/ladder.txt
	$(call eqcheck_plant_fault,$(EQ_QUAD),$(EQ_OUT)/quad_fault)
	$(call eqcheck_run,$(EQ_OUT)/quad_fault,mic_quad with an inverter made a buffer,1)

# Top, in two steps with the four quadrants as boxes and scan as at the quadrant: the RTL against the
# synthesized netlist, then that netlist against the routed layout. The direct comparison of the RTL with the
# routed layout found no relation between the registers within its budget once the link's reset handshake
# was in the RTL (exit 2 at 600 and 1,500 s), while each step passes in under a minute.
eqcheck-top: $(EQ_TOP)/job.yaml $(EQ_TOP)/in/ref.v $(EQ_TOP)/in/net.v $(EQ_TOP_LAYOUT)/job.yaml $(EQ_TOP_LAYOUT)/in/synth.v \
  $(EQ_TOP_LAYOUT)/in/net.v
	$(call eqcheck_run,$(EQ_TOP),cattail_mic RTL against synthesis,0)
	$(call eqcheck_run,$(EQ_TOP_LAYOUT),cattail_mic synthesis against layout,0)

$(EQ_TOP)/job.yaml: tools/eqcheck_cattail_mic.yaml tools/eqcheck.mk
	mkdir -p $(@D)
	{ cat $<; echo "liberty_files: [$(subst $() $(),$(comma) ,$(abspath $(KIT_LIBS_SS)))]"; } > $@

$(EQ_TOP)/in/ref.v: $$(TOP_RTL) $$(TOP_DESIGN) tools/eqcheck.mk
	mkdir -p $(@D)
	gatesyn ref --top cattail_mic $(addprefix --lib ,$(KIT_LIBS_SS)) --blackbox mic_quad --remove-port scan_out --threads $(EQ_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $(abspath $(TOP_RTL)) > $(EQ_TOP)/ref.log 2>&1 \
	  || { tail -20 $(EQ_TOP)/ref.log; exit 1; }

# The synthesized netlist with its scan outputs as plain wires
$(EQ_TOP)/in/net.v: $$(TOP_OUT)/synth/cattail_mic.v tools/eqcheck.mk
	mkdir -p $(@D)
	sed -e 's/^\( *scan_en, scan_in\), scan_out);$$/\1);/' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;$$/  wire \1 scan_out;/' $< > $@
	grep -q '^ *wire \[[0-9]*:0\] scan_out;$$' $@ && ! grep -q 'scan_out);$$' $@

$(EQ_TOP_LAYOUT)/job.yaml: $(EQ_TOP)/job.yaml
	mkdir -p $(@D)
	sed "s#\['in/ref.v', 'in/ref.v.boxes'\]#['in/synth.v', 'in/ref.v.boxes']#" $< > $@
	grep -q "in/synth.v" $@

$(EQ_TOP_LAYOUT)/in/synth.v: $(EQ_TOP)/in/net.v $(EQ_TOP)/in/ref.v
	mkdir -p $(@D)
	cp $< $@
	cp $(EQ_TOP)/in/ref.v.boxes $(@D)/ref.v.boxes

$(EQ_TOP_LAYOUT)/in/net.v: $$(TOP_OUT)/final.def tools/eqcheck.mk
	$(call eqcheck_netlist,$(TOP_OUT)/final.odb,$@)

eqcheck-top-fault: $(EQ_TOP_LAYOUT)/job.yaml $(EQ_TOP_LAYOUT)/in/synth.v $(EQ_TOP_LAYOUT)/in/net.v
	$(call eqcheck_plant_fault,$(EQ_TOP_LAYOUT),$(EQ_OUT)/top_fault)
	$(call eqcheck_run,$(EQ_OUT)/top_fault,cattail_mic layout with an inverter made a buffer,1)

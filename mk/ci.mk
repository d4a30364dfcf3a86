# Continuous integration: what every landing must pass, from an empty build folder

CI_OUT ?= $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-bench ci-mutants ci-flow ci-checks

ci: model-test ci-bench ci-mutants ci-flow ci-checks eqcheck
	@echo "ci: every step passed"

# Design description and every bench run at both levels (the quadrant is tested in place), and coverage of
# the frozen RTL
ci-bench:
	signoff run signoff/cattail_mic.toml -j $(CI_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/top-bench
	signoff run signoff/mic_quad.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/quad-bench

# Mutants over every module of the RTL, drawn once at the top
ci-mutants:
	signoff run signoff/cattail_mic.toml -j $(CI_JOBS) --only mutants --out $(CI_OUT)/mutants

# The flow at full size through detailed routing and the repair on the routed database, at both levels
ci-flow:
	$(MAKE) quad-final quad-abstract quad-check
	$(MAKE) top-final

# Slack and router markers of the last stage of each level, the top's floorplan targets, scan shift through
# every chain, the four-state reset check, and early sign-off of both levels
ci-checks:
	python3 scripts/check_slack.py mic_quad=$(BUILD)/mic_quad/final.timing.rpt \
	  cattail_mic=$(BUILD)/cattail_mic/final.timing.rpt \
	  --drc mic_quad=$(BUILD)/mic_quad/eco.drc.rpt --drc cattail_mic=$(BUILD)/cattail_mic/eco.drc.rpt
	python3 scripts/check_top_layout.py --def $(BUILD)/cattail_mic/final.def \
	  --quad-lef $(BUILD)/mic_quad/abstract/mic_quad.lef --settings flow/cattail_mic/floorplan.tcl
	$(MAKE) scan-check reset-x-check
	$(MAKE) quad-early top-early

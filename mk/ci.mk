# Continuous integration: what every landing must pass, from an empty build folder

CI_OUT ?= $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-bench ci-mutants ci-flow ci-checks

ci: model-test ci-bench ci-mutants ci-flow ci-checks eqcheck
	@echo "ci: every step passed"

# Design description and every bench run, at both levels (the quadrant is tested in place)
ci-bench:
	signoff run signoff/cattail_mic.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/top-bench
	signoff run signoff/mic_quad.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_OUT)/quad-bench

# Mutants over every module of the RTL, drawn once at the top
ci-mutants:
	signoff run signoff/cattail_mic.toml -j $(CI_JOBS) --only mutants --out $(CI_OUT)/mutants

# The flow at full size as far as it goes: the quadrant through its clock tree, the top through global route
ci-flow:
	$(MAKE) quad-clock quad-abstract quad-check
	$(MAKE) top-groute top-htree-report

# Slack of the last stage of each level, the top's floorplan targets, and early sign-off of both levels
ci-checks:
	python3 scripts/check_slack.py mic_quad=$(BUILD)/mic_quad/clock.timing.rpt \
	  cattail_mic=$(BUILD)/cattail_mic/groute.timing.rpt
	python3 scripts/check_top_layout.py --def $(BUILD)/cattail_mic/groute.def \
	  --quad-lef $(BUILD)/mic_quad/abstract/mic_quad.lef --settings flow/cattail_mic/floorplan.tcl
	$(MAKE) quad-early top-early

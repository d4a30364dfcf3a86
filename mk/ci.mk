# Continuous integration: what every landing must pass, from an empty build folder

CI_OUT ?= $(BUILD)/ci
CI_FLOW_THREADS := 8
CI_TOP_THREADS := 4
CI_BENCH_JOBS := 3
CI_MUTANT_JOBS := 4
CI_EARLY_JOBS := 3

# Lanes on three shares of the 15 cores: 8 threads, 3 and 4. A lane waits for the lane before it on its share
# as well as for the lanes whose results it reads, so the shares never add up to more than 15 threads.
#   8: ci-quad-flow, ci-top-place, ci-top-route, ci-checks
#   3: ci-bench, ci-quad-early, ci-top-early
#   4: ci-mutants, ci-quad-checks, ci-eqcheck-top
CI_LANES := ci-bench ci-mutants ci-quad-flow ci-quad-early ci-quad-checks ci-top-place ci-top-route \
  ci-top-early ci-eqcheck-top ci-checks

.PHONY: ci ci-flow ci-layout-checks ci-bench-signoff ci-mutants-signoff $(CI_LANES)

ci_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Every lane runs, and the target fails if one failed or never started
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) && touch $(CI_OUT)/lanes.txt
	$(if $(ci_dry_run),+$(MAKE) --no-print-directory -k -j 3 $(CI_LANES),+@code=0; \
	$(MAKE) --no-print-directory -k -j 3 $(CI_LANES) || code=$$?; \
	for lane in $(CI_LANES); do grep -q " $$lane " $(CI_OUT)/lanes.txt || echo "NOT RUN $$lane"; done; \
	passed=$$(grep -c '^PASS ' $(CI_OUT)/lanes.txt || true); \
	echo "ci: $$passed passed, $$(( $(words $(CI_LANES)) - passed )) failed"; \
	test $$code = 0 && test $$passed = $(words $(CI_LANES)))

# One lane: a make of its own, logged to build/ci/LANE.log, with the log's tail on failure. The sub-make
# takes -j1 so that it never borrows a job slot that another lane has left free.
# $(1): goals and variables
define ci_lane
@mkdir -p $(CI_OUT)
$(if $(ci_dry_run),+$(MAKE) --no-print-directory -j1 $(1),+@echo "ci: $@ started"; start=$$(date +%s); \
if $(MAKE) --no-print-directory -j1 $(1) > $(CI_OUT)/$@.log 2>&1; then \
  echo "PASS $@ $$(( $$(date +%s) - start )) s" | tee -a $(CI_OUT)/lanes.txt; \
else \
  echo "FAIL $@ $$(( $$(date +%s) - start )) s" | tee -a $(CI_OUT)/lanes.txt; \
  echo "ci: last lines of $(CI_OUT)/$@.log"; tail -40 $(CI_OUT)/$@.log; exit 1; \
fi)
endef

# Model tests, the stamp's unit bench, then every bench run at both levels (the quadrant is tested in place)
# and coverage of the RTL
ci-bench:
	$(call ci_lane,model-test stamp-unit stamp-unit-bad ci-bench-signoff)

ci-bench-signoff:
	signoff run signoff/cattail_mic.toml -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/top-bench
	signoff run signoff/mic_quad.toml -j $(CI_BENCH_JOBS) --only lock,design,bench --out $(CI_OUT)/quad-bench

# Mutants over every module of the RTL, drawn once at the top
ci-mutants:
	$(call ci_lane,ci-mutants-signoff)

ci-mutants-signoff:
	signoff run signoff/cattail_mic.toml -j $(CI_MUTANT_JOBS) --only mutants --out $(CI_OUT)/mutants

# Quadrant flow through fill, its timing, views and floorplan checks
ci-quad-flow:
	$(call ci_lane,quad-final quad-abstract quad-check SYNTH_THREADS=$(CI_FLOW_THREADS) PNR_THREADS=$(CI_FLOW_THREADS))

# Early sign-off of the placed quadrant
ci-quad-early: ci-quad-flow ci-bench
	$(call ci_lane,quad-early SIGNOFF_JOBS=$(CI_EARLY_JOBS))

# Scan shift and equivalence of the routed quadrant, the reset check and the top's equivalence reference
ci-quad-checks: ci-quad-flow ci-mutants
	$(call ci_lane,scan-check-quad eqcheck-quad reset-x-check $(EQ_TOP)/job.yaml $(EQ_TOP)/in/ref.v)

# Top flow up to global route, on the quadrant's views and insertion
ci-top-place: ci-quad-flow
	$(call ci_lane,top-groute TOP_THREADS=$(CI_TOP_THREADS))

# Detailed route, repair, fill and timing of the top
ci-top-route: ci-top-place
	$(call ci_lane,top-final TOP_THREADS=$(CI_TOP_THREADS))

# Early sign-off of the top's global route
ci-top-early: ci-top-place ci-quad-early
	$(call ci_lane,top-early SIGNOFF_JOBS=$(CI_EARLY_JOBS))

# Equivalence of the routed top
ci-eqcheck-top: ci-top-route ci-quad-checks
	$(call ci_lane,eqcheck-top)

# Slack, router markers and the top's floorplan targets, scan shift through every chain of the top, the spares
# and base-layout digests of both levels, and their checks on broken copies
ci-checks: ci-top-route
	$(call ci_lane,ci-layout-checks scan-check-top spare-checks spare-checks-bad digest-check-bad)

ci-layout-checks:
	python3 scripts/check_slack.py mic_quad=$(BUILD)/mic_quad/final.timing.rpt \
	  cattail_mic=$(BUILD)/cattail_mic/final.timing.rpt \
	  --drc mic_quad=$(BUILD)/mic_quad/eco.drc.rpt --drc cattail_mic=$(BUILD)/cattail_mic/eco.drc.rpt
	python3 scripts/check_top_layout.py --def $(BUILD)/cattail_mic/final.def \
	  --quad-lef $(BUILD)/mic_quad/abstract/mic_quad.lef --settings flow/cattail_mic/floorplan.tcl

# Flow of both levels alone, lane by lane as in CI
ci-flow: ci-top-route

# Whole sign-off: the quadrant and both tops rebuilt to GDS, the sign-off command on each (the quadrant first,
# since the tops read its run), then the project's own checks. Every step runs; the target fails if one of
# them failed.

SIGNOFF_JOBS ?= 4
ECO_CONFIG := signoff/cattail_mic_eco.toml

# Each top's run takes 7 jobs when the two run side by side, so that they share the 15 cores
SIGNOFF_TOP_JOBS ?= 7

# A release run applies the release bars and compares its figures with runs/signoff.csv, which only a
# normal run writes
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS := $(if $(SIGNOFF_RELEASE),--release,--record)

.PHONY: signoff signoff-quad signoff-top signoff-eco signoff-tops signoff-quad-layouts

signoff-quad:
	$(MAKE) quad-final quad-gds quad-abstract
	signoff run $(QUAD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) top-final top-gds
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco:
	$(MAKE) eco-final eco-gds
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.0's top and the ECO's top: the layouts one after the other, since the ECO starts from the top's,
# then both sign-off runs at once
signoff-tops:
	$(MAKE) top-final top-gds eco-final eco-gds
	@mkdir -p $(BUILD)/signoff; code=0; \
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/cattail_mic.out 2>&1 & top=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/cattail_mic_eco.out 2>&1 & eco=$$!; \
	wait $$top || code=1; wait $$eco || code=1; \
	tail -2 $(BUILD)/signoff/cattail_mic.out $(BUILD)/signoff/cattail_mic_eco.out; exit $$code

# The quadrant's layout first; then its sign-off run beside the two tops' layouts, which read its views but not
# its run
signoff-quad-layouts:
	$(MAKE) quad-final quad-gds quad-abstract
	@mkdir -p $(BUILD)/signoff; code=0; \
	$(MAKE) --no-print-directory top-final top-gds eco-final eco-gds > $(BUILD)/signoff/layouts.out 2>&1 & layouts=$$!; \
	$(MAKE) --no-print-directory signoff-quad || code=1; \
	wait $$layouts || { code=1; echo "layouts of the tops failed:"; tail -20 $(BUILD)/signoff/layouts.out; }; exit $$code

signoff:
	@failed=""; for step in signoff-quad-layouts signoff-tops own-checks scan-check reset-x-check eco-checks; do \
	  echo "== $$step $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	for run in mic_quad cattail_mic cattail_mic_eco; do \
	  verdict=$$(grep -o '"verdict": *"[A-Z]*"' $(BUILD)/signoff/$$run/report.json 2>/dev/null | head -1 | sed 's/.*"\([A-Z]*\)"$$/\1/'); \
	  echo "$$run: sign-off verdict $${verdict:-not found}"; done; \
	echo "signoff: no step failed, and every own check passed; a level is signed off only where its verdict is PASS"

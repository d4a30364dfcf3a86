# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each (the quadrant first, since the top
# reads its run), then the project's own checks. Every step runs; the target fails if one of them failed.

SIGNOFF_JOBS ?= 4

# A release run applies the release bars and compares its figures with runs/signoff.csv, which only a
# normal run writes
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS := $(if $(SIGNOFF_RELEASE),--release,--record)

.PHONY: signoff signoff-quad signoff-top signoff-quad-layouts

signoff-quad:
	$(MAKE) quad-final quad-gds quad-abstract
	signoff run $(QUAD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) top-final top-gds
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The quadrant's layout first; then its sign-off run beside the top's layout, which reads its views but not
# its run
signoff-quad-layouts:
	$(MAKE) quad-final quad-gds quad-abstract
	@mkdir -p $(BUILD)/signoff; code=0; \
	$(MAKE) --no-print-directory top-final top-gds > $(BUILD)/signoff/layouts.out 2>&1 & layouts=$$!; \
	$(MAKE) --no-print-directory signoff-quad || code=1; \
	wait $$layouts || { code=1; echo "layout of the top failed:"; tail -20 $(BUILD)/signoff/layouts.out; }; exit $$code

signoff:
	@failed=""; for step in signoff-quad-layouts signoff-top own-checks scan-check reset-x-check port-groups spare-checks; do \
	  echo "== $$step $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	for run in mic_quad cattail_mic; do \
	  verdict=$$(grep -o '"verdict": *"[A-Z]*"' $(BUILD)/signoff/$$run/report.json 2>/dev/null | head -1 | sed 's/.*"\([A-Z]*\)"$$/\1/'); \
	  echo "$$run: sign-off verdict $${verdict:-not found}"; done; \
	echo "signoff: no step failed, and every own check passed; a level is signed off only where its verdict is PASS"

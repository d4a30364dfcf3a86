# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each (the quadrant first, since the top
# reads its run), then the project's own checks. Every step runs; the target fails if one of them failed.

SIGNOFF_JOBS ?= 4

# A release run applies the release bars and compares its figures with runs/signoff.csv, which only a
# normal run writes
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS := $(if $(SIGNOFF_RELEASE),--release,--record)

.PHONY: signoff signoff-quad signoff-top

signoff-quad:
	$(MAKE) quad-final quad-gds quad-abstract
	signoff run $(QUAD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(MAKE) top-final top-gds
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@failed=""; for step in signoff-quad signoff-top own-checks scan-check reset-x-check; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"

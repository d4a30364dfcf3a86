# Spare groups and base-layout digests of both levels. The levels' make files come after this one, so their
# folders in prerequisites wait for the second expansion.

SPARE_USED := eco/spares_used.txt
SPARE_OUT ?= $(BUILD)/spares
DIGEST_DIR := tools/base_layout

# A level's spare setting, as its layout script sets it: $(1) script, $(2) variable
spare_setting = $(shell awk '$$1 == "set" && $$2 == "$(2)" { $$1 = ""; $$2 = ""; gsub(/[{}]/, ""); print }' $(1))
QUAD_SPARE_ARGS := --groups $(call spare_setting,flow/mic_quad/setup.tcl,spare_groups) \
  --pitch $(call spare_setting,flow/mic_quad/setup.tcl,spare_pitch)
TOP_SPARE_ARGS := --groups $(call spare_setting,flow/cattail_mic/place.tcl,spare_groups) \
  --pitch $(call spare_setting,flow/cattail_mic/place.tcl,spare_pitch)

# Spare check of a stage's DEF against the stage that placed the spares. The stages call it after placement,
# after each repair and after fill.
quad_spare_check = python3 scripts/check_spares.py --def $(QUAD_OUT)/$(1).def --lef $(KIT_LEFS) $(QUAD_SPARE_ARGS) \
  --used $(SPARE_USED) --reference $(QUAD_OUT)/floorplan.def > $(QUAD_OUT)/$(1).spares.rpt \
  || { cat $(QUAD_OUT)/$(1).spares.rpt; exit 1; }; tail -2 $(QUAD_OUT)/$(1).spares.rpt
top_spare_check = python3 scripts/check_spares.py --def $(TOP_OUT)/$(1).def --lef $(TOP_LEFS) $(TOP_SPARE_ARGS) \
  --used $(SPARE_USED) --reference $(TOP_OUT)/place.def > $(TOP_OUT)/$(1).spares.rpt \
  || { cat $(TOP_OUT)/$(1).spares.rpt; exit 1; }; tail -2 $(TOP_OUT)/$(1).spares.rpt

.PHONY: spare-checks spare-checks-bad digests digest-check digest-check-bad

# Final layouts of both levels: spares and the committed base-layout digests
spare-checks: $$(QUAD_OUT)/final.def $$(TOP_OUT)/final.def
	$(call quad_spare_check,final)
	$(call top_spare_check,final)
	$(MAKE) --no-print-directory digest-check

# The committed digests, written anew from the final layouts; only for a layout that is to become the base
digests: $$(QUAD_OUT)/final.def $$(TOP_OUT)/final.def
	mkdir -p $(DIGEST_DIR)
	python3 scripts/layout_digest.py $(QUAD_OUT)/final.def --tools '$(TOOLS_ID)' --write $(DIGEST_DIR)/mic_quad.txt
	python3 scripts/layout_digest.py $(TOP_OUT)/final.def --tools '$(TOOLS_ID)' --write $(DIGEST_DIR)/cattail_mic.txt

digest-check: $$(QUAD_OUT)/final.def $$(TOP_OUT)/final.def
	python3 scripts/layout_digest.py $(QUAD_OUT)/final.def --tools '$(TOOLS_ID)' --check $(DIGEST_DIR)/mic_quad.txt
	python3 scripts/layout_digest.py $(TOP_OUT)/final.def --tools '$(TOOLS_ID)' --check $(DIGEST_DIR)/cattail_mic.txt

# Each check on a broken copy of the quadrant's final layout must fail: a spare moved by a site, a spare output
# connected, and one cell moved against the digest
SPARE_BAD := $(SPARE_OUT)/bad
spare_expect_failure = code=0; $(1) > $(2) 2>&1 || code=$$?; cat $(2); \
  if [ $$code -ne 1 ]; then echo "expected exit 1, got $$code"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "no line matching '$(3)'"; exit 1; }; echo "failed as it should"

spare-checks-bad: $$(QUAD_OUT)/final.def
	mkdir -p $(SPARE_BAD)
	python3 scripts/spares_bad.py move-spare $(QUAD_OUT)/final.def $(SPARE_BAD)/moved.def
	@$(call spare_expect_failure,python3 scripts/check_spares.py --def $(SPARE_BAD)/moved.def --lef $(KIT_LEFS) \
	  $(QUAD_SPARE_ARGS) --used $(SPARE_USED) --reference $(QUAD_OUT)/floorplan.def,$(SPARE_BAD)/moved.log,^FAIL)
	python3 scripts/spares_bad.py connect-output $(QUAD_OUT)/final.def $(SPARE_BAD)/connected.def
	@$(call spare_expect_failure,python3 scripts/check_spares.py --def $(SPARE_BAD)/connected.def --lef $(KIT_LEFS) \
	  $(QUAD_SPARE_ARGS) --used $(SPARE_USED) --reference $(QUAD_OUT)/floorplan.def,$(SPARE_BAD)/connected.log,^FAIL .*unlisted spare output)

digest-check-bad: $$(QUAD_OUT)/final.def
	mkdir -p $(SPARE_BAD)
	python3 scripts/spares_bad.py move-cell $(QUAD_OUT)/final.def $(SPARE_BAD)/moved_cell.def
	@$(call spare_expect_failure,python3 scripts/layout_digest.py $(SPARE_BAD)/moved_cell.def --tools '$(TOOLS_ID)' \
	  --check $(DIGEST_DIR)/mic_quad.txt,$(SPARE_BAD)/digest.log,^FAIL)

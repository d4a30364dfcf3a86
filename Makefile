# Cattail-MIC build. Tool command lines stand in tools/tools.mk, the levels' rules in mk/.

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

# ASAP7 at SS: every Vt, then the SRAM last, since the first library sets the units
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := RVT LVT SLVT
kit_libs = $(strip $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(KIT_LIB_DIR)/fakeram7_256x32.lib)
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

# Content hash of a stage's inputs. The file is rewritten only when its content changes, so a stage is redone
# only then, also where the build folder comes back beside a fresh checkout with new file dates.
# Each make writes its own temporary file, because CI's lanes can hash the same stage at the same time.
# $(1): settings as text, $(2): input files
define content_hash
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX) && { ( echo '$(strip $(1))'; sha256sum $(2) ) > $$tmp || { rm -f $$tmp; exit 1; }; } \
	  && if cmp -s $$tmp $@; then rm -f $$tmp; else chmod 644 $$tmp && mv -f $$tmp $@ && echo "inputs changed: $@"; fi
endef

.PHONY: all FORCE
FORCE:

include tools/tools.mk
-include mk/*.mk

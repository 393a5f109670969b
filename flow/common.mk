# Shared flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES := 8
export PYTHON_EXE ?= python3

OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# Kit views
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
VT_TAGS := L R SL

export KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
kit_libs = $(foreach vt,$(VT_FLAVORS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
export KIT_SS_LIBS := $(call kit_libs,SS)
export KIT_FF_LIBS := $(call kit_libs,FF)
export KIT_MAKE_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
export KIT_SET_RC := $(KIT_DIR)/setRC.tcl

# Stamp of input content
# The stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

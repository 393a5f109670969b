# Kitimat-RSE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

include flow/common.mk

BANK := rse_bank
BANK_BUILD := build/$(BANK)
BANK_FLOW := $(PROJECT_ROOT)/build/bank_flow
BANK_LOGS := $(BANK_BUILD)/logs
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_SCRIPTS := flow/$(BANK)
BANK_SETTINGS := $(BANK_SCRIPTS)/settings.tcl $(BANK_SCRIPTS)/views.tcl

# The RTL file list is the one that sign-off reads
BANK_DESIGN := designs/$(BANK).json
export BANK_RTL ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN)))
export BANK_MACRO_LEF := $(KIT_DIR)/lef/fakeram_256x128.lef
export BANK_MACRO_LIB := $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/$(BANK_SCRIPTS)/config.mk \
  WORK_HOME=$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)"
BANK_RESULTS := $(BANK_FLOW)/results/asap7/$(BANK)/base

# Run one openroad stage: script, input database, threads (NUM_CORES unless given)
define bank_stage
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	@echo "== $(BANK) $(notdir $(basename $(1)))"
	@start=$$(date +%s); \
	BANK_IN=$(2) BANK_OUT=$@.partial BANK_REPORTS=$(BANK_REPORTS) \
	  LEVEL=$(BANK) STAGE_IN=$(2) STAGE_OUT=$@.partial STAGE_REPORTS=$(BANK_REPORTS) \
	  $(OPENROAD) -exit -no_init -threads $(or $(3),$(NUM_CORES)) $(1) 2>&1 | tee $(BANK_LOGS)/$(notdir $(basename $@)).log; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s" | tee -a $(BANK_LOGS)/runtime.txt
	@mv $@.partial $@
endef

# Synthesis
$(BANK_BUILD)/1_synth.inputs: FORCE $(BANK_RTL) $(BANK_SCRIPTS)/config.mk constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^),$(BANK_DONT_USE))

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/1_synth.inputs
	@mkdir -p $(BANK_LOGS)
	@echo "== $(BANK) synthesis"
	$(BANK_ORFS) clean_synth >/dev/null
	@start=$$(date +%s); \
	$(BANK_ORFS) synth 2>&1 | tee $(BANK_LOGS)/1_synth.log; \
	echo "1_synth.v: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_LOGS)/runtime.txt
	cp $(BANK_FLOW)/reports/asap7/$(BANK)/base/synth_stat.txt $(BANK_BUILD)/1_synth.stat
	cp $(BANK_RESULTS)/1_2_yosys.v $@

# Floorplan, scan flop swap and power grid
$(BANK_BUILD)/2_1_floorplan.inputs: FORCE $(BANK_BUILD)/1_synth.v $(BANK_SCRIPTS)/floorplan.tcl $(BANK_SETTINGS)
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_BUILD)/2_1_floorplan.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/floorplan.tcl,$(BANK_BUILD)/1_synth.v)

$(BANK_BUILD)/2_2_scan_swap.inputs: FORCE $(BANK_BUILD)/2_1_floorplan.odb $(BANK_SCRIPTS)/scan_swap.tcl $(BANK_SETTINGS)
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/2_2_scan_swap.odb: $(BANK_BUILD)/2_2_scan_swap.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/scan_swap.tcl,$(BANK_BUILD)/2_1_floorplan.odb)

$(BANK_BUILD)/2_3_pdn.inputs: FORCE $(BANK_BUILD)/2_2_scan_swap.odb $(BANK_SCRIPTS)/pdn.tcl $(BANK_SETTINGS)
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/2_3_pdn.odb: $(BANK_BUILD)/2_3_pdn.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/pdn.tcl,$(BANK_BUILD)/2_2_scan_swap.odb)

# Global placement, scan stitching and legalization
$(BANK_BUILD)/3_1_place_gp.inputs: FORCE $(BANK_BUILD)/2_3_pdn.odb $(BANK_SCRIPTS)/place.tcl $(BANK_SETTINGS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/3_1_place_gp.odb: $(BANK_BUILD)/3_1_place_gp.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/place.tcl,$(BANK_BUILD)/2_3_pdn.odb)

$(BANK_BUILD)/3_2_scan_stitch.inputs: FORCE $(BANK_BUILD)/3_1_place_gp.odb $(BANK_SCRIPTS)/scan_stitch.tcl $(BANK_SETTINGS) flow/common/scan_order.tcl
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/3_2_scan_stitch.odb: $(BANK_BUILD)/3_2_scan_stitch.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/scan_stitch.tcl,$(BANK_BUILD)/3_1_place_gp.odb)

$(BANK_BUILD)/3_3_place_dp.inputs: FORCE $(BANK_BUILD)/3_2_scan_stitch.odb $(BANK_SCRIPTS)/legalize.tcl $(BANK_SETTINGS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/3_3_place_dp.odb: $(BANK_BUILD)/3_3_place_dp.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/legalize.tcl,$(BANK_BUILD)/3_2_scan_stitch.odb)

# Placed timing at the slow corner
$(BANK_BUILD)/3_timing.inputs: FORCE $(BANK_BUILD)/3_3_place_dp.odb $(BANK_SCRIPTS)/report_timing.tcl $(BANK_SETTINGS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_REPORTS)/3_timing.rpt: $(BANK_BUILD)/3_timing.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/report_timing.tcl,$(BANK_BUILD)/3_3_place_dp.odb)

# Clock tree
BANK_CORNERS := $(BANK_SCRIPTS)/backend.tcl $(BANK_SCRIPTS)/corners.tcl $(BANK_SCRIPTS)/tree_constraints.tcl flow/common/macro_clocks.tcl

$(BANK_BUILD)/4_cts.inputs: FORCE $(BANK_BUILD)/3_3_place_dp.odb $(BANK_SCRIPTS)/cts.tcl $(BANK_SETTINGS) $(BANK_CORNERS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/4_cts.inputs
	$(call bank_stage,$(BANK_SCRIPTS)/cts.tcl,$(BANK_BUILD)/3_3_place_dp.odb)

# Global and detailed routing
$(BANK_BUILD)/5_1_grt.inputs: FORCE $(BANK_BUILD)/4_cts.odb flow/common/route_global.tcl $(BANK_SETTINGS) $(BANK_CORNERS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/5_1_grt.inputs
	$(call bank_stage,flow/common/route_global.tcl,$(BANK_BUILD)/4_cts.odb)

$(BANK_BUILD)/5_2_route.inputs: FORCE $(BANK_BUILD)/5_1_grt.odb flow/common/route_detail.tcl $(BANK_SETTINGS) $(BANK_SCRIPTS)/backend.tcl
	$(call content_stamp,$(filter-out FORCE,$^))

# Detailed routing runs on 14 threads, since nothing else of the partition's
# flow runs beside it and the top waits for its views
BANK_ROUTE_THREADS := 14
$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_2_route.inputs
	$(call bank_stage,flow/common/route_detail.tcl,$(BANK_BUILD)/5_1_grt.odb,$(BANK_ROUTE_THREADS))

# Repair on extracted parasitics, with the changed nets routed again
$(BANK_BUILD)/5_3_eco.inputs: FORCE $(BANK_BUILD)/5_2_route.odb flow/common/extract.tcl flow/common/eco.tcl $(BANK_SETTINGS) \
  $(BANK_CORNERS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/5_3_eco.odb: export ECO_SPEF = $(BANK_BUILD)/5_2_route.spef
$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_3_eco.inputs
	@mkdir -p $(BANK_LOGS)
	STAGE_IN=$(BANK_BUILD)/5_2_route.odb EXTRACT_SPEF=$(ECO_SPEF) LEVEL=$(BANK) \
	  $(OPENROAD_RUN) flow/common/extract.tcl > $(BANK_LOGS)/5_2_extract.log 2>&1
	$(call bank_stage,flow/common/eco.tcl,$(BANK_BUILD)/5_2_route.odb)

# Fill, extraction, netlist and GDS
$(BANK_BUILD)/6_final.inputs: FORCE $(BANK_BUILD)/5_3_eco.odb flow/common/finish.tcl $(BANK_SETTINGS) $(BANK_CORNERS) constraints/$(BANK)/func.sdc
	$(call content_stamp,$(filter-out FORCE,$^))

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/6_final.inputs
	$(call bank_stage,flow/common/finish.tcl,$(BANK_BUILD)/5_3_eco.odb)
	$(call note_made,$@,$(addprefix $(BANK_BUILD)/6_final,.v _slow.spef _fast.spef))

# The finishing stage writes these beside its database
$(addprefix $(BANK_BUILD)/6_final,_slow.spef _fast.spef .v .def): $(BANK_BUILD)/6_final.odb ;

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb
	$(call stream_gds,$(BANK_BUILD)/6_final.def,$(BANK_MACRO_LEF),$@,$(BANK))

.PHONY: bank-synth bank-floorplan bank-place bank-timing bank-check bank-check-bad bank-early bank-cts bank-grt bank-route bank-eco bank-final bank-gds
bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_3_pdn.odb
bank-place: $(BANK_BUILD)/3_3_place_dp.odb
bank-timing: $(BANK_REPORTS)/3_timing.rpt
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-grt: $(BANK_BUILD)/5_1_grt.odb
bank-route: $(BANK_BUILD)/5_2_route.odb
bank-eco: $(BANK_BUILD)/5_3_eco.odb
bank-final: $(BANK_BUILD)/6_final.odb
bank-gds: $(BANK_BUILD)/6_final.gds

bank-check: $(BANK_BUILD)/3_3_place_dp.odb
	CHECK_DB=$(BANK_BUILD)/3_3_place_dp.odb CHECK_SETTINGS=$(BANK_SCRIPTS)/settings.tcl \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Show that the check fails on a bad settings file and on a damaged database
bank-check-bad: $(BANK_BUILD)/3_3_place_dp.odb
	@echo "== check with signal routing on M6, expected to fail"
	! CHECK_DB=$(BANK_BUILD)/3_3_place_dp.odb CHECK_SETTINGS=tests/cases/rse_bank_settings_m6.tcl \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl
	@echo "== check with a macro moved off the east edge, expected to fail"
	BANK_IN=$(BANK_BUILD)/3_3_place_dp.odb BANK_OUT=$(BANK_FLOW)/macro_moved.odb \
	  $(OPENROAD_RUN) tests/cases/rse_bank_macro_moved.tcl
	! CHECK_DB=$(BANK_FLOW)/macro_moved.odb CHECK_SETTINGS=$(BANK_SCRIPTS)/settings.tcl \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl
	@echo "check failed on both bad inputs as expected"

bank-early: $(BANK_BUILD)/3_3_place_dp.odb
	signoff run -j $(NUM_CORES) signoff/$(BANK).toml --early $(BANK_BUILD)/3_3_place_dp.odb --out build/signoff_early_bank

# Both levels
# The top level adds its own targets as prerequisites of these.
.PHONY: synth floorplan place timing check early
synth: bank-synth
floorplan: bank-floorplan
place: bank-place
timing: bank-timing
check: bank-check
early: bank-early

-include flow/kitimat_rse.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/gatesim.mk
-include flow/signoff.mk

# Continuous integration
# The function checks and the flow run side by side: make -j2 ci.
CI_OUT := build/ci
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-flow ci-bank-function ci-top-function ci-top-early ci-scan-input
ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: every check passed"

ci-model:
	@echo "== reference model tests"
	/usr/bin/python3 -m pytest -q tests

ci-function: ci-bank-function ci-top-function

ci-bank-function:
	@echo "== rse_bank: $(SIGNOFF_CI_CHECKS)"
	signoff run -j 4 signoff/$(BANK).toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/$(BANK)

ci-top-function: ci-bank-function
	@echo "== kitimat_rse: $(SIGNOFF_CI_CHECKS)"
	signoff run -j 4 signoff/kitimat_rse.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/kitimat_rse

ci-flow: bank-place bank-timing bank-check bank-check-bad bank-early ci-scan-input ci-top-early

ci-scan-input: bank-place
	$(MAKE) --no-print-directory scan-input-check scan-input-check-bad SCAN_INPUT_DB=$(BANK_BUILD)/3_3_place_dp.odb \
	  CHECKS_OUT=$(CI_OUT)/checks

ci-top-early: $(TOP_BUILD)/1_synth.v
	@echo "== kitimat_rse: early sign-off of the synthesized netlist"
	signoff run -j $(NUM_CORES) signoff/kitimat_rse.toml --early $(TOP_BUILD)/1_synth.v --out $(CI_OUT)/kitimat_rse_early

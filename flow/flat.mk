# Flat timing and clock report across both levels

FLAT_BUILD := build/flat
FLAT_RUN_DIR ?= $(FLAT_BUILD)
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
FLAT_NO_SPEF ?= 0
FLAT_WORST_PATHS ?= 5
FLAT_CLOCK_TOLERANCE ?= 30
FLAT_MODES := func shift off
FLAT_PARTITION_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# Netlists
# The finishing stage writes its netlist with every tap, filler and decap
# instance, and those cells have no Liberty view. Flat timing reads netlists
# written from each level's database without them, by default the final
# databases, or the placed ones for a development run without parasitics. The
# netlists are written afresh for every run and never name a database as a
# prerequisite, so that no level's flow is started from here.
ifeq ($(FLAT_NO_SPEF),1)
FLAT_TOP_DB ?= $(TOP_BUILD)/3_3_place_dp.odb
FLAT_BANK_DB ?= $(BANK_BUILD)/3_3_place_dp.odb
endif
FLAT_TOP_DB ?= $(TOP_BUILD)/6_final.odb
FLAT_BANK_DB ?= $(BANK_BUILD)/6_final.odb
FLAT_WRITTEN_TOP_NETLIST := $(FLAT_BUILD)/netlists/kitimat_rse.v
FLAT_WRITTEN_BANK_NETLIST := $(FLAT_BUILD)/netlists/rse_bank.v
FLAT_TOP_NETLIST ?= $(FLAT_WRITTEN_TOP_NETLIST)
FLAT_BANK_NETLIST ?= $(FLAT_WRITTEN_BANK_NETLIST)
FLAT_WRITE_NETLISTS = $(if $(filter $(FLAT_BUILD)/netlists/%,$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)),flat-netlists)

# Each netlist is written under a name of its own and then moved, so that a
# session already reading the old one is not disturbed.
flat-netlists:
	@mkdir -p $(FLAT_BUILD)/netlists
	out=$(FLAT_WRITTEN_TOP_NETLIST).$$$$; NETLIST_DB=$(FLAT_TOP_DB) NETLIST_OUT=$$out \
	  $(OPENROAD) -exit -no_init -threads $(FLAT_THREADS) scripts/write_netlist.tcl; mv $$out $(FLAT_WRITTEN_TOP_NETLIST)
	out=$(FLAT_WRITTEN_BANK_NETLIST).$$$$; NETLIST_DB=$(FLAT_BANK_DB) NETLIST_OUT=$$out \
	  $(OPENROAD) -exit -no_init -threads $(FLAT_THREADS) scripts/write_netlist.tcl; mv $$out $(FLAT_WRITTEN_BANK_NETLIST)
	$(call note_made,flat-netlists:$(FLAT_TOP_DB),$(FLAT_WRITTEN_TOP_NETLIST))
	$(call note_made,flat-netlists:$(FLAT_BANK_DB),$(FLAT_WRITTEN_BANK_NETLIST))

# Parasitics and constraints
FLAT_TOP_SPEF_slow ?= $(TOP_BUILD)/6_final_slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP_BUILD)/6_final_fast.spef
FLAT_BANK_SPEF_slow ?= $(BANK_BUILD)/6_final_slow.spef
FLAT_BANK_SPEF_fast ?= $(BANK_BUILD)/6_final_fast.spef
FLAT_TOP_SDC_func ?= constraints/kitimat_rse/func.sdc
FLAT_TOP_SDC_shift ?= constraints/kitimat_rse/shift.sdc
FLAT_TOP_SDC_off ?= constraints/kitimat_rse/off.sdc
FLAT_BANK_SDC_func ?= constraints/rse_bank/func.sdc
FLAT_BANK_SDC_shift ?= constraints/rse_bank/shift.sdc

# Liberty views, one corner per session
# The kit's clock gates pass the falling edge under "ENA + SE" or "!ENA * !SE"
# and the rising edge by an arc without a condition. With scan_en held high
# (shift mode), OpenSTA takes the first condition as decided and drops the
# arc without one, so every gated register loses its rising clock edge. The
# SEQ views are read without that first condition.
FLAT_LIB_DIR := $(FLAT_BUILD)/liberty
FLAT_MACRO_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(FLAT_MACROS)))
flat_views = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_LIBS_slow := $(call flat_views,$(KIT_SS_LIBS)) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast := $(call flat_views,$(KIT_FF_LIBS)) $(FLAT_MACRO_LIBS)
FLAT_SEQ_VIEWS := $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_slow) $(FLAT_LIBS_fast))

$(FLAT_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# One sta session
# The target name holds the reports, scope, mode and corner, as in
# flat-run-timing-flat-func-slow, and the session writes into FLAT_RUN_DIR/timing-flat-func-slow.
flat_word = $(word $(2),$(subst -, ,$(1)))
flat_sdc = $(if $(filter flat,$(call flat_word,$(1),2)),$(FLAT_TOP_SDC_$(call flat_word,$(1),3)),$(FLAT_BANK_SDC_$(call flat_word,$(1),3)))

flat-run-%: $(FLAT_SEQ_VIEWS) $(FLAT_WRITE_NETLISTS)
	@rm -rf $(FLAT_RUN_DIR)/$*
	@mkdir -p $(FLAT_RUN_DIR)/$*
	FLAT_REPORTS=$(call flat_word,$*,1) FLAT_SCOPE=$(call flat_word,$*,2) FLAT_MODE=$(call flat_word,$*,3) \
	FLAT_CORNER=$(call flat_word,$*,4) FLAT_OUT=$(FLAT_RUN_DIR)/$* FLAT_LIBS="$(FLAT_LIBS_$(call flat_word,$*,4))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_word,$*,4)) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(call flat_word,$*,4)) \
	FLAT_SDC=$(call flat_sdc,$*) FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_WORST_PATHS=$(FLAT_WORST_PATHS) \
	FLAT_CLOCK_TOLERANCE=$(FLAT_CLOCK_TOLERANCE) FLAT_MACROS="$(FLAT_MACROS)" \
	  sta -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_RUN_DIR)/$*/run.log

# All modes and corners
# Each mode and corner is one sta session, and the partition alone is timed in
# its own modes for comparison. The runs go through a second make so that at
# most FLAT_JOBS run at once and every run ends before the summary is read.
FLAT_TIMING_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing-flat-$(mode)-$(corner))) \
  $(foreach mode,$(FLAT_PARTITION_MODES),$(foreach corner,$(FLAT_CORNERS),timing-partition-$(mode)-$(corner)))
FLAT_CLOCK_RUNS := $(foreach corner,$(FLAT_CORNERS),clock-flat-func-$(corner))
FLAT_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad flat-netlists

flat-timing:
	@echo "== flat timing: $(words $(FLAT_TIMING_RUNS)) sta sessions, $(FLAT_JOBS) at once"
	-@$(FLAT_SUBMAKE) $(addprefix flat-run-,$(FLAT_TIMING_RUNS))
	tclsh scripts/flat_summary.tcl $(FLAT_RUN_DIR)/flat_timing.txt $(addprefix $(FLAT_RUN_DIR)/,$(FLAT_TIMING_RUNS))

clock-report:
	@echo "== clock report: func mode at $(words $(FLAT_CORNERS)) corners"
	-@$(FLAT_SUBMAKE) $(addprefix flat-run-,$(FLAT_CLOCK_RUNS))
	tclsh scripts/flat_summary.tcl $(FLAT_RUN_DIR)/clock_report.txt $(addprefix $(FLAT_RUN_DIR)/,$(FLAT_CLOCK_RUNS))

# Bad inputs
# Each case runs one session and must fail for its own reason. The cases start
# from the netlists that flat-netlists writes once for the target, so they name
# the same databases as flat-timing.
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_BAD_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLAT_RUN_DIR=$(FLAT_BAD) \
  FLAT_TOP_NETLIST=$(FLAT_WRITTEN_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_WRITTEN_BANK_NETLIST) FLAT_WRITE_NETLISTS=

# Expect a run to fail with a given line: run, expected text
define flat_expect_failure
	@if grep -q '^$(2)' $(FLAT_BAD)/$(1)/run.log && grep -q '^verdict.FAIL' $(FLAT_BAD)/$(1)/figures.tsv; then \
	  echo "failed as expected: $(2)"; \
	else \
	  echo "ERROR: $(1) did not fail with '$(2)'"; exit 1; \
	fi
endef

flat-timing-bad: flat-netlists
	@mkdir -p $(FLAT_BAD)
	tclsh tests/cases/flat_drop_port.tcl $(FLAT_WRITTEN_BANK_NETLIST) $(FLAT_BAD)/rse_bank_without_bist_fail.v bist_fail
	@echo "== partition netlist without its bist_fail port, expected to fail at link"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-func-slow FLAT_NO_SPEF=1 FLAT_BANK_NETLIST=$(FLAT_BAD)/rse_bank_without_bist_fail.v
	$(call flat_expect_failure,none-flat-func-slow,FAIL link)
	@echo "== partition SPEF missing, expected to fail on its input"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-func-slow FLAT_NO_SPEF=0 FLAT_BANK_SPEF_slow=$(FLAT_BAD)/no_such_rse_bank.spef
	$(call flat_expect_failure,none-flat-func-slow,FAIL missing input $(FLAT_BAD)/no_such_rse_bank.spef)
	@echo "== SPEF files holding the clock net alone, expected to fail on annotation"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-func-slow FLAT_NO_SPEF=0 FLAT_TOP_SPEF_slow=tests/cases/flat_clock_net_only.spef \
	  FLAT_BANK_SPEF_slow=tests/cases/flat_clock_net_only.spef
	$(call flat_expect_failure,none-flat-func-slow,FAIL annotation)
	@echo "== constraints naming a pin that does not exist, expected to fail on the constraints"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-func-slow FLAT_NO_SPEF=1 FLAT_TOP_SDC_func=tests/cases/flat_func_unmatched.sdc
	$(call flat_expect_failure,none-flat-func-slow,FAIL constraints)
	@echo "== output budget beyond the clock period, expected to fail on setup slack"
	-@$(FLAT_BAD_RUN) flat-run-timing-flat-func-slow FLAT_NO_SPEF=1 FLAT_TOP_SDC_func=tests/cases/flat_func_late_output.sdc
	$(call flat_expect_failure,timing-flat-func-slow,FAIL setup slack)
	@echo "== partitions-off constraints without tck, expected to fail on the TAP registers"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-off-slow FLAT_NO_SPEF=1 FLAT_TOP_SDC_off=tests/cases/flat_off_no_tck.sdc
	$(call flat_expect_failure,none-flat-off-slow,FAIL unclocked registers)
	@grep '^stopped clocks: [1-9]' $(FLAT_BAD)/none-flat-off-slow/run.log || \
	  { echo "ERROR: none-flat-off-slow did not count the registers behind closed clock gates"; exit 1; }
	@echo "== partitions-off constraints with tck tied low, expected to fail on its constant clock pins"
	-@$(FLAT_BAD_RUN) flat-run-none-flat-off-slow FLAT_NO_SPEF=1 FLAT_TOP_SDC_off=tests/cases/flat_off_tck_tied.sdc
	$(call flat_expect_failure,none-flat-off-slow,FAIL constant clocks)
	@echo "flat timing failed on every bad input as expected"

clock-report-bad: flat-netlists
	@mkdir -p $(FLAT_BAD)
	tclsh tests/cases/flat_late_bank_clock.tcl $(FLAT_WRITTEN_TOP_NETLIST) $(FLAT_BAD)/kitimat_rse_late_bank1.v u_bank1
	@echo "== top SPEF missing, expected to fail on its input"
	-@$(FLAT_BAD_RUN) flat-run-clock-flat-func-slow FLAT_NO_SPEF=0 FLAT_TOP_SPEF_slow=$(FLAT_BAD)/no_such_kitimat_rse.spef
	$(call flat_expect_failure,clock-flat-func-slow,FAIL missing input $(FLAT_BAD)/no_such_kitimat_rse.spef)
	@echo "== u_bank1 clock pin behind four hold buffers and a driver, expected to fail on its balance"
	-@$(FLAT_BAD_RUN) flat-run-clock-flat-func-slow FLAT_NO_SPEF=1 FLAT_TOP_NETLIST=$(FLAT_BAD)/kitimat_rse_late_bank1.v
	$(call flat_expect_failure,clock-flat-func-slow,FAIL clock report: u_bank1)
	@echo "clock report failed on both bad inputs as expected"

# Skimmer-CAL build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
PYTHON ?= python3
WRITE_DEF_SCRIPT := flow/chain_group/write_def.tcl

# Levels add their main targets (place-LEVEL) here in their rules
LEVELS :=

.PHONY: all
all: levels

.PHONY: FORCE
FORCE:

# Input signatures
# $(call signature,FILE,INPUT FILES,SETTINGS) gives a rule that rewrites FILE only when the
# content of an input or the settings change. A stage that depends on it is redone only then,
# whatever the time stamps of its inputs say.
define signature
$(1): FORCE $(2)
	$$(shell mkdir -p $$(@D))$$(file >$$@.settings,$(3))
	@sha256sum $(2) $$@.settings > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Synthesis of one level
# $(1) is the level. Its rules set $(1)_TOP, $(1)_SOURCES, $(1)_INCLUDES, $(1)_BLACKBOXES,
# $(1)_MACRO_LIBS, $(1)_SYNTH_LEFS and $(1)_SDC.
define synthesis
$(call signature,$(BUILD)/$(1)/synth/inputs.sha,$$($(1)_SOURCES) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk,$$($(1)_TOP) $$($(1)_BLACKBOXES))

# The netlist is replaced only when its content changes, so later stages keep its time stamp.
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/synth.done ;

$(BUILD)/$(1)/synth/synth.done: $(BUILD)/$(1)/synth/inputs.sha
	@mkdir -p $$(@D)/reports
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	SYNTH_TOP='$$($(1)_TOP)' \
	SYNTH_SOURCES='$$($(1)_SOURCES)' \
	SYNTH_INCLUDES='$$($(1)_INCLUDES)' \
	SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	SYNTH_MACRO_LIBS='$$($(1)_MACRO_LIBS)' \
	SYNTH_LEFS='$$($(1)_SYNTH_LEFS)' \
	SYNTH_SDC='$$($(1)_SDC)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_NETLIST=$$(@D)/$(1).v.new \
	SYNTH_REPORTS=$$(@D)/reports \
	$(SYNTH) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@if cmp -s $$(@D)/$(1).v.new $$(@D)/$(1).v; then rm -f $$(@D)/$(1).v.new; echo "netlist unchanged"; else mv -f $$(@D)/$(1).v.new $$(@D)/$(1).v; fi
	@cat $$(@D)/reports/results.txt
	@touch $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

# Stages of the layout flow
# The stock flow runs one step at a time in the level's own folder, each from the database of
# the step before. A stage is redone when its signature or the stage before changes, and keeps
# a copy of its database and a DEF of it, since only the router reads its databases.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
       WORK_HOME=$(abspath $(BUILD)/$(1)/flow) \
       NUM_CORES=$(PNR_THREADS) \
       OPENROAD_EXE=$(PNR_EXE) \
       $($(1)_FLOW_SETTINGS)
RESULTS = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
REPORTS = $(BUILD)/$(1)/flow/reports/asap7/$(1)/base

# $(call write_def,DATABASE,DEF)
define write_def
	DATABASE=$(abspath $(1)) DEF=$(abspath $(2)) $(PNR) $(WRITE_DEF_SCRIPT) > $(2).log 2>&1
endef

# $(1) level, $(2) stage, $(3) steps of the stock flow, $(4) database that the last step leaves,
# $(5) inputs of the stage itself, $(6) the stage before, $(7) commands ahead of the steps,
# $(8) settings of this stage alone, $(9) commands after the steps
define stage
$(call signature,$(BUILD)/$(1)/place/$(2).sha,$(5),$$($(1)_FLOW_SETTINGS) $(8) $(7) $(9))

$(BUILD)/$(1)/place/$(2).def: $(BUILD)/$(1)/place/$(2).sha $(6)
	@echo "stage $(2) of $(1): $(3)"
	$(7)
	$$(call ORFS,$(1)) $(8) $(3) > $(BUILD)/$(1)/place/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/place/$(2).log; exit 1; }
	$(9)
	cp -f $$(call RESULTS,$(1))/$(4) $(BUILD)/$(1)/place/$(2).odb
	$$(call write_def,$(BUILD)/$(1)/place/$(2).odb,$$@)
	@echo "stage $(2) of $(1) written: $$@"
endef

include flow/common/eco.mk
-include flow/*/rules.mk

.PHONY: levels
levels: $(LEVELS)

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(patsubst place-%,%,$(LEVELS)))

# Project checks
# check runs what continuous integration runs; the others are its layout steps.
.PHONY: check check-floorplan-chain_group check-slack-chain_group check-floorplan-skimmer_cal check-slack-skimmer_cal
.PHONY: check-routed-chain_group check-routed-skimmer_cal
check:
	bash scripts/check_all.sh

check-floorplan-chain_group: $(BUILD)/chain_group/place/placed.def
	$(PYTHON) scripts/check_floorplan.py --level chain_group --def $< --config flow/chain_group/config.mk

check-slack-chain_group: $(BUILD)/chain_group/place/placed.def
	$(PYTHON) scripts/check_slack.py --level chain_group --report $(call REPORTS,chain_group)/placed_wns.txt

check-floorplan-skimmer_cal: $(BUILD)/skimmer_cal/early/skimmer_cal.def $(BUILD)/chain_group/views/chain_group.lef
	$(PYTHON) scripts/check_floorplan.py --level skimmer_cal --def $< --config flow/skimmer_cal/config.mk \
	  --lef $(BUILD)/chain_group/views/chain_group.lef --chains 16 --first-chain 192

check-slack-skimmer_cal: $(BUILD)/skimmer_cal/early/skimmer_cal.def
	$(PYTHON) scripts/check_slack.py --level skimmer_cal --report $(call REPORTS,skimmer_cal)/placed_wns.txt

# Implementation checks of the routed levels
include flow/common/checks.mk
include flow/common/handoff.mk

# Routed slack at every corner in both modes, and the router's DRC, against signoff/pending
check-routed-chain_group: $(BUILD)/chain_group/final/chain_group.def
	$(PYTHON) scripts/check_routed.py --level chain_group --report $(call REPORTS,chain_group)/final_wns.txt \
	  --drc $(call REPORTS,chain_group)/6_eco_drc.rpt

check-routed-skimmer_cal: $(BUILD)/skimmer_cal/final/skimmer_cal.def
	$(PYTHON) scripts/check_routed.py --level skimmer_cal --report $(call REPORTS,skimmer_cal)/final_wns.txt \
	  --drc $(call REPORTS,skimmer_cal)/6_eco_drc.rpt

# Sign-off of both levels
# Builds both levels to GDS and, for release 1.3 (the default), the partition's ECO of release
# 1.2 and the top's ECO of release 1.3. Releases 1.1 and 1.2 are signed off by this target at
# commit 02ab9b8 (RELEASE=1.1 or 1.2), since the top of 1.3 no longer starts from theirs. Runs
# the sign-off command on the release's partition and then on its top, writing their figures to runs/signoff.csv, and the project's own checks beside the
# top's run (its log is printed when it ends). A sign-off run counts as passed only with
# SIGNOFF PASS, so an OPEN verdict is listed too. Each part runs even when an earlier one fails,
# and the parts that failed are listed in build/signoff/failed. Only the build line names
# $(MAKE), so that a dry run (make -n signoff) prints the rest instead of running it.
SIGNOFF_OWN_CHECKS_1.0 := check-implementation check-routed-chain_group check-routed-skimmer_cal \
  check-floorplan-chain_group check-floorplan-skimmer_cal \
  scan-shift-chain_group scan-shift-skimmer_cal sim-reset-x sim-reset-x-netlist
SIGNOFF_OWN_CHECKS_1.3 := check-implementation-chain_group_eco check-implementation-skimmer_cal_1_3 \
  check-routed-chain_group_eco check-routed-skimmer_cal_1_3 check-floorplan-chain_group_eco check-floorplan-skimmer_cal_1_3 \
  check-lef-chain_group_eco check-lef-chain_group_eco-fault \
  scan-shift-chain_group_eco scan-shift-skimmer_cal_1_3 sim-regression-1.3 sim-reset-x-1.3 sim-reset-x-netlist-1.3 \
  sim-idle-errors-netlist-1.2 equivalence-routed-chain_group_eco equivalence-routed-skimmer_cal_1_3
SIGNOFF_OWN_CHECKS = $(SIGNOFF_OWN_CHECKS_$(RELEASE))
SIGNOFF_PARTITION_1.0 := chain_group
SIGNOFF_PARTITION_1.3 := chain_group_eco
SIGNOFF_TOP_1.0 := skimmer_cal
SIGNOFF_TOP_1.3 := skimmer_cal_1_3
SIGNOFF_BUILD_1.0 := final-chain_group views-chain_group final-skimmer_cal
SIGNOFF_BUILD_1.3 := $(SIGNOFF_BUILD_1.0) final-chain_group_eco views-chain_group_eco final-skimmer_cal_1_3
SIGNOFF_PARTITION = $(SIGNOFF_PARTITION_$(RELEASE))
SIGNOFF_TOP = $(SIGNOFF_TOP_$(RELEASE))
SIGNOFF_BUILD = $(SIGNOFF_BUILD_$(RELEASE))
# The top's configuration names the partition's report by the partition's configuration name
SIGNOFF_PARTITION_OUT = $(BUILD)/signoff/$(subst _eco,-eco,$(SIGNOFF_PARTITION))
SIGNOFF_FAILED = $(BUILD)/signoff/failed
OWN_CHECK_MAKE = $(MAKE) --no-print-directory
.PHONY: signoff
signoff:
	@test -n "$(SIGNOFF_OWN_CHECKS)" || { echo "signoff: RELEASE is 1.0 or 1.3 (1.1 and 1.2 at commit 02ab9b8), not $(RELEASE)"; exit 1; }
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD) || echo build >> $(SIGNOFF_FAILED)
	signoff run signoff/$(SIGNOFF_PARTITION).toml --record --out $(SIGNOFF_PARTITION_OUT) | tee $(BUILD)/signoff/$(SIGNOFF_PARTITION).log \
	  && grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(SIGNOFF_PARTITION).log || echo $(SIGNOFF_PARTITION) >> $(SIGNOFF_FAILED)
	@signoff run signoff/$(SIGNOFF_TOP).toml --record --out $(BUILD)/signoff/$(SIGNOFF_TOP) > $(BUILD)/signoff/$(SIGNOFF_TOP).log 2>&1 & top=$$!; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  echo "own check: $$target"; \
	  $(OWN_CHECK_MAKE) $$target || { echo $$target >> $(SIGNOFF_FAILED); echo "own check failed: $$target"; }; \
	done; \
	{ wait $$top && grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(SIGNOFF_TOP).log; } || echo $(SIGNOFF_TOP) >> $(SIGNOFF_FAILED); \
	cat $(BUILD)/signoff/$(SIGNOFF_TOP).log
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: some parts failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; \
	else echo "signoff: every part of release $(RELEASE) passed"; fi

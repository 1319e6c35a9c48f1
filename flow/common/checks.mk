# Implementation checks of the routed levels

CHECKS := $(BUILD)/checks
CHECK_LEVELS := chain_group skimmer_cal
CHECK_CORNERS := SS TT FF
CHECK_SESSIONS ?= 3
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600

# Cell views of each corner
# The SRAMs have a typical view only, which serves every corner.
CHECK_LIBERTY_SS := $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz,$(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
CHECK_LIBERTY_TT := $(subst _SS_,_TT_,$(CHECK_LIBERTY_SS))
CHECK_LIBERTY_FF := $(subst _SS_,_FF_,$(CHECK_LIBERTY_SS))
CHECK_SRAMS := fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32
CHECK_SRAM_LIBS := $(foreach macro,$(CHECK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Routed files of each level
# The top links the partition's routed netlist into every copy and reads the partition's
# parasitics once a copy.
chain_group_CHECK_NETLISTS := $(BUILD)/chain_group/final/chain_group.v
chain_group_CHECK_SPEF := $(BUILD)/chain_group/final/chain_group.spef
chain_group_CHECK_PARTITION_SPEF :=
chain_group_CHECK_COPIES :=
chain_group_CHECK_DATABASE := $(call RESULTS,chain_group)/6_eco.odb
chain_group_CHECK_CLOCK_MODES := func

skimmer_cal_CHECK_NETLISTS := $(BUILD)/skimmer_cal/final/skimmer_cal.v $(BUILD)/chain_group/final/chain_group.v
skimmer_cal_CHECK_SPEF := $(BUILD)/skimmer_cal/final/skimmer_cal.spef
skimmer_cal_CHECK_PARTITION_SPEF := $(BUILD)/chain_group/final/chain_group.spef
skimmer_cal_CHECK_COPIES := $(foreach index,0 1 2 3 4 5 6 7,u_group$(index))
skimmer_cal_CHECK_DATABASE := $(call RESULTS,skimmer_cal)/6_eco.odb
skimmer_cal_CHECK_CLOCK_MODES := func shift

# Views of the partition for the top's own port references
skimmer_cal_CHECK_VIEWS := $(BUILD)/chain_group/views
skimmer_cal_CHECK_VIEW_NAME := chain_group

# Reports of each level
CHECK_FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat_timing/$(1)_$(mode)_$(corner).txt))
CHECK_CLOCK_REPORTS = $(foreach mode,$($(1)_CHECK_CLOCK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/clocks/$(1)_$(mode)_$(corner).txt))
CHECK_CELL_REPORT = $(CHECKS)/cells/$(1).txt
CHECK_REFERENCES = $(if $($(1)_CHECK_VIEWS),$(CHECKS)/references/$(1)_$(2)_$(3).txt)
CHECK_VIEW_FILES = $(if $($(1)_CHECK_VIEWS),$($(1)_CHECK_VIEWS)/$($(1)_CHECK_VIEW_NAME).lef \
  $(foreach corner,$(CHECK_CORNERS),$($(1)_CHECK_VIEWS)/$($(1)_CHECK_VIEW_NAME)_$(corner).lib))

# Run report sessions side by side, then carry on whatever they left, so that the check
# itself fails on a missing report
CHECK_SESSIONS_RUN = -@$(MAKE) --no-print-directory -s -k -j$(CHECK_SESSIONS) PNR_THREADS=$(CHECK_THREADS)

# $(call check_inputs,NAME,FILES) records routed inputs by size and time stamp
# The record changes only when an input does. The inputs are no prerequisites of the reports,
# so that a check never starts the layout flow, and a missing file is recorded too.
define check_inputs
$(CHECKS)/inputs/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do stat -L -c '%n %s %Y' $$$$file 2> /dev/null || echo "$$$$file missing"; done > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# $(call check_references,LEVEL,MODE,CORNER) finds the port reference registers of the top alone
# The partitions are read as macros by their views of the corner, so the SDC helper sees the
# top's registers only, as in the top's own run.
define check_references
$(CHECKS)/references/$(1)_$(2)_$(3).txt: $(CHECKS)/inputs/$(1)_references.txt scripts/port_references.tcl constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new
	@echo "port references of $(1), $(2) at $(3), log in $$(@D)/$(1)_$(2)_$(3).log"
	@for file in $$(firstword $$($(1)_CHECK_NETLISTS)) $$($(1)_CHECK_SPEF) $$(call CHECK_VIEW_FILES,$(1)); do \
	  test -f $$$$file || { echo "missing input $$$$file" | tee $$(@D)/$(1)_$(2)_$(3).log; exit 1; }; done
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) TOP=$(1) SDC=constraints/$(1)_$(2).sdc \
	LIBERTY='$$(CHECK_LIBERTY_$(3)) $$(CHECK_SRAM_LIBS) $$($(1)_CHECK_VIEWS)/$$($(1)_CHECK_VIEW_NAME)_$(3).lib' \
	LEFS='$$(CHECK_LEFS) $$($(1)_CHECK_VIEWS)/$$($(1)_CHECK_VIEW_NAME).lef' \
	NETLIST=$$(firstword $$($(1)_CHECK_NETLISTS)) SPEF=$$($(1)_CHECK_SPEF) \
	PLATFORM_DIR=$$(PLATFORM_DIR) REPORT=$$@.new \
	timeout $$(CHECK_TIMEOUT) $$(PNR) scripts/port_references.tcl > $$(@D)/$(1)_$(2)_$(3).log 2>&1 \
	  || { status=$$$$?; echo "session ended with status $$$$status (124 is the time-out)" | tee -a $$(@D)/$(1)_$(2)_$(3).log; \
	       tail -20 $$(@D)/$(1)_$(2)_$(3).log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
endef

# $(call check_session,LEVEL,MODE,CORNER,SCRIPT,FOLDER) gives a timing session of one mode at one corner
define check_session
$(CHECKS)/$(5)/$(1)_$(2)_$(3).txt: $(CHECKS)/inputs/$(1)_timing.txt scripts/$(4) scripts/flat_load.tcl constraints/$(1)_$(2).sdc \
  $(call CHECK_REFERENCES,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new
	@echo "$(5) of $(1), $(2) at $(3), log in $$(@D)/$(1)_$(2)_$(3).log"
	@for file in $$($(1)_CHECK_NETLISTS) $$($(1)_CHECK_SPEF) $$($(1)_CHECK_PARTITION_SPEF); do \
	  test -f $$$$file || { echo "missing input $$$$file" | tee $$(@D)/$(1)_$(2)_$(3).log; exit 1; }; done
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) TOP=$(1) SDC=constraints/$(1)_$(2).sdc \
	LIBERTY='$$(CHECK_LIBERTY_$(3)) $$(CHECK_SRAM_LIBS)' LEFS='$$(CHECK_LEFS)' \
	NETLISTS='$$($(1)_CHECK_NETLISTS)' SPEF=$$($(1)_CHECK_SPEF) \
	PARTITION_SPEF='$$($(1)_CHECK_PARTITION_SPEF)' COPIES='$$($(1)_CHECK_COPIES)' \
	PLATFORM_DIR=$$(PLATFORM_DIR) REFERENCES=$(call CHECK_REFERENCES,$(1),$(2),$(3)) REPORT=$$@.new \
	timeout $$(CHECK_TIMEOUT) $$(PNR) scripts/$(4) > $$(@D)/$(1)_$(2)_$(3).log 2>&1 \
	  || { status=$$$$?; echo "session ended with status $$$$status (124 is the time-out)" | tee -a $$(@D)/$(1)_$(2)_$(3).log; \
	       tail -20 $$(@D)/$(1)_$(2)_$(3).log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
endef

# $(call check_cells,LEVEL) gives the cell report of a level's routed database
define check_cells
$(CHECKS)/cells/$(1).txt: $(CHECKS)/inputs/$(1)_cells.txt scripts/cell_report.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new
	@echo "cells of $(1), log in $$(@D)/$(1).log"
	@test -f $$($(1)_CHECK_DATABASE) || { echo "missing input $$($(1)_CHECK_DATABASE)" | tee $$(@D)/$(1).log; exit 1; }
	@LEVEL=$(1) DATABASE=$$($(1)_CHECK_DATABASE) REPORT=$$@.new \
	timeout $$(CHECK_TIMEOUT) $$(PNR) scripts/cell_report.tcl > $$(@D)/$(1).log 2>&1 \
	  || { status=$$$$?; echo "session ended with status $$$$status (124 is the time-out)" | tee -a $$(@D)/$(1).log; \
	       tail -20 $$(@D)/$(1).log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@
endef

# $(call check_targets,LEVEL) gives the checks of one level
define check_targets
$(call check_inputs,$(1)_timing,$($(1)_CHECK_NETLISTS) $($(1)_CHECK_SPEF) $($(1)_CHECK_PARTITION_SPEF))
$(call check_inputs,$(1)_cells,$($(1)_CHECK_DATABASE))
$(call check_cells,$(1))
$(if $($(1)_CHECK_VIEWS),$(call check_inputs,$(1)_references,$(firstword $($(1)_CHECK_NETLISTS)) $($(1)_CHECK_SPEF) $(call CHECK_VIEW_FILES,$(1))))
$(if $($(1)_CHECK_VIEWS),$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call check_references,$(1),$(mode),$(corner))$(newline))))
$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call check_session,$(1),$(mode),$(corner),flat_timing.tcl,flat_timing)$(newline)))
$(foreach mode,$($(1)_CHECK_CLOCK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_session,$(1),$(mode),$(corner),clock_report.tcl,clocks)$(newline)))

.PHONY: check-flat-timing-$(1) check-clocks-$(1) check-hold-share-$(1) check-slvt-share-$(1)
check-flat-timing-$(1):
	$$(CHECK_SESSIONS_RUN) $$(call CHECK_FLAT_REPORTS,$(1))
	$$(PYTHON) scripts/check_flat_timing.py --level $(1) --folder $(CHECKS)/flat_timing

check-clocks-$(1):
	$$(CHECK_SESSIONS_RUN) $$(call CHECK_CLOCK_REPORTS,$(1))
	$$(PYTHON) scripts/check_clocks.py --level $(1) --folder $(CHECKS)/clocks

check-hold-share-$(1):
	$$(CHECK_SESSIONS_RUN) $$(call CHECK_CELL_REPORT,$(1)) $$(call CHECK_FLAT_REPORTS,$(1))
	$$(PYTHON) scripts/check_cell_share.py --level $(1) --share hold --cells $$(call CHECK_CELL_REPORT,$(1)) \
	  --timing-folder $(CHECKS)/flat_timing --table $(CHECKS)/cells/hold_share.rst

check-slvt-share-$(1):
	$$(CHECK_SESSIONS_RUN) $$(call CHECK_CELL_REPORT,$(1))
	$$(PYTHON) scripts/check_cell_share.py --level $(1) --share slvt --cells $$(call CHECK_CELL_REPORT,$(1))

# Every check of the level, its sessions first
.PHONY: check-implementation-$(1)
check-implementation-$(1):
	$$(CHECK_SESSIONS_RUN) $$(call CHECK_CELL_REPORT,$(1)) $$(call CHECK_FLAT_REPORTS,$(1)) $$(call CHECK_CLOCK_REPORTS,$(1))
	@failed=0; \
	for target in $(foreach kind,$(CHECK_KINDS),check-$(kind)-$(1)); do \
	  echo "start $$$$target"; \
	  $$(MAKE) --no-print-directory $$$$target || failed=$$$$((failed + 1)); \
	done; \
	echo "check-implementation-$(1): $$$$failed of $(words $(CHECK_KINDS)) checks failed"; \
	[ $$$$failed -eq 0 ]
endef

define newline


endef

CHECK_KINDS := flat-timing clocks hold-share slvt-share
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_targets,$(level))))

# Checks of both levels
# check-implementation runs every session first, as many side by side as allowed, and then
# each check, so that one failing check does not stop the others.
CHECK_TARGETS := $(foreach kind,$(CHECK_KINDS),$(foreach level,$(CHECK_LEVELS),check-$(kind)-$(level)))
.PHONY: check-implementation $(addprefix check-,$(CHECK_KINDS))

define check_kind
check-$(1):
	@failed=0; for level in $(CHECK_LEVELS); do $$(MAKE) --no-print-directory check-$(1)-$$$$level || failed=1; done; [ $$$$failed -eq 0 ]
endef

$(foreach kind,$(CHECK_KINDS),$(eval $(call check_kind,$(kind))))

check-implementation:
	$(CHECK_SESSIONS_RUN) $(foreach level,$(CHECK_LEVELS),$(call CHECK_CELL_REPORT,$(level)) \
	  $(call CHECK_FLAT_REPORTS,$(level)) $(call CHECK_CLOCK_REPORTS,$(level)))
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "start $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "check-implementation: $$failed of $(words $(CHECK_TARGETS)) checks failed"; \
	[ $$failed -eq 0 ]

# Shift hold to the gated registers
# A session on a routed database reads both modes as the ECO stages do and reports the shift
# hold paths to the registers behind the level's clock gates. SHIFT_GATED_FREE = 1 leaves
# scan_en free, as the layout flow does, and 0 holds it, as sign-off reads the SDC. The
# session runs at the checks' thread count and has no layout file among its prerequisites, so it
# never starts the layout flow.
SHIFT_GATED := $(BUILD)/shift_gated
SHIFT_GATED_FREE ?= 1
chain_group_SHIFT_GATES := capture_write *u_capture_buffer.u_data_gate* sample_fifo *u_sample_fifo.g_entry* \
  tap_register *u_tap_register.u_tap_gate*
skimmer_cal_SHIFT_GATES := feedback_fifo *u_feedback_capture.u_fifo.g_entry*
chain_group_SHIFT_VIEWS :=
skimmer_cal_SHIFT_VIEWS = $(skimmer_cal_CHECK_VIEWS)/chain_group_$(1).lib

# $(call shift_gated,LEVEL)
define shift_gated
.PHONY: report-shift-gated-$(1)
report-shift-gated-$(1): PNR_THREADS = $(CHECK_THREADS)
report-shift-gated-$(1):
	@mkdir -p $$(dir $$(SHIFT_GATED_REPORT_$(1)))
	@echo "shift hold to the gated registers of $(1), log in $$(SHIFT_GATED_REPORT_$(1)).log"
	@CORNERS='$(CHECK_CORNERS)' $(foreach corner,$(CHECK_CORNERS),LIBERTY_$(corner)='$$(CHECK_LIBERTY_$(corner)) $$(CHECK_SRAM_LIBS) $$(call $(1)_SHIFT_VIEWS,$(corner))') \
	DATABASE=$$(SHIFT_GATED_DATABASE_$(1)) SPEF=$$(SHIFT_GATED_SPEF_$(1)) LEVEL_SDC=constraints/$(1)_func.sdc \
	SHIFT_SDC=$$(SHIFT_GATED_SDC_$(1)) SCAN_EN_FREE=$$(SHIFT_GATED_FREE) GATES='$$($(1)_SHIFT_GATES)' \
	PLATFORM_DIR=$$(PLATFORM_DIR) REPORT=$$(SHIFT_GATED_REPORT_$(1)) \
	$$(PNR) scripts/shift_gated_hold.tcl > $$(SHIFT_GATED_REPORT_$(1)).log 2>&1 || { tail -20 $$(SHIFT_GATED_REPORT_$(1)).log; exit 1; }
	@grep "^shift gated hold\|: .* gates with " $$(SHIFT_GATED_REPORT_$(1)).log
endef

# Inputs of each level, the ECO stages' start unless given
SHIFT_GATED_DATABASE_chain_group ?= $(call RESULTS,chain_group)/6_eco.odb
SHIFT_GATED_SPEF_chain_group ?= $(call RESULTS,chain_group)/6_eco.spef
SHIFT_GATED_SDC_chain_group ?= constraints/chain_group_shift.sdc
SHIFT_GATED_REPORT_chain_group ?= $(SHIFT_GATED)/chain_group_free$(SHIFT_GATED_FREE).txt
SHIFT_GATED_DATABASE_skimmer_cal ?= $(call RESULTS,skimmer_cal)/6_eco.odb
SHIFT_GATED_SPEF_skimmer_cal ?= $(call RESULTS,skimmer_cal)/6_eco.spef
SHIFT_GATED_SDC_skimmer_cal ?= constraints/skimmer_cal_shift.sdc
SHIFT_GATED_REPORT_skimmer_cal ?= $(SHIFT_GATED)/skimmer_cal_free$(SHIFT_GATED_FREE).txt
$(foreach level,$(CHECK_LEVELS),$(eval $(call shift_gated,$(level))))

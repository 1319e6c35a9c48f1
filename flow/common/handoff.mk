# Hand-off views of both levels

# RELEASE picks the levels: 1.0, or 1.3, a functional ECO of 1.0's routed top on the
# functional ECO of 1.0's routed partition that release 1.2 made. Releases 1.1 and 1.2 are
# handed off by this file at commit 02ab9b8.
RELEASE ?= 1.3
HANDOFF := $(BUILD)/handoff/$(RELEASE)
HANDOFF_LEVELS := chain_group skimmer_cal
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK := $(HANDOFF)/work

# Kit files
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAMS := fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32
HANDOFF_SRAM_LEFS := $(foreach macro,$(HANDOFF_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_LIBERTY_SS := $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz,$(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
HANDOFF_LIBERTY_TT := $(subst _SS_,_TT_,$(HANDOFF_LIBERTY_SS))
HANDOFF_LIBERTY_FF := $(subst _SS_,_FF_,$(HANDOFF_LIBERTY_SS))

# Routed files that the hand-off reads
# They are no prerequisites, so that the hand-off never starts the layout flow. A missing one
# stops it, with the target that makes it.
HANDOFF_PARTITION_FINAL_1.0 := $(BUILD)/chain_group/final/chain_group
HANDOFF_PARTITION_FINAL_1.3 := $(BUILD)/chain_group_eco/final/chain_group_eco
HANDOFF_PARTITION_VIEWS_1.0 := $(BUILD)/chain_group/views
HANDOFF_PARTITION_VIEWS_1.3 := $(BUILD)/chain_group_eco/views
HANDOFF_TOP_FINAL_1.0 := $(BUILD)/skimmer_cal/final/skimmer_cal
HANDOFF_TOP_FINAL_1.3 := $(BUILD)/skimmer_cal_1_3/final/skimmer_cal_1_3
HANDOFF_PARTITION_FINAL := $(HANDOFF_PARTITION_FINAL_$(RELEASE))
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION_VIEWS_$(RELEASE))
HANDOFF_TOP_FINAL := $(HANDOFF_TOP_FINAL_$(RELEASE))
chain_group_HANDOFF_INPUTS := $(addprefix $(HANDOFF_PARTITION_FINAL),.gds .v .spef) \
  $(HANDOFF_PARTITION_VIEWS)/chain_group.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/chain_group_$(corner).lib)
chain_group_HANDOFF_MAKES := final-chain_group views-chain_group$(if $(filter 1.3,$(RELEASE)), final-chain_group_eco views-chain_group_eco)
skimmer_cal_HANDOFF_INPUTS := $(addprefix $(HANDOFF_TOP_FINAL),.def .gds .v .spef) $(chain_group_HANDOFF_INPUTS)
skimmer_cal_HANDOFF_MAKES := $(chain_group_HANDOFF_MAKES) final-skimmer_cal$(if $(filter 1.3,$(RELEASE)), final-skimmer_cal_1_3)

# Record the routed inputs by size and time stamp
# The record changes only when an input does, so an ECO that replaces a final file in place
# makes the views again.
$(HANDOFF)/inputs/%.txt: FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $($*_HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file is missing; make $($*_HANDOFF_MAKES) builds it"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@stat -L -c '%n %s %Y' $($*_HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# GDS of each level, with the SRAM abstracts drawn in
# The top's GDS takes the partition's current GDS in place of the copy that the flow streamed.
$(HANDOFF)/chain_group/chain_group.gds: $(HANDOFF)/inputs/chain_group.txt flow/common/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "GDS of chain_group, log in $(HANDOFF_WORK)/gds_chain_group.log"
	$(PYTHON) flow/common/handoff_gds.py --gds $(HANDOFF_PARTITION_FINAL).gds --sram-lef $(HANDOFF_SRAM_LEFS) \
	  --top chain_group --out $@.new > $(HANDOFF_WORK)/gds_chain_group.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds_chain_group.log; exit 1; }
	@mv -f $@.new $@

$(HANDOFF)/skimmer_cal/skimmer_cal.gds: $(HANDOFF)/inputs/skimmer_cal.txt flow/common/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "GDS of skimmer_cal, log in $(HANDOFF_WORK)/gds_skimmer_cal.log"
	$(PYTHON) flow/common/handoff_gds.py --gds $(HANDOFF_TOP_FINAL).gds --partition-gds $(HANDOFF_PARTITION_FINAL).gds \
	  --sram-lef $(HANDOFF_SRAM_LEFS) --top skimmer_cal --out $@.new > $(HANDOFF_WORK)/gds_skimmer_cal.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/gds_skimmer_cal.log; exit 1; }
	@mv -f $@.new $@

# Netlists and parasitics
# ASAP7 has one extraction rule set, so one SPEF serves SS, TT and FF.
$(HANDOFF)/chain_group/chain_group.%: $(HANDOFF)/inputs/chain_group.txt
	@mkdir -p $(@D)
	cp -f $(HANDOFF_PARTITION_FINAL).$* $@

$(HANDOFF)/skimmer_cal/skimmer_cal.%: $(HANDOFF)/inputs/skimmer_cal.txt
	@mkdir -p $(@D)
	cp -f $(HANDOFF_TOP_FINAL).$* $@

# Constraints of each mode
$(HANDOFF)/chain_group/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp -f $< $@

# Release 1.3's top has its own shift constraints, in its patched sources
HANDOFF_TOP_CONSTRAINTS := $(if $(filter 1.3,$(RELEASE)),$(RELEASE_1_3_SRC)/constraints,constraints)

$(HANDOFF)/skimmer_cal/%.sdc: $(HANDOFF_TOP_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp -f $< $@

# Partition views
$(HANDOFF)/chain_group/chain_group.lef: $(HANDOFF)/inputs/chain_group.txt
	@mkdir -p $(@D)
	cp -f $(HANDOFF_PARTITION_VIEWS)/chain_group.lef $@

$(HANDOFF)/chain_group/chain_group_%.lib: $(HANDOFF)/inputs/chain_group.txt
	@mkdir -p $(@D)
	cp -f $(HANDOFF_PARTITION_VIEWS)/chain_group_$*.lib $@

# Top views, the abstract and one timing view a corner
HANDOFF_TOP_LEFS = $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(HANDOFF_PARTITION_VIEWS)/chain_group.lef

# The slow corner's session writes the abstract too
$(HANDOFF)/skimmer_cal/skimmer_cal.lef: $(HANDOFF)/skimmer_cal/skimmer_cal_SS.lib ;

$(HANDOFF)/skimmer_cal/skimmer_cal_%.lib: $(HANDOFF)/inputs/skimmer_cal.txt flow/common/write_top_views.tcl $(skimmer_cal_SDC)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "timing view of skimmer_cal at $*, log in $(HANDOFF_WORK)/views_$*.log"
	@VIEW_CORNER=$* VIEW_LEFS='$(HANDOFF_TOP_LEFS)' \
	VIEW_LIBERTY='$(HANDOFF_LIBERTY_$*) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(HANDOFF_PARTITION_VIEWS)/chain_group_$*.lib' \
	DEF=$(abspath $(HANDOFF_TOP_FINAL).def) SPEF=$(abspath $(HANDOFF_TOP_FINAL).spef) PLATFORM_DIR=$(PLATFORM_DIR) \
	LEVEL_SDC=$(abspath $(skimmer_cal_SDC)) VIEW_LIB=$(abspath $@.new) \
	$(if $(filter SS,$*),VIEW_LEF=$(abspath $(@D)/skimmer_cal.lef)) \
	$(PNR) flow/common/write_top_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/views_$*.log; exit 1; }
	@mv -f $@.new $@

# Read the top's views back in the timer and the placer
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/skimmer_cal/skimmer_cal_$(corner).lib)

$(HANDOFF)/skimmer_cal/readback.txt: $(HANDOFF)/skimmer_cal/skimmer_cal.lef $(HANDOFF_TOP_LIBS) flow/common/read_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "read-back of the top's views, log in $(HANDOFF_WORK)/readback.log"
	@READBACK_CELL=skimmer_cal READBACK_CORNERS='$(HANDOFF_CORNERS)' READBACK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	READBACK_LEF=$(abspath $(HANDOFF)/skimmer_cal/skimmer_cal.lef) \
	$(foreach corner,$(HANDOFF_CORNERS),READBACK_LIB_$(corner)=$(abspath $(HANDOFF)/skimmer_cal/skimmer_cal_$(corner).lib)) \
	READBACK_WORK=$(abspath $(HANDOFF_WORK)) READBACK_REPORT=$(abspath $@.new) \
	$(PNR) flow/common/read_views.tcl > $(HANDOFF_WORK)/readback.log 2>&1 || { tail -30 $(HANDOFF_WORK)/readback.log; exit 1; }
	@mv -f $@.new $@

# Every hand-off file of each level
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v .spef _func.sdc _shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)) \
  $(HANDOFF)/skimmer_cal/readback.txt

# Manifest of the files, with the stage and commit that made each
# It is written on every call, since the commit can change while the files do not.
.PHONY: handoff
handoff: $(HANDOFF_FILES) flow/common/handoff_manifest.py
	$(PYTHON) flow/common/handoff_manifest.py --folder $(HANDOFF) --build $(BUILD) --levels $(HANDOFF_LEVELS) \
	  --release $(RELEASE) --out $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# Equivalence of synthesized netlists with the RTL

EQUIVALENCE_CHECK := tools/equivalence_check.sh
EQUIVALENCE_FAULT := tools/equivalence_fault.py
EQUIVALENCE_WRITE_NETLIST := tools/equivalence_write_netlist.tcl
EQUIVALENCE_THREADS ?= 4
# A proof takes a minute or two alone; beside the layout flow one took over 900 s once.
EQUIVALENCE_BUDGET ?= 1800

# Standard cells at the slow corner
# The same families and Vts that tools/synth.tcl reads; the lists must move together.
EQUIVALENCE_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

# Partition
equivalence_chain_group_CLOCKS := core_clk smp_clk
equivalence_chain_group_SOURCES = $(chain_group_SOURCES)
equivalence_chain_group_LIBS = $(EQUIVALENCE_CELL_LIBS) $(chain_group_MACRO_LIBS)
equivalence_chain_group_BOXES :=

# Top
# The partitions are boxes on both sides, with pins from the partition's own RTL header rather
# than from its abstract, so the check does not rest on the layout views.
equivalence_skimmer_cal_CLOCKS := core_clk smp_clk fb_clk pclk scan_clk
equivalence_skimmer_cal_SOURCES = $(skimmer_cal_SOURCES) rtl/chain_group/chain_group.sv
equivalence_skimmer_cal_LIBS = $(EQUIVALENCE_CELL_LIBS) $(filter-out $(SKIMMER_CAL_PARTITION_LIB),$(skimmer_cal_MACRO_LIBS))
equivalence_skimmer_cal_BOXES := chain_group

# Release 1.1's top, from the patched sources, with 1.0's partition boxed as above
equivalence_skimmer_cal_eco_CLOCKS := $(equivalence_skimmer_cal_CLOCKS)
equivalence_skimmer_cal_eco_SOURCES = $(skimmer_cal_eco_SOURCES) rtl/chain_group/chain_group.sv
equivalence_skimmer_cal_eco_LIBS = $(equivalence_skimmer_cal_LIBS)
equivalence_skimmer_cal_eco_BOXES := chain_group

# Release 1.3's top, from its patched sources, with the partition boxed as above
equivalence_skimmer_cal_1_3_CLOCKS := $(equivalence_skimmer_cal_CLOCKS)
equivalence_skimmer_cal_1_3_SOURCES = $(skimmer_cal_1_3_SOURCES) rtl/chain_group/chain_group.sv
equivalence_skimmer_cal_1_3_LIBS = $(equivalence_skimmer_cal_LIBS)
equivalence_skimmer_cal_1_3_BOXES := chain_group

# Release 1.2's partition, from the patched sources, against its own synthesized netlist
equivalence_chain_group_eco_CLOCKS := $(equivalence_chain_group_CLOCKS)
equivalence_chain_group_eco_SOURCES = $(chain_group_eco_SOURCES)
equivalence_chain_group_eco_LIBS = $(equivalence_chain_group_LIBS)
equivalence_chain_group_eco_BOXES :=

# Stages of synthesis as hints
# Without hints the partition's proofs were decided in some runs and not in others. The 1.2
# partition's left the 32 upper bits of g_lane[1]'s sum_imag adder open in most runs of 300 s,
# and the 1.0 partition's took 41 to 55 s or found nothing in 1,800 s. The stages that synthesis
# writes beside the netlist give the checker the matching that the netlist already carries, so
# one run decides. Nothing in them is believed, and the altered copies still fail.
equivalence_chain_group_HINTS = $(BUILD)/chain_group/synth/stages
equivalence_chain_group_eco_HINTS = $(BUILD)/chain_group_eco/synth/stages

# $(call equivalence_run,LEVEL,NETLIST,WORK,EXPECT)
define equivalence_run
@SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PYTHON=$(PYTHON) bash $(EQUIVALENCE_CHECK) \
	  --level $(1) --top $($(1)_TOP) --netlist $(2) --work $(3) --expect $(4) \
	  --clocks '$(equivalence_$(1)_CLOCKS)' --boxes '$(equivalence_$(1)_BOXES)' \
	  --libraries '$(equivalence_$(1)_LIBS)' --sources '$(equivalence_$(1)_SOURCES)' \
	  $(if $(equivalence_$(1)_HINTS),--hints $(equivalence_$(1)_HINTS)) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
endef

# Check of one level, and of a copy with one gate swapped
# Both always run and print their verdict; each takes a minute or two at most.
define equivalence
.PHONY: equivalence-$(1) equivalence-fault-$(1)
equivalence-$(1): synth-$(1)
	$$(call equivalence_run,$(1),$$(BUILD)/$(1)/synth/$(1).v,$$(BUILD)/$(1)/equivalence,pass)

equivalence-fault-$(1): synth-$(1)
	@mkdir -p $$(BUILD)/$(1)/equivalence/fault
	@$$(PYTHON) $$(EQUIVALENCE_FAULT) --netlist $$(BUILD)/$(1)/synth/$(1).v --out $$(BUILD)/$(1)/equivalence/fault/$(1).v
	$$(call equivalence_run,$(1),$$(BUILD)/$(1)/equivalence/fault/$(1).v,$$(BUILD)/$(1)/equivalence/fault,fail)
endef

$(eval $(call equivalence,chain_group))
$(eval $(call equivalence,skimmer_cal))
$(eval $(call equivalence,skimmer_cal_eco))
$(eval $(call equivalence,chain_group_eco))
$(eval $(call equivalence,skimmer_cal_1_3))

# Placed partition against its synthesized netlist
# Together with the check above this carries the proof to the layout. The placed netlist is
# scan-stitched, so scan_en is held at 0 and the scan outputs come off both sides; tap cells
# have no pins and are dropped from the copy. The layout is not rebuilt here: run
# place-chain_group first. A placement from an older netlist fails, as its registers differ.
.PHONY: equivalence-placed-chain_group
equivalence-placed-chain_group: equivalence-chain_group
	@test -f $(BUILD)/chain_group/place/placed.odb || { echo "equivalence of placed chain_group: FAIL: no $(BUILD)/chain_group/place/placed.odb"; exit 1; }
	@mkdir -p $(BUILD)/chain_group/equivalence/placed
	@DATABASE=$(abspath $(BUILD)/chain_group/place/placed.odb) NETLIST=$(abspath $(BUILD)/chain_group/equivalence/placed/placed.v) \
	  $(PNR) $(EQUIVALENCE_WRITE_NETLIST) > $(BUILD)/chain_group/equivalence/placed/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/chain_group/equivalence/placed/write_netlist.log; echo "equivalence of placed chain_group: FAIL: no netlist written"; exit 1; }
	@SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PYTHON=$(PYTHON) bash $(EQUIVALENCE_CHECK) \
	  --level chain_group --label "equivalence of placed chain_group" --top chain_group \
	  --golden-netlist $(BUILD)/chain_group/synth/chain_group.v \
	  --netlist $(BUILD)/chain_group/equivalence/placed/placed.v --work $(BUILD)/chain_group/equivalence/placed \
	  --clocks '$(equivalence_chain_group_CLOCKS)' --libraries '$(equivalence_chain_group_LIBS)' \
	  --remove-ports scan_out --drop-cells TAPCELL_ASAP7_75t_R --constants scan_en=0 \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

# Routed netlists against their synthesized netlists
# The hand-off netlist of each level (after the ECO stage) is proved against the synthesized
# netlist, which the check above proves against the RTL. Registers pair by name. Scan is
# stitched, so scan_en is held at 0 and the scan outputs come off both sides. Tap, fill and
# decap cells go from the copy, and clock, hold and port buffers count as logic. At the top the
# partitions are boxes, declared from the RTL header by the top's first proof. The layout is not
# rebuilt here: run final-LEVEL first.
EQUIVALENCE_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*
equivalence_routed_chain_group_BOXES_FILE :=
equivalence_routed_chain_group_eco_BOXES_FILE :=
equivalence_routed_skimmer_cal_BOXES_FILE = $(BUILD)/skimmer_cal/equivalence/inputs/reference.v.boxes
equivalence_routed_skimmer_cal_eco_BOXES_FILE = $(BUILD)/skimmer_cal_eco/equivalence/inputs/reference.v.boxes
equivalence_routed_skimmer_cal_1_3_BOXES_FILE = $(BUILD)/skimmer_cal_1_3/equivalence/inputs/reference.v.boxes

# $(call equivalence_routed_run,LEVEL,NETLIST,WORK,EXPECT,LABEL)
define equivalence_routed_run
@SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PYTHON=$(PYTHON) bash $(EQUIVALENCE_CHECK) \
	  --level $(1) --label "$(5)" --top $($(1)_TOP) \
	  --golden-netlist $(BUILD)/$(1)/synth/$(1).v --netlist $(2) --work $(3) --expect $(4) \
	  $(if $(equivalence_routed_$(1)_BOXES_FILE),--boxes-file $(equivalence_routed_$(1)_BOXES_FILE)) \
	  --clocks '$(equivalence_$(1)_CLOCKS)' --libraries '$(equivalence_$(1)_LIBS)' \
	  --remove-ports scan_out --drop-cells '$(EQUIVALENCE_PHYSICAL_CELLS)' --constants scan_en=0 \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
endef

# Check of one level's routed netlist, and of a copy with one gate swapped
# The altered copy reads the box file of an earlier equivalence-skimmer_cal, and fails without it.
define equivalence_routed
.PHONY: equivalence-routed-$(1) equivalence-routed-fault-$(1)
equivalence-routed-$(1): equivalence-$(1)
	@test -f $$(BUILD)/$(1)/final/$(1).v || { echo "equivalence of routed $(1): FAIL: no $$(BUILD)/$(1)/final/$(1).v"; exit 1; }
	$$(call equivalence_routed_run,$(1),$$(BUILD)/$(1)/final/$(1).v,$$(BUILD)/$(1)/equivalence/routed,pass,equivalence of routed $(1))

equivalence-routed-fault-$(1):
	@test -f $$(BUILD)/$(1)/final/$(1).v || { echo "equivalence of routed $(1): FAIL: no $$(BUILD)/$(1)/final/$(1).v"; exit 1; }
	@mkdir -p $$(BUILD)/$(1)/equivalence/routed_fault
	@$$(PYTHON) $$(EQUIVALENCE_FAULT) --netlist $$(BUILD)/$(1)/final/$(1).v --out $$(BUILD)/$(1)/equivalence/routed_fault/$(1).v
	$$(call equivalence_routed_run,$(1),$$(BUILD)/$(1)/equivalence/routed_fault/$(1).v,$$(BUILD)/$(1)/equivalence/routed_fault,fail,equivalence of routed $(1))
endef

$(eval $(call equivalence_routed,chain_group))
$(eval $(call equivalence_routed,skimmer_cal))
$(eval $(call equivalence_routed,skimmer_cal_eco))
$(eval $(call equivalence_routed,chain_group_eco))
$(eval $(call equivalence_routed,skimmer_cal_1_3))

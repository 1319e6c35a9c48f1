# Release 1.3: functional ECO of the routed top on the partition of release 1.2
# Release 1.3's sources are release 1.2's with eco/release_1_3.patch applied after the patches of
# 1.1 and 1.2; only the top and its shift constraints change. The patched top is synthesized and
# compared with release 1.0's netlist, so the ECO carries 1.1's changes and 1.3's into 1.0's
# routed top, whose other cells stay where they are. The partition is 1.2's ECO, with its GDS
# and views.

TOP_1_3 := $(BUILD)/skimmer_cal_1_3
TOP_1_3_FINAL := $(TOP_1_3)/final
TOP_1_3_FINAL_FILES := $(addprefix $(TOP_1_3_FINAL)/skimmer_cal_1_3,.odb .def .gds .v .spef .sdc)
TOP_1_3_SHIFT_SDC := $(RELEASE_1_3_SRC)/constraints/skimmer_cal_shift.sdc
TOP_1_3_VIEWS := $(BUILD)/chain_group_eco/views
TOP_1_3_PARTITION_GDS := $(BUILD)/chain_group_eco/final/chain_group_eco.gds

# Synthesis of the patched top
skimmer_cal_1_3_TOP := skimmer_cal
skimmer_cal_1_3_SOURCES := $(addprefix $(RELEASE_1_3_SRC)/,$(skimmer_cal_SOURCES))
skimmer_cal_1_3_INCLUDES :=
skimmer_cal_1_3_BLACKBOXES :=
skimmer_cal_1_3_MACRO_LIBS := $(skimmer_cal_MACRO_LIBS)
skimmer_cal_1_3_SYNTH_LEFS := $(skimmer_cal_SYNTH_LEFS)
skimmer_cal_1_3_SDC := $(skimmer_cal_SDC)

$(skimmer_cal_1_3_SOURCES): $(RELEASE_1_3_SRC)/applied ;
$(RELEASE_1_3_SRC)/constraints/%.sdc: $(RELEASE_1_3_SRC)/applied ;

$(eval $(call synthesis,skimmer_cal_1_3))

# Edits and ECO stage on 1.0's routed top (after its timing ECO stage)
# The stage times and repairs with the partition's 1.2 views and the 1.3 shift constraints, and
# streams the partition's 1.2 GDS. The changed response cones load register outputs of the
# streamer far from the register block, so the stage also buffers nets over the slew limit.
TOP_1_3_INPUTS := $(TOP_1_3_SHIFT_SDC) $(TOP_1_3_VIEWS)/chain_group.lef $(TOP_1_3_PARTITION_GDS) \
  $(foreach corner,$(CHAIN_GROUP_VIEW_CORNERS),$(TOP_1_3_VIEWS)/chain_group_$(corner).lib)
TOP_1_3_SETTINGS := ECO_ROUNDS=3 ECO_PLACED_SETUP_MARGIN=20 ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=3 ECO_REPAIR_DESIGN=1 ECO_FAR_LOAD_UM=30 \
  ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl) SHIFT_SDC=$(abspath $(TOP_1_3_SHIFT_SDC)) \
  PARTITION_VIEWS=$(abspath $(TOP_1_3_VIEWS)) PARTITION_LEF=$(abspath $(TOP_1_3_VIEWS)/chain_group.lef) \
  PARTITION_GDS=$(abspath $(TOP_1_3_PARTITION_GDS))
$(eval $(call functional_eco,skimmer_cal_1_3,skimmer_cal,$(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS),$(TOP_1_3_SETTINGS),eco13,$(TOP_1_3_INPUTS)))

.PHONY: synth-skimmer_cal_1_3 final-skimmer_cal_1_3
final-skimmer_cal_1_3: views-chain_group_eco

# Frozen table of the sign-off: the swept gates and the new and renamed registers
.PHONY: frozen-skimmer_cal_1_3
frozen-skimmer_cal_1_3: $(TOP_1_3_FINAL)/skimmer_cal_1_3.def
	$(PYTHON) flow/skimmer_cal_1_3/frozen_except.py --eco-report $(TOP_1_3)/reports/eco.txt \
	  --patch-report $(TOP_1_3)/patch/patch.json --start $(BUILD)/skimmer_cal/final/skimmer_cal.def \
	  --out signoff/skimmer_cal_1_3_frozen.toml

# Own checks of the 1.3 layout
# The top's checks run on the ECO's files and the partition's 1.2 files, with reports of their own.
TOP_1_3_CHECK_FILES := CHECKS=$(BUILD)/checks_1_3 \
  skimmer_cal_CHECK_NETLISTS='$(TOP_1_3_FINAL)/skimmer_cal_1_3.v $(BUILD)/chain_group_eco/final/chain_group_eco.v' \
  skimmer_cal_CHECK_SPEF=$(TOP_1_3_FINAL)/skimmer_cal_1_3.spef \
  skimmer_cal_CHECK_PARTITION_SPEF=$(BUILD)/chain_group_eco/final/chain_group_eco.spef \
  skimmer_cal_CHECK_DATABASE=$(TOP_1_3_FINAL)/skimmer_cal_1_3.odb \
  skimmer_cal_CHECK_VIEWS=$(TOP_1_3_VIEWS)

.PHONY: check-implementation-skimmer_cal_1_3 check-routed-skimmer_cal_1_3 check-floorplan-skimmer_cal_1_3
check-implementation-skimmer_cal_1_3:
	$(MAKE) --no-print-directory $(TOP_1_3_CHECK_FILES) check-implementation-skimmer_cal

check-routed-skimmer_cal_1_3:
	$(PYTHON) scripts/check_routed.py --level skimmer_cal --report $(TOP_1_3)/reports/final_wns.txt --drc $(TOP_1_3)/reports/drc.rpt

check-floorplan-skimmer_cal_1_3: $(TOP_1_3_VIEWS)/chain_group.lef
	$(PYTHON) scripts/check_floorplan.py --level skimmer_cal --def $(TOP_1_3_FINAL)/skimmer_cal_1_3.def --config flow/skimmer_cal/config.mk \
	  --lef $(TOP_1_3_VIEWS)/chain_group.lef --chains 16 --first-chain 192

# Picture of the ECO's cells, highlighted in the part of the spine that holds them
.PHONY: image-skimmer_cal_1_3
image-skimmer_cal_1_3: doc/images/skimmer_cal_1_3_cells.png

doc/images/skimmer_cal_1_3_cells.png: $(TOP_1_3_FINAL)/skimmer_cal_1_3.def flow/common/eco_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_ECO_REPORT=$(abspath $(TOP_1_3)/reports/eco.txt) \
	IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.05 \
	$(VIEWER) flow/common/eco_image.tcl > $(TOP_1_3)/image.log 2>&1 || { tail -20 $(TOP_1_3)/image.log; exit 1; }

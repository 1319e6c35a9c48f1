# Release 1.1: functional ECO of the routed top
# The patch in eco/ is applied to a copy of the sources. The patched top is synthesized, and
# its changed cones are copied into release 1.0's routed top, whose other cells stay where they
# are. The partition is 1.0's: its GDS, LEF and views.

ECO := $(BUILD)/skimmer_cal_eco
ECO_SRC := $(RELEASE_1_1_SRC)
ECO_FINAL := $(ECO)/final
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL)/skimmer_cal_eco,.odb .def .gds .v .spef .sdc)

# Synthesis of the patched top
skimmer_cal_eco_TOP := skimmer_cal
skimmer_cal_eco_SOURCES := $(addprefix $(ECO_SRC)/,$(skimmer_cal_SOURCES))
skimmer_cal_eco_INCLUDES :=
skimmer_cal_eco_BLACKBOXES :=
skimmer_cal_eco_MACRO_LIBS := $(skimmer_cal_MACRO_LIBS)
skimmer_cal_eco_SYNTH_LEFS := $(skimmer_cal_SYNTH_LEFS)
skimmer_cal_eco_SDC := $(skimmer_cal_SDC)

$(skimmer_cal_eco_SOURCES): $(ECO_SRC)/applied ;

$(eval $(call synthesis,skimmer_cal_eco))

# Edits and ECO stage on 1.0's routed top (after its timing ECO stage)
ECO_SETTINGS := ECO_ROUNDS=3 ECO_PLACED_SETUP_MARGIN=20 ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=3 ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl)
$(eval $(call functional_eco,skimmer_cal_eco,skimmer_cal,$(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS),$(ECO_SETTINGS),eco11))

.PHONY: synth-skimmer_cal_eco eco-patch-skimmer_cal
eco-patch-skimmer_cal: eco-patch-skimmer_cal_eco

# Own checks of the ECO's layout
# The top's checks run on the ECO's files, with reports of their own.
ECO_CHECK_FILES := CHECKS=$(BUILD)/checks_eco \
  skimmer_cal_CHECK_NETLISTS='$(ECO_FINAL)/skimmer_cal_eco.v $(BUILD)/chain_group/final/chain_group.v' \
  skimmer_cal_CHECK_SPEF=$(ECO_FINAL)/skimmer_cal_eco.spef skimmer_cal_CHECK_DATABASE=$(ECO_FINAL)/skimmer_cal_eco.odb

.PHONY: check-implementation-skimmer_cal_eco check-routed-skimmer_cal_eco check-floorplan-skimmer_cal_eco
check-implementation-skimmer_cal_eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_FILES) check-implementation-skimmer_cal

check-routed-skimmer_cal_eco:
	$(PYTHON) scripts/check_routed.py --level skimmer_cal --report $(ECO)/reports/final_wns.txt --drc $(ECO)/reports/drc.rpt

check-floorplan-skimmer_cal_eco: $(BUILD)/chain_group/views/chain_group.lef
	$(PYTHON) scripts/check_floorplan.py --level skimmer_cal --def $(ECO_FINAL)/skimmer_cal_eco.def --config flow/skimmer_cal/config.mk \
	  --lef $(BUILD)/chain_group/views/chain_group.lef --chains 16 --first-chain 192

# Picture of the ECO's cells, highlighted in the part of the spine that holds them
.PHONY: image-skimmer_cal_eco
image-skimmer_cal_eco: doc/images/skimmer_cal_eco_cells.png

doc/images/skimmer_cal_eco_cells.png: $(ECO_FINAL)/skimmer_cal_eco.def flow/common/eco_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_ECO_REPORT=$(abspath $(ECO)/reports/eco.txt) \
	IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.05 \
	$(VIEWER) flow/common/eco_image.tcl > $(ECO)/image.log 2>&1 || { tail -20 $(ECO)/image.log; exit 1; }

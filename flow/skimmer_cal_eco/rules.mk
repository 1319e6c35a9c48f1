# Release 1.1: functional ECO of the routed top
# The patch in eco/ is applied to a copy of the sources. The patched top is synthesized, and
# its changed cones are copied into release 1.0's routed top, whose other cells stay where they
# are. The partition is 1.0's: its GDS, LEF and views.

ECO := $(BUILD)/skimmer_cal_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/cases/*.txt))

# Patched sources
$(eval $(call signature,$(ECO)/src.sha,$(ECO_PATCH) $(ECO_COPIED),))

$(ECO_SRC)/applied: $(ECO)/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch --forward --quiet < $(ECO_PATCH)
	@touch $@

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

# Edits of the routed database
# The changed cones are found by comparing the netlist of 1.0 with the patched one, cone end by
# cone end, and built from the patched netlist where the layout does not compute them already.
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_EDITS := $(ECO)/patch/edits.tcl
ECO_PATCH_REPORT := $(ECO)/patch/patch.json

$(ECO_EDITS) $(ECO_PATCH_REPORT) &: $(BUILD)/skimmer_cal_eco/synth/skimmer_cal_eco.v $(BUILD)/skimmer_cal/synth/skimmer_cal.v \
  $(SKIMMER_CAL_FINAL)/skimmer_cal.v flow/skimmer_cal_eco/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/skimmer_cal_eco/eco_patch.py --old $(BUILD)/skimmer_cal/synth/skimmer_cal.v \
	  --new $(BUILD)/skimmer_cal_eco/synth/skimmer_cal_eco.v --layout $(SKIMMER_CAL_FINAL)/skimmer_cal.v \
	  $(addprefix --lef ,$(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --tcl $(ECO_EDITS).new --report $(ECO_PATCH_REPORT) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@grep -v "changed u_" $(@D)/patch.log
	@mv -f $(ECO_EDITS).new $(ECO_EDITS)

# ECO stage on 1.0's routed database (after its timing ECO stage)
ECO_FINAL := $(ECO)/final
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL)/skimmer_cal_eco,.odb .def .gds .v .spef .sdc)
ECO_SETTINGS := ECO_ROUNDS=3 ECO_PLACED_SETUP_MARGIN=20 ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=3 ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl)

$(eval $(call signature,$(ECO)/stage.sha,$(ECO_EDITS) flow/skimmer_cal_eco/functional_eco.tcl tools/eco_hold_repair.tcl \
  flow/common/port_references.tcl flow/common/clock_cells.tcl $(SKIMMER_CAL_PLACE)/eco.odb,$(ECO_SETTINGS)))

$(ECO_FINAL_FILES) &: $(ECO)/stage.sha $(SKIMMER_CAL_FINAL_FILES)
	@mkdir -p $(ECO_FINAL) $(ECO)/reports
	@echo "functional ECO of skimmer_cal, log in $(ECO)/eco.log"
	$(call ORFS,skimmer_cal) run RUN_SCRIPT=$(abspath flow/skimmer_cal_eco/functional_eco.tcl) RUN_LOG_NAME_STEM=7_functional_eco \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_RESULTS=$(abspath $(ECO_FINAL)) ECO_REPORTS=$(abspath $(ECO)/reports) \
	  $(ECO_SETTINGS) > $(ECO)/eco.log 2>&1 || { tail -40 $(ECO)/eco.log; exit 1; }
	@grep "^functional eco:" $(ECO)/reports/eco.txt

.PHONY: synth-skimmer_cal_eco eco-patch-skimmer_cal final-skimmer_cal_eco
eco-patch-skimmer_cal: $(ECO_EDITS)
final-skimmer_cal_eco: $(ECO_FINAL_FILES)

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

doc/images/skimmer_cal_eco_cells.png: $(ECO_FINAL)/skimmer_cal_eco.def flow/skimmer_cal_eco/eco_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_ECO_REPORT=$(abspath $(ECO)/reports/eco.txt) \
	IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.05 \
	$(VIEWER) flow/skimmer_cal_eco/eco_image.tcl > $(ECO)/image.log 2>&1 || { tail -20 $(ECO)/image.log; exit 1; }

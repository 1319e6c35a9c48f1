# skimmer_cal build rules

LEVELS += place-skimmer_cal

# Partition views
# The top reads each chain_group copy as a macro, by the views of the partition's routed run:
# its LEF, its GDS and a Liberty view of each corner.
SKIMMER_CAL_PARTITION_VIEWS ?= $(BUILD)/chain_group/views
SKIMMER_CAL_PARTITION_LEF ?= $(SKIMMER_CAL_PARTITION_VIEWS)/chain_group.lef
SKIMMER_CAL_PARTITION_LIB ?= $(SKIMMER_CAL_PARTITION_VIEWS)/chain_group_SS.lib
SKIMMER_CAL_PARTITION_GDS ?= $(BUILD)/chain_group/final/chain_group.gds
SKIMMER_CAL_PARTITION_CORNER_LIBS = $(foreach corner,SS TT FF,$(SKIMMER_CAL_PARTITION_VIEWS)/chain_group_$(corner).lib)

# Synthesis
skimmer_cal_TOP := skimmer_cal
skimmer_cal_SOURCES := rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/skimmer_cal/*.sv))
skimmer_cal_INCLUDES :=
skimmer_cal_BLACKBOXES :=
skimmer_cal_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(SKIMMER_CAL_PARTITION_LIB)
skimmer_cal_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SKIMMER_CAL_PARTITION_LEF)
skimmer_cal_SDC := constraints/skimmer_cal_func.sdc
SKIMMER_CAL_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SKIMMER_CAL_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
skimmer_cal_SYNTH_LEFS := $(SKIMMER_CAL_TECH_LEF) $(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS)

$(eval $(call synthesis,skimmer_cal))

# Floorplan generation
# The generator reads the netlist and the views, finds the partitions, SRAMs and ports by query
# and writes the outline, macro and pin placement, port register regions and power grid.
SKIMMER_CAL_FLOORPLAN := $(BUILD)/skimmer_cal/floorplan
SKIMMER_CAL_FLOORPLAN_FILES := $(addprefix $(SKIMMER_CAL_FLOORPLAN)/,outline.mk macros.tcl pins.tcl regions.tcl pdn.tcl floorplan.json)
SKIMMER_CAL_FLOORPLAN_ARGS ?=
ODB_PYTHON = $(VIEWER_EXE) -python -no_splash -exit

$(SKIMMER_CAL_FLOORPLAN_FILES) &: $(BUILD)/skimmer_cal/synth/skimmer_cal.v flow/skimmer_cal/floorplan.py $(SKIMMER_CAL_PARTITION_LEF)
	@mkdir -p $(SKIMMER_CAL_FLOORPLAN)
	$(ODB_PYTHON) flow/skimmer_cal/floorplan.py --netlist $< --top skimmer_cal \
	  $(addprefix --lef ,$(SKIMMER_CAL_TECH_LEF) $(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS)) \
	  --out $(SKIMMER_CAL_FLOORPLAN) $(SKIMMER_CAL_FLOORPLAN_ARGS) > $(SKIMMER_CAL_FLOORPLAN)/floorplan.log 2>&1 \
	  || { tail -20 $(SKIMMER_CAL_FLOORPLAN)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(SKIMMER_CAL_FLOORPLAN)/floorplan.log

# Settings of the stock flow that must override the platform's
# The platform sets its own list of barred cells, so ours goes on the command line: cells without
# a scan twin, clock gates other than the instantiated ones, and SLVT, so that repairs keep its
# share where synthesis left it.
skimmer_cal_FLOW_SETTINGS = \
  PARTITION_VIEWS=$(abspath $(SKIMMER_CAL_PARTITION_VIEWS)) \
  PARTITION_LEF=$(abspath $(SKIMMER_CAL_PARTITION_LEF)) \
  PARTITION_GDS=$(abspath $(SKIMMER_CAL_PARTITION_GDS)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

SKIMMER_CAL_PLACE := $(BUILD)/skimmer_cal/place
SKIMMER_CAL_RESULTS := $(call RESULTS,skimmer_cal)
SKIMMER_CAL_REPORTS := $(call REPORTS,skimmer_cal)

# Floorplan: die, pins, macros, regions, scan flops, rows, taps and power grid
# The stock floorplan step repairs setup on wire-load estimates before anything is placed; a
# margin far below any slack stops it.
$(eval $(call stage,skimmer_cal,floorplan,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb,\
  $(BUILD)/skimmer_cal/synth/skimmer_cal.v $(skimmer_cal_SDC) $(SKIMMER_CAL_PARTITION_LEF) $(SKIMMER_CAL_PARTITION_CORNER_LIBS) \
  $(SKIMMER_CAL_FLOORPLAN_FILES) $(addprefix flow/skimmer_cal/,config.mk pins.tcl macro_place.tcl tapcell.tcl fastroute.tcl) flow/common/scan_swap.tcl,,\
  mkdir -p $(SKIMMER_CAL_RESULTS) && cp -f $(BUILD)/skimmer_cal/synth/skimmer_cal.v $(SKIMMER_CAL_RESULTS)/1_2_yosys.v && cp -f $(skimmer_cal_SDC) $(SKIMMER_CAL_RESULTS)/1_2_yosys.sdc,\
  SETUP_SLACK_MARGIN=-10000))

# Placement, scan stitching, port buffers, repair, detailed placement and timing repair
$(eval $(call stage,skimmer_cal,placed,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing,3_6_place_repair_timing.odb,\
  flow/skimmer_cal/global_place.tcl flow/common/scan_stitch.tcl flow/skimmer_cal/port_buffers.tcl flow/skimmer_cal/scan_enable_tree.tcl \
  flow/skimmer_cal/report_placed.tcl,\
  $(SKIMMER_CAL_PLACE)/floorplan.def))

# Clock tree, with timing repaired after it
# The tree is built at the slow corner alone; repair_after_tree.tcl then repairs at every corner.
$(eval $(call stage,skimmer_cal,cts,do-4_1_cts,4_cts.odb,\
  flow/common/clock_tree.tcl flow/common/clock_cells.tcl flow/common/clock_after_tree.tcl flow/skimmer_cal/clock_trunk.tcl \
  flow/skimmer_cal/clock_balance.tcl $(SKIMMER_CAL_PARTITION_VIEWS)/chain_group_SS.latency \
  flow/common/repair_after_tree.tcl flow/common/port_references.tcl flow/common/scan_reorder.tcl flow/common/bare_ports.tcl constraints/skimmer_cal_shift.sdc,\
  $(SKIMMER_CAL_PLACE)/placed.def,,\
  CORNERS= DONT_USE_CELLS='$(CLOCK_DONT_USE)',\
  $$(call ORFS,skimmer_cal) run RUN_SCRIPT=$(abspath flow/common/repair_after_tree.tcl) RUN_LOG_NAME_STEM=4_2_repair \
    > $(BUILD)/skimmer_cal/place/repair.log 2>&1 || { tail -40 $(BUILD)/skimmer_cal/place/repair.log; exit 1; }))

# Global and detailed routing, and fill
$(eval $(call stage,skimmer_cal,route,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,,\
  $(SKIMMER_CAL_PLACE)/cts.def))

# Final database, parasitics, reports and GDS, with the partition's GDS merged in
$(eval $(call stage,skimmer_cal,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.odb,\
  flow/common/report_final.tcl flow/skimmer_cal/final_report.tcl \
  $(SKIMMER_CAL_PARTITION_GDS),\
  $(SKIMMER_CAL_PLACE)/route.def,,,\
  $$(call ORFS,skimmer_cal) run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) RUN_LOG_NAME_STEM=6_timing \
    > $(BUILD)/skimmer_cal/place/final_timing.log 2>&1 || { tail -40 $(BUILD)/skimmer_cal/place/final_timing.log; exit 1; }))

# Hand-off files of the routed top, from the ECO stage
SKIMMER_CAL_FINAL := $(BUILD)/skimmer_cal/final
SKIMMER_CAL_FINAL_FILES := $(addprefix $(SKIMMER_CAL_FINAL)/skimmer_cal,.def .gds .v .spef .sdc)

$(SKIMMER_CAL_FINAL_FILES) &: $(SKIMMER_CAL_PLACE)/eco.def
	@mkdir -p $(SKIMMER_CAL_FINAL)
	cp -f $(SKIMMER_CAL_RESULTS)/6_eco.gds $(SKIMMER_CAL_FINAL)/skimmer_cal.gds
	cp -f $(SKIMMER_CAL_RESULTS)/6_eco.v $(SKIMMER_CAL_FINAL)/skimmer_cal.v
	cp -f $(SKIMMER_CAL_RESULTS)/6_eco.spef $(SKIMMER_CAL_FINAL)/skimmer_cal.spef
	cp -f $(SKIMMER_CAL_RESULTS)/6_eco.sdc $(SKIMMER_CAL_FINAL)/skimmer_cal.sdc
	cp -f $< $(SKIMMER_CAL_FINAL)/skimmer_cal.def

.PHONY: cts-skimmer_cal route-skimmer_cal final-skimmer_cal
cts-skimmer_cal: $(SKIMMER_CAL_PLACE)/cts.def
	@cat $(SKIMMER_CAL_REPORTS)/cts_wns.txt

route-skimmer_cal: $(SKIMMER_CAL_PLACE)/route.def

final-skimmer_cal: $(SKIMMER_CAL_FINAL_FILES)

.PHONY: place-skimmer_cal early-def-skimmer_cal grt-skimmer_cal image-skimmer_cal ir-sources-skimmer_cal
place-skimmer_cal: $(SKIMMER_CAL_PLACE)/placed.def
	@cat $(SKIMMER_CAL_REPORTS)/placed_cells.txt $(SKIMMER_CAL_REPORTS)/placed_wns.txt

# Placed DEF for the early sign-off run
early-def-skimmer_cal: $(BUILD)/skimmer_cal/early/skimmer_cal.def

$(BUILD)/skimmer_cal/early/skimmer_cal.def: $(SKIMMER_CAL_PLACE)/placed.def
	@mkdir -p $(@D)
	cp -f $< $@

# Global route of the placement: overflow, congestion report and the demand at each spine cut
SKIMMER_CAL_GRT := $(BUILD)/skimmer_cal/grt
SKIMMER_CAL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(skimmer_cal_MACRO_LIBS)

grt-skimmer_cal: $(SKIMMER_CAL_GRT)/spine_cuts.txt

$(SKIMMER_CAL_GRT)/spine_cuts.txt: $(SKIMMER_CAL_PLACE)/placed.def flow/skimmer_cal/global_route.tcl flow/skimmer_cal/fastroute.tcl flow/skimmer_cal/spine_cuts.py
	@mkdir -p $(@D)
	@echo "global route of skimmer_cal, log in $(@D)/grt.log"
	LIBERTY='$(SKIMMER_CAL_LIBERTY)' DATABASE=$(abspath $(SKIMMER_CAL_PLACE)/placed.odb) SDC=$(abspath $(SKIMMER_CAL_RESULTS)/3_place.sdc) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(abspath $(@D)) RESULT=$(abspath $(@D)/grt.odb) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(PNR) flow/skimmer_cal/global_route.tcl > $(@D)/grt.log 2>&1 || { tail -30 $(@D)/grt.log; exit 1; }
	@grep -A12 "Final congestion report" $(@D)/grt.log
	$(PYTHON) flow/skimmer_cal/spine_cuts.py --guides $(@D)/route.guide --floorplan $(SKIMMER_CAL_FLOORPLAN)/floorplan.json --report $@

# Layout pictures: the placement, and the congestion of a global route of it
SKIMMER_CAL_IMAGE_LEFS = $(SKIMMER_CAL_TECH_LEF) $(SKIMMER_CAL_CELL_LEFS) $(skimmer_cal_MACRO_LEFS)

image-skimmer_cal: doc/images/skimmer_cal_placed.png doc/images/skimmer_cal_congestion.png

doc/images/skimmer_cal_placed.png: $(SKIMMER_CAL_PLACE)/placed.def flow/common/save_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 \
	$(VIEWER) flow/common/save_image.tcl > $(SKIMMER_CAL_PLACE)/image.log 2>&1 || { tail -20 $(SKIMMER_CAL_PLACE)/image.log; exit 1; }

doc/images/skimmer_cal_congestion.png: $(SKIMMER_CAL_PLACE)/placed.def flow/common/save_image.tcl flow/skimmer_cal/fastroute.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 \
	IMAGE_HEATMAP='Routing Congestion' IMAGE_ROUTING_SETTINGS=$(abspath flow/skimmer_cal/fastroute.tcl) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(VIEWER) flow/common/save_image.tcl > $(SKIMMER_CAL_PLACE)/congestion_image.log 2>&1 || { tail -20 $(SKIMMER_CAL_PLACE)/congestion_image.log; exit 1; }

# Supply source points for the IR check, under each bump's pad on the M9 straps
# The sign-off configuration includes the file, so it is committed, and this target writes it
# again from the floorplan when the grid moves.
ir-sources-skimmer_cal: $(SKIMMER_CAL_PLACE)/floorplan.def flow/skimmer_cal/ir_sources.py
	$(PYTHON) flow/skimmer_cal/ir_sources.py --def $< --out signoff/skimmer_cal_sources.toml

# Picture of the routed top
image-routed-skimmer_cal: doc/images/skimmer_cal_routed.png

doc/images/skimmer_cal_routed.png: $(SKIMMER_CAL_FINAL)/skimmer_cal.def flow/common/save_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(SKIMMER_CAL_IMAGE_LEFS)' IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.25 \
	$(VIEWER) flow/common/save_image.tcl > $(SKIMMER_CAL_FINAL)/image.log 2>&1 || { tail -20 $(SKIMMER_CAL_FINAL)/image.log; exit 1; }

# ------------------------------------------------------------------------------------------------
# ECO stage
# Repairs what still fails after routing on the routed database and routes the change. Its
# files (6_eco.*) are the level's hand-off files, and a database with nothing failing is copied
# through unchanged.
SKIMMER_CAL_ECO_SETTINGS := ECO_ROUNDS=3 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=3 \
  ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl)

$(eval $(call stage,skimmer_cal,eco,run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_eco,6_eco.odb,\
  flow/common/eco.tcl flow/common/port_references.tcl flow/common/clock_cells.tcl tools/eco_hold_repair.tcl $(skimmer_cal_SDC) constraints/skimmer_cal_shift.sdc,\
  $(SKIMMER_CAL_PLACE)/final.def,,$(SKIMMER_CAL_ECO_SETTINGS)))

.PHONY: eco-skimmer_cal
eco-skimmer_cal: $(SKIMMER_CAL_PLACE)/eco.def
	@cat $(SKIMMER_CAL_REPORTS)/6_eco.txt

# Picture of the merged GDS of the top: the partitions' and SRAMs' layout inside, the top's grid
# drawn over it with a sparse stipple
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
.PHONY: image-gds-skimmer_cal
image-gds-skimmer_cal: doc/images/skimmer_cal_gds.png

doc/images/skimmer_cal_gds.png: $(SKIMMER_CAL_FINAL)/skimmer_cal.gds scripts/gds_image.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/gds_image.py --gds $< --out $@ --width 900

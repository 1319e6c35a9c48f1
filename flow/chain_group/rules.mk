# chain_group build rules

LEVELS += place-chain_group

# Synthesis
chain_group_TOP := chain_group
chain_group_SOURCES := rtl/skimmer_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chain_group/*.sv))
chain_group_INCLUDES :=
chain_group_BLACKBOXES :=
chain_group_MACROS := fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
chain_group_MACRO_LIBS := $(foreach macro,$(chain_group_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
chain_group_MACRO_LEFS := $(foreach macro,$(chain_group_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
chain_group_SDC := constraints/chain_group_func.sdc
CHAIN_GROUP_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
chain_group_SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS)

$(eval $(call synthesis,chain_group))

# Floorplan generation
# The die follows from the synthesized area, so it is sized again whenever the netlist changes.
CHAIN_GROUP_FLOORPLAN := $(BUILD)/chain_group/floorplan

# The generator rewrites a file only when its content changes.
$(addprefix $(CHAIN_GROUP_FLOORPLAN)/,floorplan.mk pins.tcl macros.tcl): $(CHAIN_GROUP_FLOORPLAN)/floorplan.done ;

$(CHAIN_GROUP_FLOORPLAN)/floorplan.done: $(BUILD)/chain_group/synth/chain_group.v flow/chain_group/floorplan.py
	$(PYTHON) flow/chain_group/floorplan.py --netlist $< --top chain_group \
	  $(addprefix --lef ,$(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS)) --out $(CHAIN_GROUP_FLOORPLAN)
	@touch $@

# Settings of the stock flow that live in the build folder or must override the platform's
# The platform sets its own list of barred cells, so ours goes on the command line. It bars
# the flops without a scan twin, the falling-edge and scan-less variants, clock gates other
# than the instantiated ones, and SLVT, so that repairs keep its share where synthesis left it.
# The clock tree is built in SLVT, which the repairs may not use.
CLOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*
FLOW_DONT_USE := $(CLOCK_DONT_USE) *_ASAP7_75t_SL

chain_group_FLOW_SETTINGS = \
  FLOORPLAN_SETTINGS=$(abspath $(CHAIN_GROUP_FLOORPLAN)/floorplan.mk) \
  FOOTPRINT_TCL=$(abspath $(CHAIN_GROUP_FLOORPLAN)/pins.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath $(CHAIN_GROUP_FLOORPLAN)/macros.tcl) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

CHAIN_GROUP_PLACE := $(BUILD)/chain_group/place
CHAIN_GROUP_RESULTS := $(call RESULTS,chain_group)

# Floorplan: die, rows, tracks, pins and macros
# The stock floorplan step repairs setup on wire-load estimates before anything is placed,
# which upsized a third of the cells in the first run; a margin far below any slack stops it.
$(eval $(call stage,chain_group,floorplan,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro,2_2_floorplan_macro.odb,\
  $(BUILD)/chain_group/synth/chain_group.v $(chain_group_SDC) flow/chain_group/config.mk $(CHAIN_GROUP_FLOORPLAN)/floorplan.mk \
  $(CHAIN_GROUP_FLOORPLAN)/pins.tcl $(CHAIN_GROUP_FLOORPLAN)/macros.tcl,,\
  mkdir -p $(CHAIN_GROUP_RESULTS) && cp -f $(BUILD)/chain_group/synth/chain_group.v $(CHAIN_GROUP_RESULTS)/1_2_yosys.v && cp -f $(chain_group_SDC) $(CHAIN_GROUP_RESULTS)/1_2_yosys.sdc,\
  SETUP_SLACK_MARGIN=-10000))

# Scan swap, then taps
$(eval $(call stage,chain_group,scan,do-2_3_floorplan_tapcell,2_3_floorplan_tapcell.odb,\
  flow/common/scan_swap.tcl flow/chain_group/tapcell.tcl,\
  $(CHAIN_GROUP_PLACE)/floorplan.def))

# Power grid
$(eval $(call stage,chain_group,grid,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,2_floorplan.odb,\
  flow/chain_group/pdn.tcl,\
  $(CHAIN_GROUP_PLACE)/scan.def))

# Global placement, then scan stitching
$(eval $(call stage,chain_group,global,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,\
  flow/common/scan_stitch.tcl,\
  $(CHAIN_GROUP_PLACE)/grid.def))

# Repair, detailed placement and timing repair
# The stock clock tree step starts from 3_place.odb, which the flow copies from before the
# timing repair, so the repaired database takes its place.
$(eval $(call stage,chain_group,placed,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing,3_6_place_repair_timing.odb,\
  flow/chain_group/report_placed.tcl,\
  $(CHAIN_GROUP_PLACE)/global.def,,,\
  cp -f $(CHAIN_GROUP_RESULTS)/3_6_place_repair_timing.odb $(CHAIN_GROUP_RESULTS)/3_place.odb))

# Clock tree, with timing repaired after it
# The tree is built at the slow corner alone; repair_after_tree.tcl then repairs at every corner.
$(eval $(call stage,chain_group,cts,do-4_1_cts,4_cts.odb,\
  flow/common/clock_tree.tcl flow/common/clock_cells.tcl flow/common/clock_after_tree.tcl flow/chain_group/clock_trunk.tcl \
  flow/chain_group/clock_balance.tcl flow/common/repair_after_tree.tcl flow/common/port_references.tcl flow/common/scan_reorder.tcl flow/common/bare_ports.tcl \
  constraints/chain_group_shift.sdc,\
  $(CHAIN_GROUP_PLACE)/placed.def,,\
  CORNERS= DONT_USE_CELLS='$(CLOCK_DONT_USE)',\
  $$(call ORFS,chain_group) run RUN_SCRIPT=$(abspath flow/common/repair_after_tree.tcl) RUN_LOG_NAME_STEM=4_2_repair \
    > $(BUILD)/chain_group/place/repair.log 2>&1 || { tail -40 $(BUILD)/chain_group/place/repair.log; exit 1; }))

# Global and detailed routing, and fill
$(eval $(call stage,chain_group,route,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,,\
  $(CHAIN_GROUP_PLACE)/cts.def))

# Final database, parasitics, reports and GDS
$(eval $(call stage,chain_group,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.odb,\
  flow/common/report_final.tcl ,\
  $(CHAIN_GROUP_PLACE)/route.def,,,\
  $$(call ORFS,chain_group) run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) RUN_LOG_NAME_STEM=6_timing \
    > $(BUILD)/chain_group/place/final_timing.log 2>&1 || { tail -40 $(BUILD)/chain_group/place/final_timing.log; exit 1; }))

.PHONY: cts-chain_group route-chain_group final-chain_group views-chain_group
cts-chain_group: $(CHAIN_GROUP_PLACE)/cts.def
	@cat $(call REPORTS,chain_group)/cts_wns.txt

route-chain_group: $(CHAIN_GROUP_PLACE)/route.def

# Hand-off files of the routed partition, from the ECO stage
CHAIN_GROUP_FINAL := $(BUILD)/chain_group/final
CHAIN_GROUP_FINAL_FILES := $(addprefix $(CHAIN_GROUP_FINAL)/chain_group,.def .gds .v .spef .sdc)
final-chain_group: $(CHAIN_GROUP_FINAL_FILES)

$(CHAIN_GROUP_FINAL_FILES) &: $(CHAIN_GROUP_PLACE)/eco.def
	@mkdir -p $(CHAIN_GROUP_FINAL)
	cp -f $(CHAIN_GROUP_RESULTS)/6_eco.gds $(CHAIN_GROUP_FINAL)/chain_group.gds
	cp -f $(CHAIN_GROUP_RESULTS)/6_eco.v $(CHAIN_GROUP_FINAL)/chain_group.v
	cp -f $(CHAIN_GROUP_RESULTS)/6_eco.spef $(CHAIN_GROUP_FINAL)/chain_group.spef
	cp -f $(CHAIN_GROUP_RESULTS)/6_eco.sdc $(CHAIN_GROUP_FINAL)/chain_group.sdc
	cp -f $< $(CHAIN_GROUP_FINAL)/chain_group.def

# Views for the top: the abstract LEF, and a Liberty view of each corner, each corner in a
# session of its own
CHAIN_GROUP_VIEWS := $(BUILD)/chain_group/views
CHAIN_GROUP_VIEW_CORNERS := SS TT FF
CHAIN_GROUP_LIBERTY_SS = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz,$(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
CHAIN_GROUP_LIBERTY_TT = $(subst _SS_,_TT_,$(CHAIN_GROUP_LIBERTY_SS))
CHAIN_GROUP_LIBERTY_FF = $(subst _SS_,_FF_,$(CHAIN_GROUP_LIBERTY_SS))

# $(call partition_views,FOLDER,DATABASE,SPEF,DEF) writes chain_group.lef and chain_group_CORNER.lib
# of a routed partition into FOLDER; the DEF stands for the routed files, which it is written with.
define partition_views
# The slow corner's session writes the LEF too
$(1)/chain_group.lef: $(1)/chain_group_SS.lib ;

# Each corner's session writes the clock latency from the pins too
$(1)/chain_group_%.latency: $(1)/chain_group_%.lib ;

$(1)/chain_group_%.lib: $(4) flow/chain_group/write_views.tcl flow/common/clock_cells.tcl $$(chain_group_SDC)
	@mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_LIBERTY='$$(CHAIN_GROUP_LIBERTY_$$*) $$(chain_group_MACRO_LIBS)' \
	DATABASE=$$(abspath $(2)) SPEF=$$(abspath $(3)) \
	LEVEL_SDC=$$(abspath $$(chain_group_SDC)) PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_LIB=$$(abspath $$@.new) \
	VIEW_LATENCY=$$(abspath $$(@D)/chain_group_$$*.latency) \
	$$(if $$(filter SS,$$*),VIEW_LEF=$$(abspath $$(@D)/chain_group.lef)) \
	$$(PNR) flow/chain_group/write_views.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -30 $$(@D)/views_$$*.log; exit 1; }
	mv -f $$@.new $$@
endef

views-chain_group: $(foreach corner,$(CHAIN_GROUP_VIEW_CORNERS),$(CHAIN_GROUP_VIEWS)/chain_group_$(corner).lib)
$(eval $(call partition_views,$(CHAIN_GROUP_VIEWS),$(CHAIN_GROUP_RESULTS)/6_eco.odb,$(CHAIN_GROUP_FINAL)/chain_group.spef,$(CHAIN_GROUP_FINAL)/chain_group.def))

.PHONY: place-chain_group early-def-chain_group
place-chain_group: $(CHAIN_GROUP_PLACE)/placed.def
	@cat $(call REPORTS,chain_group)/placed_cells.txt $(call REPORTS,chain_group)/placed_wns.txt

# Placed DEF for the early sign-off run
early-def-chain_group: $(BUILD)/chain_group/early/chain_group.def

$(BUILD)/chain_group/early/chain_group.def: $(CHAIN_GROUP_PLACE)/placed.def
	@mkdir -p $(@D)
	cp -f $< $@

# Layout picture
.PHONY: image-chain_group
image-chain_group: doc/images/chain_group_placed.png

doc/images/chain_group_placed.png: $(CHAIN_GROUP_PLACE)/placed.def flow/chain_group/image.tcl
	@mkdir -p $(@D)
	LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS)' \
	DEF=$(abspath $<) IMAGE=$(abspath $@) $(VIEWER) flow/chain_group/image.tcl > $(CHAIN_GROUP_PLACE)/image.log 2>&1

# Congestion of the placement, by a global route
.PHONY: congestion-chain_group
congestion-chain_group: $(CHAIN_GROUP_PLACE)/congestion.log

$(CHAIN_GROUP_PLACE)/congestion.log: $(CHAIN_GROUP_PLACE)/placed.def flow/chain_group/congestion.tcl
	DATABASE=$(abspath $(CHAIN_GROUP_PLACE)/placed.odb) REPORT=$(abspath $(CHAIN_GROUP_PLACE)/congestion.rpt) \
	  $(PNR) flow/chain_group/congestion.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv -f $@.new $@
	@grep -A12 "Final congestion report" $@ || tail -20 $@

# Picture of the routed partition
image-routed-chain_group: doc/images/chain_group_routed.png

doc/images/chain_group_routed.png: $(CHAIN_GROUP_FINAL)/chain_group.def flow/common/save_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS)' \
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.1 \
	$(VIEWER) flow/common/save_image.tcl > $(CHAIN_GROUP_FINAL)/image.log 2>&1 || { tail -20 $(CHAIN_GROUP_FINAL)/image.log; exit 1; }


# ------------------------------------------------------------------------------------------------
# ECO stage
# Repairs what still fails after routing on the routed database and routes the change. Its
# files (6_eco.*) are the level's hand-off files, and a database with nothing failing is copied
# through unchanged.
CHAIN_GROUP_ECO_SETTINGS := ECO_ROUNDS=3 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=3 \
  ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl)

$(eval $(call stage,chain_group,eco,run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_eco,6_eco.odb,\
  flow/common/eco.tcl flow/common/port_references.tcl flow/common/clock_cells.tcl tools/eco_hold_repair.tcl $(chain_group_SDC) constraints/chain_group_shift.sdc,\
  $(CHAIN_GROUP_PLACE)/final.def,,$(CHAIN_GROUP_ECO_SETTINGS)))

.PHONY: eco-chain_group
eco-chain_group: $(CHAIN_GROUP_PLACE)/eco.def
	@cat $(call REPORTS,chain_group)/6_eco.txt

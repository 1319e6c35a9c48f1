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
chain_group_FLOW_SETTINGS = \
  FLOORPLAN_SETTINGS=$(abspath $(CHAIN_GROUP_FLOORPLAN)/floorplan.mk) \
  FOOTPRINT_TCL=$(abspath $(CHAIN_GROUP_FLOORPLAN)/pins.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath $(CHAIN_GROUP_FLOORPLAN)/macros.tcl) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL* *_ASAP7_75t_SL'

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

.PHONY: place-chain_group early-def-chain_group
place-chain_group: $(CHAIN_GROUP_PLACE)/placed.def
	@cat $(call REPORTS,chain_group)/placed_cells.txt $(call REPORTS,chain_group)/placed_wns.txt

# Placed DEF for the early sign-off run
early-def-chain_group: $(BUILD)/chain_group/early/chain_group.def

$(BUILD)/chain_group/early/chain_group.def: $(CHAIN_GROUP_PLACE)/placed.def
	@mkdir -p $(@D)
	cp -f $< $@

# Abstract for the top: LEF and a Liberty view at the slow corner
.PHONY: abstract-chain_group
abstract-chain_group: $(BUILD)/chain_group/abstract/chain_group.lef

$(BUILD)/chain_group/abstract/chain_group.lef: $(CHAIN_GROUP_PLACE)/placed.def
	@mkdir -p $(@D)
	$(call ORFS,chain_group) do-generate_abstract > $(@D)/abstract.log 2>&1 || { tail -30 $(@D)/abstract.log; exit 1; }
	cp -f $(CHAIN_GROUP_RESULTS)/chain_group_typ.lib $(@D)/chain_group.lib
	cp -f $(CHAIN_GROUP_RESULTS)/chain_group.lef $@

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

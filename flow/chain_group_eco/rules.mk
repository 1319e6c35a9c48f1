# Release 1.2: functional ECO of the routed partition
# Release 1.2's sources are release 1.1's with eco/release_1_2.patch applied after 1.1's patch;
# only the partition changes. The patched partition is synthesized, and its changed cones are
# copied into release 1.0's routed partition (flow/common/eco.mk), whose other cells stay where
# they are. The top of release 1.2 is release 1.1's ECO top with this partition's views.

CHAIN_GROUP_ECO := $(BUILD)/chain_group_eco
CHAIN_GROUP_ECO_FINAL := $(CHAIN_GROUP_ECO)/final
CHAIN_GROUP_ECO_FINAL_FILES := $(addprefix $(CHAIN_GROUP_ECO_FINAL)/chain_group_eco,.odb .def .gds .v .spef .sdc)

# Synthesis of the patched partition
chain_group_eco_TOP := chain_group
chain_group_eco_SOURCES := $(addprefix $(RELEASE_1_2_SRC)/,$(chain_group_SOURCES))
chain_group_eco_INCLUDES :=
chain_group_eco_BLACKBOXES :=
chain_group_eco_MACRO_LIBS := $(chain_group_MACRO_LIBS)
chain_group_eco_SYNTH_LEFS := $(chain_group_SYNTH_LEFS)
chain_group_eco_SDC := $(chain_group_SDC)

$(chain_group_eco_SOURCES): $(RELEASE_1_2_SRC)/applied ;

$(eval $(call synthesis,chain_group_eco))

# Edits and ECO stage on 1.0's routed partition (after its timing ECO stage)
# 1.0's partition meets setup by 5.1 ps in the flow's own report after its ECO stage
# (6_eco.txt), so the routed rounds take paths under 3 ps only, which the change alone can
# have made worse; the placed repair takes those under 10 ps, to leave room for routing.
CHAIN_GROUP_ECO_SETTINGS := ECO_ROUNDS=3 ECO_PLACED_SETUP_MARGIN=10 ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=3 ECO_LOCK_REPAIRS=1 \
  ECO_HOLD_REPAIR_TCL=$(abspath tools/eco_hold_repair.tcl)
$(eval $(call functional_eco,chain_group_eco,chain_group,$(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS),$(CHAIN_GROUP_ECO_SETTINGS),eco12))

.PHONY: synth-chain_group_eco

# Views for the top, written as release 1.0's are
CHAIN_GROUP_ECO_VIEWS := $(CHAIN_GROUP_ECO)/views
$(eval $(call partition_views,$(CHAIN_GROUP_ECO_VIEWS),$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.odb,$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.spef,$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.def))

.PHONY: views-chain_group_eco
views-chain_group_eco: $(foreach corner,$(CHAIN_GROUP_VIEW_CORNERS),$(CHAIN_GROUP_ECO_VIEWS)/chain_group_$(corner).lib)

# The views' pins and outline equal release 1.0's, since the top is not changed
.PHONY: check-lef-chain_group_eco check-lef-chain_group_eco-fault
check-lef-chain_group_eco: $(CHAIN_GROUP_ECO_VIEWS)/chain_group.lef
	$(PYTHON) scripts/compare_lef.py --reference $(CHAIN_GROUP_VIEWS)/chain_group.lef --candidate $<

# The comparison fails on a copy of the view with one pin moved by a track
check-lef-chain_group_eco-fault: $(CHAIN_GROUP_ECO_VIEWS)/chain_group.lef
	@mkdir -p $(CHAIN_GROUP_ECO)/lef_fault
	@awk '/^  PIN / && !moved {pin = 1} pin && $$1 == "RECT" {$$2 = sprintf("%.3f", $$2 + 0.216); $$4 = sprintf("%.3f", $$4 + 0.216); moved = 1; pin = 0} {print}' \
	  $< > $(CHAIN_GROUP_ECO)/lef_fault/chain_group.lef
	@! cmp -s $< $(CHAIN_GROUP_ECO)/lef_fault/chain_group.lef || { echo "check-lef fault: FAIL: the copy was not altered"; exit 1; }
	@if $(PYTHON) scripts/compare_lef.py --reference $(CHAIN_GROUP_VIEWS)/chain_group.lef \
	  --candidate $(CHAIN_GROUP_ECO)/lef_fault/chain_group.lef; then echo "check-lef fault: FAIL: the altered copy passed"; exit 1; \
	else echo "check-lef fault: PASS: the altered copy failed"; fi

# Own checks of the ECO's layout
# The partition's checks run on the ECO's files, with reports of their own.
CHAIN_GROUP_ECO_CHECK_FILES := CHECKS=$(BUILD)/checks_1_2 \
  chain_group_CHECK_NETLISTS=$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.v \
  chain_group_CHECK_SPEF=$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.spef chain_group_CHECK_DATABASE=$(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.odb

.PHONY: check-implementation-chain_group_eco check-routed-chain_group_eco check-floorplan-chain_group_eco
check-implementation-chain_group_eco:
	$(MAKE) --no-print-directory $(CHAIN_GROUP_ECO_CHECK_FILES) check-implementation-chain_group

check-routed-chain_group_eco:
	$(PYTHON) scripts/check_routed.py --level chain_group --report $(CHAIN_GROUP_ECO)/reports/final_wns.txt \
	  --drc $(CHAIN_GROUP_ECO)/reports/drc.rpt

# The partition's utilization target (62% +- 3) is its placed database's, which 1.0's check reads.
# Routed, with the tree and the repairs, 1.0 holds 65.7%, so the ECO is held to that within half
# a point.
check-floorplan-chain_group_eco:
	$(PYTHON) scripts/check_floorplan.py --level chain_group --def $(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.def \
	  --config flow/chain_group/config.mk --utilization 65.7 --tolerance 0.5

# Picture of the ECO's cells, highlighted in the part of the partition that holds them
.PHONY: image-chain_group_eco
image-chain_group_eco: doc/images/chain_group_eco_cells.png

doc/images/chain_group_eco_cells.png: $(CHAIN_GROUP_ECO_FINAL)/chain_group_eco.def flow/common/eco_image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHAIN_GROUP_CELL_LEFS) $(chain_group_MACRO_LEFS)' \
	IMAGE_DEF=$(abspath $<) IMAGE_ECO_REPORT=$(abspath $(CHAIN_GROUP_ECO)/reports/eco.txt) \
	IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.05 \
	$(VIEWER) flow/common/eco_image.tcl > $(CHAIN_GROUP_ECO)/image.log 2>&1 || { tail -20 $(CHAIN_GROUP_ECO)/image.log; exit 1; }

# Skimmer-CAL top, layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
LEVEL_BUILD ?= $(abspath $(WORK_HOME)/..)
FLOORPLAN_DIR ?= $(LEVEL_BUILD)/floorplan
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/chain_group/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/chain_group.lef
PARTITION_GDS ?= $(PROJECT_DIR)/build/chain_group/final/chain_group.gds

# Design
export DESIGN_NAME = skimmer_cal
export DESIGN_NICKNAME = skimmer_cal
export PLATFORM = asap7
export VERILOG_FILES = $(LEVEL_BUILD)/synth/skimmer_cal.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/skimmer_cal_func.sdc

# Libraries
# Timing is at the slow corner, in the threshold voltages that synthesis mixes, RVT first for
# flops and clock buffers. The partition comes as its LEF, GDS and one timing view a corner.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_VIEWS)/chain_group_SS.lib
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Setup is repaired at the slow corner and hold at all three, each with the partition's view
# of that corner. The feedback SRAM's view is typical only and serves every corner.
export CORNERS = WC TC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_VIEWS)/chain_group_SS.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_VIEWS)/chain_group_TT.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PARTITION_VIEWS)/chain_group_FF.lib

# Floorplan
# Outline, macros, pins, regions and grid come from floorplan.py in the build folder. The flops
# are swapped for scan flops after the macros and regions, before the taps.
include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export FLOORPLAN_GENERATED = $(FLOORPLAN_DIR)

# Routing layers
# M7 is the highest signal layer and the only one over the partitions; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# Cells fill only the spine, at about a tenth of its area, so a low target density spreads them
# and leaves room between them for the bus.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Stitch the scan chains after global placement, then buffer the ports inside the port register
# regions. The top's own chains are the last 16 of the scan ports; the partitions have the rest.
export SCAN_CHAINS = 16
export SCAN_FIRST_CHAIN = 192
export SCAN_LONGEST = 600
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# scan_en gets a buffer tree of its own after the port buffers: a branch for each row of
# partitions, each port register bank and the rest of the spine, leaves of 24 scan enables.
export SCAN_ENABLE_BRANCH_CELL = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_LEAF_CELL = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_LEAF_SIZE = 24

# Repair timing after placement and report it
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_placed.tcl

# Global routing
# The repair after global routing works in the functional mode alone and may not use the delay
# cells, so it padded pt_in with chains of buffers (8,334 in run 022) where the repair after
# the tree and the ECO stage, in both modes, use one delay cell. Those two repair alone.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Clock tree
# clock_trunk.tcl builds the trunks by script: repeaters from each clock port to its mux at the
# spine centre, a root buffer after each mux, and for core_clk and smp_clk an H-tree to the
# partition pins with a segment to the top's registers of each column. The tree builder builds
# only below the trunks, in SLVT. clock_balance.tcl then pads each column's segment until the
# top's registers arrive with the partitions' registers, and pads pclk's and fb_clk's roots
# until their registers arrive with them too, counted from the muxes. Timing is repaired after
# the tree by our own step, which first reads the SDC again so that the port budgets count from
# the tree's mean arrival, and orders the scan chains by leaf clock net.
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_after_tree.tcl
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_REPEATER_SPACING = 100
export CLOCK_PAD_CELL = BUFx6f_ASAP7_75t_SL
export CLOCK_PAD_STEP = 12
export PARTITION_LATENCY = $(PARTITION_VIEWS)/chain_group_SS.latency
# Port register banks take offsets from the partitions' registers (ps at SS; pads of the same
# cells scale with the corner). The pass-through input bank goes early, for pt_in's hold
# against the register nearest the mean over the top's registers, from which the port budgets
# count, and the 120 ps block skew bounds how far. Run 022 measured pt_in hold at -10.8 ps in
# func and -25.7 ps in shift at FF with the input bank 60 ps early, which took 2.6 hold cells a
# bit, and with both banks 50 ps from the partitions, early and late, pt_in took 2.9 a bit.
# 95 ps early, with the output bank on time, took one delay cell a bit, and the block skew was
# 106 ps. The feedback input bank, on fb_clk, which no skew limit covers, goes further.
export CLOCK_BANK_OFFSETS = smp_clk:west_ports -95 smp_clk:east_ports 0 fb_clk:west_ports -100
CLOCK_CELLS = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 25 -max_slew 50 -sink_clustering_size 32 \
  -buf_list "$(foreach cell,$(CLOCK_CELLS),$(cell)_ASAP7_75t_SL)" -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/common/scan_reorder.tcl
export BARE_PORTS_TCL = $(PROJECT_DIR)/flow/common/bare_ports.tcl
export BARE_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SHIFT_SDC = $(PROJECT_DIR)/constraints/skimmer_cal_shift.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 8

# Port groups by mode and clock, with the SDCs' budgets in ps: inputs and their latest delay,
# then outputs and theirs. The repairs also time them against the register that each corner
# alone picks as the budgets' reference, as sign-off does.
export PORT_GROUPS = func smp_clk {pt_in*} 915 {pt_out*} 915 \
  func fb_clk {fb_data* fb_valid} 815 {} 0 \
  func core_clk {coef_ready} 370 {coef_data* coef_valid} 370 \
  func pclk {paddr* psel penable pwrite pwdata*} 5000 {prdata* pready pslverr irq} 5000 \
  shift scan_clk {pt_in* fb_data* fb_valid coef_ready paddr* psel penable pwrite pwdata* scan_in* core_rst_n smp_rst_n fb_rst_n presetn} 5000 \
    {pt_out* coef_data* coef_valid prdata* pready pslverr irq scan_out*} 5000

# Final reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# Slew margin for the repairs, which left the long scan_en nets at the limit
export SLEW_MARGIN = 10

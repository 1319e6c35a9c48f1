# chain_group layout settings

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = chain_group
export DESIGN_NICKNAME = chain_group
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/chain_group_func.sdc

# Libraries
# Synthesis mixes all three Vt flavours, so the flow reads all of their views. Timing is at the
# slow corner; the flow's own default would be the fast one.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Corners
# Setup is repaired at the slow corner and hold at all three. The SRAM views are typical only
# and serve every corner, with the derates of the SDC.
export CORNERS = WC TC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Floorplan
# The die comes from the floorplan generator (FLOORPLAN_SETTINGS), pins from its FOOTPRINT_TCL
# and macros from its MACRO_PLACEMENT_TCL, all in the build folder.
include $(FLOORPLAN_SETTINGS)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Scan swap and taps
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl

# Scan chains: two clock domains on the ports scan_in[23:0] and scan_out[23:0]
export SCAN_CHAINS = 24
export SCAN_FIRST_CHAIN = 0
export SCAN_LONGEST = 600

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
# Routability-driven placement at a target density a little above the 62% utilization.
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)report_placed.tcl

# Clock tree
# Timing is repaired after the tree by our own step, which first reads the SDC again so that
# the port budgets count from the tree's mean arrival. The SDC's path goes under a name of our
# own, since the flow unsets SDC_FILE by then.
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_after_tree.tcl

# Trunks and tree in SLVT
# A root buffer at each clock pin drives a trunk of double width and spacing to a tap; the tree
# builder builds from the taps. SLVT clock cells keep core_clk within its 250 ps from the pin at
# SS (about 325 ps in RVT, 250 in LVT, 210 in SLVT before routing), for a few hundred cells.
# smp_clk then gets pads of the same cells in front of its tap until its registers arrive with
# core_clk's.
export CLOCK_TRUNK_TCL = $(FLOW_DIR)clock_trunk.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)clock_balance.tcl
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_SL
export CLOCK_PAD_STEP = 20
CLOCK_CELLS = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 30 -max_slew 50 -sink_clustering_size 32 \
  -buf_list "$(foreach cell,$(CLOCK_CELLS),$(cell)_ASAP7_75t_SL)" -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/common/scan_reorder.tcl
export BARE_PORTS_TCL = $(PROJECT_DIR)/flow/common/bare_ports.tcl
export BARE_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SHIFT_SDC = $(PROJECT_DIR)/constraints/chain_group_shift.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 14

# Routing and final reports
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fake.*

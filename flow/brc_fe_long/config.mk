# Long-delay front end, placed once
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = brc_fe_long
export DESIGN_NICKNAME = brc_fe_long
export PLATFORM = asap7

# netlist and constraints
# Synthesis runs outside the stock flow; flow.mk hands its netlist over.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_ROOT)/constraints/brc_fe_long_func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan
# The growth is the base front end's. The first placement here gave 1.22
# (1535.7 / 1260.3 um2).
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_GROWTH = 1.21
# The delay SRAMs (33.6 um upright) stand as one pair near the band inputs,
# east of the windows of slices 0 and 2, and fill the core's height with no
# row under them. The wires between the two ends of the core cross the pair
# on M6, and global routing found room for them from this height up to the
# 41 um tried (run brc_fe_long-floorplan-1). The lowest core leaves the
# top the most height for its channels.
export FLOORPLAN_CORE_HEIGHT = 34.02
export MACRO_PAIR_CENTRES = 0.3
export FLOORPLAN_MARGIN = 1.08
# outline frozen after the floorplan trials, so that the top and its views keep it
export FLOORPLAN_CORE_WIDTH = 113.664
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_CLOCK_PORT = clk
export SCAN_CHAINS = 2
export SCAN_SPLIT = y
export SCAN_FAR_SIDE = left
export SCAN_COLUMN = 4
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
# reordered after the tree, runs of up to five flops, 5 um more wire a run
export SCAN_REORDER_WINDOW = 5
export SCAN_REORDER_WIRE = 5

# placement
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/brc_fe_long/pins.tcl
export PLACE_DENSITY = 0.62
# Hold is repaired with 10 ps in hand, as in the base front end, whose
# sign-off and flat timing read up to 9.8 ps below the flow at FF.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
# SRAM clocks from the root net, and hold repair with the HB delay cells
export SRAM_CLOCK_TAP_UP = 1
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_global_route.tcl
# Hold buffers beyond need go after global routing, where the end keeps the
# margin and 7 ps more.
export HOLD_TRIM_GUARD = 7
# SLVT is budgeted at 25% of the cells, under the cap of 28%: after global
# routing, SLVT cells with 10 ps of setup slack or more go back to LVT, the
# largest slack first, until the share is within it.
export SLVT_BUDGET_PCT = 25
export SLVT_RECOVERY_KEEP = 10
export GLOBAL_ROUTE_ADJUSTMENTS = M2-M3 0.25 M4-M6 0.10

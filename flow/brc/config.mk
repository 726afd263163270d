# Top level brc: five hardened partitions and the top's own logic

export PLATFORM    = asap7
export DESIGN_NAME = brc

BRC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# netlist, constraints and partition views come from flow/top.mk
export SYNTH_NETLIST_FILES = $(BRC_NETLIST)
export SDC_FILE            = $(BRC_SDC)
export FLOW_SDC            = $(BRC_SDC)
export SCAN_EN_FREE        = 1

# partitions
BRC_PARTITIONS = brc_fe brc_slice
export ADDITIONAL_LEFS = $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p).lef)

export ASAP7_USE_VT = LVT SLVT

export CORNER     = WC
export CORNERS    = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_fast.lib)
export ADDITIONAL_LIBS = $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_slow.lib)

# floorplan
export BRC_CHANNEL_X = 12
export BRC_CHANNEL_Y = 10
export BRC_WEST_MARGIN = 4.32
export BRC_DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BRC_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(BRC_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS    = $(BRC_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(BRC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(BRC_FLOW_DIR)/pdn_check.tcl

# scan: flops swapped after the floorplan, chains 10 and 11 stitched after
# global placement
export POST_FLOORPLAN_TCL = $(BRC_FLOW_DIR)/scan_swap.tcl
export SCAN_COLUMN        = 4

# drop analysis from the bump pads, in place of the flow's own
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(BRC_FLOW_DIR)/final_ir.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final GDS with the partitions' own; their SRAMs have no layout
export ADDITIONAL_GDS  = $(BRC_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# placement
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_LAST_GASP         = 1
export POST_GLOBAL_PLACE_TCL  = $(BRC_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(BRC_FLOW_DIR)/post_detail_place.tcl

# clock tree
# Port budgets count from the built tree, so setup and hold are repaired
# after the constraints are read again with the tree in place.
export PRE_CTS_TCL            = $(BRC_FLOW_DIR)/cts.tcl
# The front end's clock pin hangs straight on its root gate, whose edge there
# is 60 ps at SS. A 60 ps aim let that stand, so the branch had no cell to
# balance with and the front end's registers came 8 to 17 ps after the top's
# mean at SS. At 50 ps the tree puts a buffer behind that gate
# (run port-budgets-2).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BRC_FLOW_DIR)/post_cts.tcl
# hold margin: the worst that sign-off read below the flow at FF, 3.8 ps (a
# scan link from a port), plus 3 ps (run hold-correlation-1)
export HOLD_SLACK_MARGIN      = 7

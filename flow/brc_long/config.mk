# Top level of the long-delay derivative (brc_long): the base top's layout
# with brc_fe_long as u_fe and the released slices

export PLATFORM    = asap7
export DESIGN_NAME = brc_long

# The base top's scripts find every object by instance name, so the
# derivative takes them by path.
BRC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../brc)

# netlist, constraints and partition views come from flow/long.mk
export SYNTH_NETLIST_FILES = $(BRC_NETLIST)
export SDC_FILE            = $(BRC_SDC)
export FLOW_SDC            = $(BRC_SDC)
export SCAN_EN_FREE        = 1
# the partitions' input minimums with the guard, for the flow's repair alone
export BRC_PARTITION_GUARD := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/partition_guard.tcl

# partitions
BRC_PARTITIONS = brc_fe_long brc_slice
export ADDITIONAL_LEFS = $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p).lef)

export ASAP7_USE_VT = LVT SLVT

export CORNER     = WC
export CORNERS    = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_fast.lib)
export ADDITIONAL_LIBS = $(foreach p,$(BRC_PARTITIONS),$(BRC_VIEWS)/$(p)_slow.lib)

# floorplan
# The die is 270 um wide, set by the two slices and the vertical channel, so
# the horizontal channels are the only height that the top can give up. They
# are 27 rows (7.29 um), the row nearest the planned 7.4 um, which routed
# without overflow in the channel trial (run brc_long-channels-1): die
# 270.000 x 131.220 um.
export BRC_CHANNEL_X = 12
export BRC_CHANNEL_Y = 7.29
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
export POST_DETAIL_PLACE_TCL  = $(BRC_FLOW_DIR)/../brc_long/post_detail_place.tcl

# clock tree
# As in the base top: the tree is built on the partitions' tree views, and
# setup and hold are repaired after the constraints are read again with the
# tree in place. The 50 ps slew aim puts a buffer behind the front end's
# root gate, so that its branch can be balanced.
export PRE_CTS_TCL            = $(BRC_FLOW_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BRC_FLOW_DIR)/post_cts.tcl
# hold margin of the base top, which covers the worst gap seen between the
# flow and sign-off at FF
export HOLD_SLACK_MARGIN      = 7

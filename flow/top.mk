# Top level brc: the partitions' abstract views and the top's layout stages.
# Include after flow/flow.mk, whose synthesis and partition stages these
# depend on:
#   make -f flow/flow.mk -f flow/top.mk place-brc

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/..)
include $(TOP_ROOT)/tools/tools.mk

TOP_BUILD := $(TOP_ROOT)/build/flow
TOP_WORK := $(TOP_BUILD)/brc
TOP_RESULTS := $(TOP_WORK)/results/asap7/brc/base
# partition views, a folder for each stage that they are taken from
PARTITION_STAGE ?= final
TOP_VIEWS = $(TOP_WORK)/views/$(PARTITION_STAGE)
TOP_SYNTH := $(TOP_WORK)/synth
TOP_SDC := $(TOP_ROOT)/constraints/brc_func.sdc
TOP_STAMP := python3 $(TOP_FLOW_DIR)/stamp.py
TOP_THREADS ?= 4

.PHONY: FORCE
FORCE:

# partition views
# Each corner's Liberty is written in a session of its own, so that no view
# takes another corner's clock-to-output. scan_en is left free, so that the
# views keep its setup and hold checks for the shift mode. The top's layout
# takes them from the partitions' final stage; early checks take them from
# placement, into a folder of their own, so that neither overwrites the other.
PARTITIONS := brc_fe brc_slice
partition_db_place := 3_place
partition_db_cts := 4_cts
partition_db_route := 5_route
partition_db_final := 6_final
PARTITION_RESULTS = $(TOP_BUILD)/$(1)/results/asap7/$(1)/base
PARTITION_DB = $(call PARTITION_RESULTS,$(1))/$(partition_db_$(PARTITION_STAGE)).odb

corner_libs = $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
VIEW_LIBS_slow = $(call corner_libs,SS)
VIEW_LIBS_typ = $(call corner_libs,TT)
VIEW_LIBS_fast = $(call corner_libs,FF)

view_session = env ABSTRACT_NAME=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(TOP_VIEWS) SCAN_EN_FREE=1 \
  ABSTRACT_DB=$(call PARTITION_DB,$(1)) ABSTRACT_SPEF=$(basename $(call PARTITION_DB,$(1))).spef \
  ABSTRACT_SDC=$(TOP_ROOT)/constraints/$(1)_func.sdc \
  ABSTRACT_LIBS="$(VIEW_LIBS_$(2))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/abstract.tcl > $(TOP_VIEWS)/$(1)_$(2).log 2>&1

views-%: $(PARTITION_STAGE)-% FORCE
	@mkdir -p $(TOP_VIEWS)
	@$(TOP_STAMP) $(TOP_VIEWS)/$*.stamp \
	  --inputs $(call PARTITION_DB,$*) $(TOP_ROOT)/constraints/$*_func.sdc $(TOP_FLOW_DIR)/abstract.tcl \
	  --outputs $(TOP_VIEWS)/$*.lef $(TOP_VIEWS)/$*_slow.lib $(TOP_VIEWS)/$*_typ.lib $(TOP_VIEWS)/$*_fast.lib \
	  --settings "$(VIEW_LIBS_slow) $(VIEW_LIBS_typ) $(VIEW_LIBS_fast) scan_en free $(LAYOUT_GRADE)" \
	  '$(call view_session,$*,slow) && $(call view_session,$*,typ) && $(call view_session,$*,fast)'

views-brc: $(addprefix views-,$(PARTITIONS))
	@true

# layout stages of the stock flow
# Flops without a scan twin and latches stay barred, as in synthesis. They go
# on the command line because the platform sets DONT_USE_CELLS itself.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_VIEW_FILES = $(foreach p,$(PARTITIONS),$(TOP_VIEWS)/$(p).lef $(TOP_VIEWS)/$(p)_slow.lib $(TOP_VIEWS)/$(p)_fast.lib)
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/brc/config.mk WORK_HOME=$(TOP_WORK) \
  BRC_NETLIST=$(TOP_SYNTH)/netlist.v BRC_SDC=$(TOP_SDC) BRC_VIEWS=$(TOP_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_ARGS) NUM_CORES=$(TOP_THREADS)

TOP_FLOORPLAN_HOOKS = $(PNR_SETTINGS) $(addprefix $(TOP_FLOW_DIR)/brc/,outline.tcl floorplan.tcl pins.tcl pdn.tcl pdn_check.tcl scan_swap.tcl)
TOP_PLACE_HOOKS = $(PNR_SETTINGS) $(addprefix $(TOP_FLOW_DIR)/brc/,post_global_place.tcl spares.tcl gates.tcl scan_stitch.tcl post_detail_place.tcl) $(TOP_FLOW_DIR)/place_repair.tcl
TOP_CTS_HOOKS = $(addprefix $(TOP_FLOW_DIR)/brc/,cts.tcl post_cts.tcl) $(TOP_FLOW_DIR)/post_cts.tcl $(PNR_TREE_SETTINGS)
TOP_ROUTE_HOOKS =
TOP_FINAL_HOOKS = $(TOP_FLOW_DIR)/brc/final_ir.tcl

floorplan-brc: synth-brc views-brc FORCE
	@$(TOP_STAMP) $(TOP_WORK)/floorplan.stamp \
	  --inputs $(TOP_SYNTH)/netlist.v $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk $(TOP_FLOORPLAN_HOOKS) \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'mkdir -p $(TOP_RESULTS) && \
	   cp $(TOP_SYNTH)/netlist.v $(TOP_RESULTS)/1_2_yosys.v && \
	   cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	   $(TOP_FLOW_MAKE) do-1_synth do-floorplan'

place-brc: floorplan-brc FORCE
	@$(TOP_STAMP) $(TOP_WORK)/place.stamp \
	  --inputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk $(TOP_PLACE_HOOKS) \
	  --outputs $(TOP_RESULTS)/3_place.odb \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  '$(TOP_FLOW_MAKE) do-place'

# The tree balances against the partitions' clock insertion, so the views
# must come from their trees: PARTITION_STAGE=cts or later.
cts-brc: place-brc FORCE
	@$(TOP_STAMP) $(TOP_WORK)/cts.stamp \
	  --inputs $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk $(TOP_CTS_HOOKS) \
	  --outputs $(TOP_RESULTS)/4_cts.odb \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  '$(TOP_FLOW_MAKE) do-cts'

# routing, filler and the final database with its DEF and GDS
# The partitions' GDS come from their final stage, whatever stage the views
# were taken from.
TOP_PARTITION_GDS = $(foreach p,$(PARTITIONS),$(call PARTITION_RESULTS,$(p))/6_final.gds)

route-brc: cts-brc FORCE
	@$(TOP_STAMP) $(TOP_WORK)/route.stamp \
	  --inputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk $(TOP_ROUTE_HOOKS) \
	  --outputs $(TOP_RESULTS)/5_route.odb \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  '$(TOP_FLOW_MAKE) do-route'

final-brc: route-brc FORCE
	@$(TOP_STAMP) $(TOP_WORK)/final.stamp \
	  --inputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_PARTITION_GDS) $(TOP_FLOW_DIR)/brc/config.mk $(TOP_FINAL_HOOKS) \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  '$(TOP_FLOW_MAKE) BRC_PARTITION_GDS="$(TOP_PARTITION_GDS)" do-finish do-gds'

# figures, DEF and picture of the placed top
report-brc: place-brc FORCE
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/brc/report.tcl RUN_LOG_NAME_STEM=3_place_figures
	@cat $(TOP_WORK)/reports/asap7/brc/base/3_place_figures.rpt

report-cts-brc: cts-brc FORCE
	env BRC_STAGE=4_cts $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/brc/report.tcl RUN_LOG_NAME_STEM=4_cts_figures
	@cat $(TOP_WORK)/reports/asap7/brc/base/4_cts_figures.rpt

# core clock insertion and skew over all levels, from the tree stage on
BRC_STAGE ?= 4_cts
clocks-brc: FORCE
	env BRC_CLOCK_LIBS="$(VIEW_LIBS_slow) $(TOP_VIEWS)/brc_fe_slow.lib $(TOP_VIEWS)/brc_slice_slow.lib" \
	  BRC_CLOCK_DB=$(TOP_RESULTS)/$(BRC_STAGE).odb BRC_CLOCK_SDC=$(TOP_RESULTS)/$(BRC_STAGE).sdc \
	  BRC_CLOCK_SPEF=$(TOP_RESULTS)/$(BRC_STAGE).spef BRC_VIEWS=$(TOP_VIEWS) \
	  BRC_CLOCK_REPORT=$(TOP_WORK)/reports/asap7/brc/base/$(BRC_STAGE)_clocks.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/brc/clock_figures.tcl > $(TOP_WORK)/logs/asap7/brc/base/$(BRC_STAGE)_clocks.log 2>&1
	@cat $(TOP_WORK)/reports/asap7/brc/base/$(BRC_STAGE)_clocks.rpt

# feed points of the static drop, from the final DEF
power-sources-brc: final-brc FORCE
	cd $(TOP_ROOT) && python3 flow/brc/power_sources.py $(patsubst $(TOP_ROOT)/%,%,$(TOP_RESULTS))/6_final.def signoff/brc_power.toml

picture-brc: report-brc FORCE
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BRC_PARTITION_LEFS="$(filter %.lef,$(TOP_VIEW_FILES))" \
	  BRC_PICTURE_DEF=$(TOP_RESULTS)/3_place.def BRC_PICTURE_PNG=$(TOP_WORK)/brc_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/brc/picture.tcl

picture-routed-brc: final-brc FORCE
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BRC_PARTITION_LEFS="$(filter %.lef,$(TOP_VIEW_FILES))" \
	  BRC_PICTURE_DEF=$(TOP_RESULTS)/6_final.def BRC_PICTURE_PNG=$(TOP_WORK)/brc_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/brc/picture.tcl

# Top level of the long-delay derivative, brc_long: the partitions' views and
# the top's layout stages. Include after flow/flow.mk and flow/top.mk, whose
# synthesis, stamps and view libraries these use:
#   make place-brc_long

LONG_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LONG_ROOT := $(abspath $(LONG_FLOW_DIR)/..)
LONG_SOURCE := $(LONG_ROOT)/build/eco/src_long

LONG_BUILD := $(LONG_ROOT)/build/flow/brc_long
# A trial of the floorplan gets a work folder of its own (LONG_WORK), and
# shares the synthesis and the partition views of the main one.
LONG_WORK ?= $(LONG_BUILD)
LONG_RESULTS = $(LONG_WORK)/results/asap7/brc_long/base
LONG_REPORTS = $(LONG_WORK)/reports/asap7/brc_long/base
LONG_LOGS = $(LONG_WORK)/logs/asap7/brc_long/base
LONG_VIEWS = $(LONG_BUILD)/views/$(PARTITION_STAGE)
LONG_SYNTH := $(LONG_BUILD)/synth
LONG_SDC := $(LONG_ROOT)/constraints/brc_long_func.sdc
LONG_CONFIG := $(LONG_FLOW_DIR)/brc_long/config.mk
LONG_THREADS ?= $(TOP_THREADS)

# synthesis and equivalence of the top, from the derivative's copy of the
# RTL (flow/long_rtl.mk)
CLOCKS_brc_long = clk ring_clk
equiv-synth-brc_long: RTL_DIR = $(LONG_SOURCE)/rtl

# equivalence of the final netlist with the derivative's RTL
# The partitions are compared at their pins, as the top sees them.
equiv-brc_long: RTL_DIR = $(LONG_SOURCE)/rtl
equiv-brc_long: final-brc_long eco-source-long FORCE
	$(call equivalence,brc_long,$(RTL),$(LONG_RESULTS)/6_final.v,$(CLOCKS_brc_long),$(LONG_WORK)/equiv,--scan --boxes $(LONG_PARTITIONS))
	@tail -n 1 $(LONG_WORK)/equiv.log

# partition views
# The front end's views are written from its database at PARTITION_STAGE,
# each corner in a session of its own, as for the base. The slice is the
# signed-off one of release 1.3: its final views are copied from the base
# top's folder, whatever the stage, and never written again.
LONG_FE := brc_fe_long
LONG_FE_DB = $(call PARTITION_RESULTS,$(LONG_FE))/$(partition_db_$(PARTITION_STAGE)).odb
# A build without the final slice, as in CI, copies the base top's views of
# the placed slice instead (LONG_SLICE_STAGE=place), which the base's early
# check writes.
LONG_SLICE_STAGE ?= final
LONG_SLICE_VIEWS = $(foreach file,.lef _slow.lib _typ.lib _fast.lib,$(TOP_WORK)/views/$(LONG_SLICE_STAGE)/brc_slice$(file))
# With LONG_FE_STAGES=0 the front end's database is taken as it stands,
# without running its flow's stages first.
LONG_FE_STAGES ?= 1
LONG_FE_STEP = $(if $(filter 1,$(LONG_FE_STAGES)),$(PARTITION_STAGE)-$(LONG_FE))

long_view_session = env ABSTRACT_NAME=$(LONG_FE) ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(LONG_VIEWS) SCAN_EN_FREE=1 \
  ABSTRACT_DB=$(LONG_FE_DB) ABSTRACT_SPEF=$(basename $(LONG_FE_DB)).spef \
  ABSTRACT_SDC=$(LONG_ROOT)/constraints/$(LONG_FE)_func.sdc \
  ABSTRACT_LIBS="$(VIEW_LIBS_$(1))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -threads $(LONG_THREADS) -exit $(TOP_FLOW_DIR)/abstract.tcl > $(LONG_VIEWS)/$(LONG_FE)_$(1).log 2>&1

long-views-brc_fe_long: $(LONG_FE_STEP) FORCE
	@mkdir -p $(LONG_VIEWS)
	@$(TOP_STAMP) $(LONG_VIEWS)/$(LONG_FE).stamp \
	  --inputs $(LONG_FE_DB) $(LONG_ROOT)/constraints/$(LONG_FE)_func.sdc $(TOP_FLOW_DIR)/abstract.tcl \
	  --outputs $(foreach file,.lef _slow.lib _typ.lib _fast.lib,$(LONG_VIEWS)/$(LONG_FE)$(file)) \
	  --settings "$(VIEW_LIBS_slow) $(VIEW_LIBS_typ) $(VIEW_LIBS_fast) scan_en free $(LAYOUT_GRADE)" \
	  '$(call long_view_session,slow) && $(call long_view_session,typ) && $(call long_view_session,fast)'

long-views-brc_slice: FORCE
	@mkdir -p $(LONG_VIEWS)
	@$(TOP_STAMP) $(LONG_VIEWS)/brc_slice.stamp \
	  --inputs $(LONG_SLICE_VIEWS) \
	  --outputs $(foreach file,.lef _slow.lib _typ.lib _fast.lib,$(LONG_VIEWS)/brc_slice$(file)) \
	  --settings "slice views, $(LONG_SLICE_STAGE)" \
	  'cp $(LONG_SLICE_VIEWS) $(LONG_VIEWS)/'

views-brc_long: long-views-brc_fe_long long-views-brc_slice
	@true

# layout stages of the stock flow
LONG_PARTITIONS := $(LONG_FE) brc_slice
LONG_VIEW_FILES = $(foreach p,$(LONG_PARTITIONS),$(LONG_VIEWS)/$(p).lef $(LONG_VIEWS)/$(p)_slow.lib $(LONG_VIEWS)/$(p)_fast.lib)
# The slice's GDS is release 1.3's; the front end's comes from its final stage.
LONG_PARTITION_GDS = $(foreach p,$(LONG_PARTITIONS),$(call PARTITION_RESULTS,$(p))/6_final.gds)
# A channel height given on the command line goes into every stage's settings.
LONG_CHANNEL_ARG = $(if $(BRC_CHANNEL_Y),BRC_CHANNEL_Y=$(BRC_CHANNEL_Y))
LONG_SETTINGS = $(TOP_DONT_USE) $(LAYOUT_GRADE) $(LONG_CHANNEL_ARG)
LONG_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LONG_CONFIG) WORK_HOME=$(LONG_WORK) \
  BRC_NETLIST=$(LONG_SYNTH)/netlist.v BRC_SDC=$(LONG_SDC) BRC_VIEWS=$(LONG_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_ARGS) NUM_CORES=$(LONG_THREADS) $(LONG_CHANNEL_ARG)

# hooks of the base top, by path
LONG_HOOK_DIR := $(TOP_FLOW_DIR)/brc
LONG_GUARD := $(LONG_FLOW_DIR)/brc_long/partition_guard.tcl
LONG_FLOORPLAN_HOOKS = $(PNR_SETTINGS) $(addprefix $(LONG_HOOK_DIR)/,outline.tcl floorplan.tcl pins.tcl pdn.tcl pdn_check.tcl scan_swap.tcl) $(LONG_GUARD)
LONG_PLACE_HOOKS = $(PNR_SETTINGS) $(addprefix $(LONG_HOOK_DIR)/,post_global_place.tcl spares.tcl gates.tcl scan_stitch.tcl post_detail_place.tcl) $(TOP_FLOW_DIR)/place_repair.tcl $(LONG_FLOW_DIR)/brc_long/post_detail_place.tcl
LONG_CTS_HOOKS = $(addprefix $(LONG_HOOK_DIR)/,cts.tcl post_cts.tcl) $(TOP_FLOW_DIR)/post_cts.tcl $(PNR_TREE_SETTINGS) $(LONG_SDC) $(LONG_GUARD)
LONG_FINAL_HOOKS = $(LONG_HOOK_DIR)/final_ir.tcl

floorplan-brc_long: synth-brc_long views-brc_long FORCE
	@$(TOP_STAMP) $(LONG_WORK)/floorplan.stamp \
	  --inputs $(LONG_SYNTH)/netlist.v $(LONG_SDC) $(LONG_VIEW_FILES) $(LONG_CONFIG) $(LONG_FLOORPLAN_HOOKS) \
	  --outputs $(LONG_RESULTS)/2_floorplan.odb \
	  --settings "$(LONG_SETTINGS)" \
	  'mkdir -p $(LONG_RESULTS) && \
	   cp $(LONG_SYNTH)/netlist.v $(LONG_RESULTS)/1_2_yosys.v && \
	   cp $(LONG_SDC) $(LONG_RESULTS)/1_2_yosys.sdc && \
	   $(LONG_FLOW_MAKE) do-1_synth do-floorplan'

place-brc_long: floorplan-brc_long FORCE
	@$(TOP_STAMP) $(LONG_WORK)/place.stamp \
	  --inputs $(LONG_RESULTS)/2_floorplan.odb $(LONG_RESULTS)/2_floorplan.sdc $(LONG_VIEW_FILES) $(LONG_CONFIG) $(LONG_PLACE_HOOKS) \
	  --outputs $(LONG_RESULTS)/3_place.odb \
	  --settings "$(LONG_SETTINGS)" \
	  '$(LONG_FLOW_MAKE) do-place'

# The tree balances against the partitions' clock insertion, so the front
# end's views must come from its tree: PARTITION_STAGE=cts or later.
cts-brc_long: place-brc_long FORCE
	@$(TOP_STAMP) $(LONG_WORK)/cts.stamp \
	  --inputs $(LONG_RESULTS)/3_place.odb $(LONG_RESULTS)/3_place.sdc $(LONG_VIEW_FILES) $(LONG_CONFIG) $(LONG_CTS_HOOKS) \
	  --outputs $(LONG_RESULTS)/4_cts.odb \
	  --settings "$(LONG_SETTINGS)" \
	  '$(LONG_FLOW_MAKE) do-cts'

route-brc_long: cts-brc_long FORCE
	@$(TOP_STAMP) $(LONG_WORK)/route.stamp \
	  --inputs $(LONG_RESULTS)/4_cts.odb $(LONG_RESULTS)/4_cts.sdc $(LONG_VIEW_FILES) $(LONG_CONFIG) \
	  --outputs $(LONG_RESULTS)/5_route.odb \
	  --settings "$(LONG_SETTINGS)" \
	  '$(LONG_FLOW_MAKE) do-route'

# routing, filler and the final database with its DEF and GDS
final-brc_long: route-brc_long FORCE
	@$(TOP_STAMP) $(LONG_WORK)/final.stamp \
	  --inputs $(LONG_RESULTS)/5_route.odb $(LONG_RESULTS)/5_route.sdc $(LONG_PARTITION_GDS) $(LONG_CONFIG) $(LONG_FINAL_HOOKS) \
	  --outputs $(LONG_RESULTS)/6_final.odb $(LONG_RESULTS)/6_final.def $(LONG_RESULTS)/6_final.gds \
	  --settings "$(LONG_SETTINGS)" \
	  '$(LONG_FLOW_MAKE) BRC_PARTITION_GDS="$(LONG_PARTITION_GDS)" do-finish do-gds'

# figures, DEF and picture of the placed top
report-brc_long: place-brc_long FORCE
	$(LONG_FLOW_MAKE) run RUN_SCRIPT=$(LONG_HOOK_DIR)/report.tcl RUN_LOG_NAME_STEM=3_place_figures
	@cat $(LONG_REPORTS)/3_place_figures.rpt

report-cts-brc_long: cts-brc_long FORCE
	env BRC_STAGE=4_cts $(LONG_FLOW_MAKE) run RUN_SCRIPT=$(LONG_HOOK_DIR)/report.tcl RUN_LOG_NAME_STEM=4_cts_figures
	@cat $(LONG_REPORTS)/4_cts_figures.rpt

# global route of the placed top, with the flow's layer settings, and the
# use of the channels' tracks
channels-brc_long: place-brc_long FORCE
	$(LONG_FLOW_MAKE) run RUN_SCRIPT=$(LONG_FLOW_DIR)/brc_long/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial
	python3 $(LONG_FLOW_DIR)/brc_long/channel_use.py $(LONG_RESULTS)/3_route_trial.guide $(LONG_RESULTS)/3_route_trial.outline \
	  > $(LONG_REPORTS)/3_channels.rpt
	@cat $(LONG_REPORTS)/3_channels.rpt

# core clock insertion and skew over all levels, from the tree stage on
# The base's script takes the partitions by their master names, so the
# derivative's names are passed to it.
LONG_STAGE ?= 4_cts
clocks-brc_long: FORCE
	env BRC_CLOCK_LIBS="$(VIEW_LIBS_slow) $(foreach p,$(LONG_PARTITIONS),$(LONG_VIEWS)/$(p)_slow.lib)" \
	  BRC_CLOCK_DB=$(LONG_RESULTS)/$(LONG_STAGE).odb BRC_CLOCK_SDC=$(LONG_RESULTS)/$(LONG_STAGE).sdc \
	  BRC_CLOCK_SPEF=$(LONG_RESULTS)/$(LONG_STAGE).spef BRC_VIEWS=$(LONG_VIEWS) BRC_PARTITION_MASTERS="$(LONG_PARTITIONS)" \
	  BRC_CLOCK_REPORT=$(LONG_REPORTS)/$(LONG_STAGE)_clocks.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_EXE) -threads $(LONG_THREADS) -exit $(LONG_FLOW_DIR)/brc_long/clock_figures.tcl > $(LONG_LOGS)/$(LONG_STAGE)_clocks.log 2>&1
	@cat $(LONG_REPORTS)/$(LONG_STAGE)_clocks.rpt

# feed points of the static drop, from the final DEF
power-sources-brc_long: final-brc_long FORCE
	cd $(LONG_ROOT) && python3 flow/brc/power_sources.py $(patsubst $(LONG_ROOT)/%,%,$(LONG_RESULTS))/6_final.def signoff/brc_long_power.toml

# pictures of the placed and the routed top
long_picture = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  BRC_PARTITION_LEFS="$(foreach p,$(LONG_PARTITIONS),$(LONG_VIEWS)/$(p).lef)" \
  BRC_PICTURE_DEF=$(1) BRC_PICTURE_PNG=$(2) \
  QT_QPA_PLATFORM=offscreen openroad -threads $(LONG_THREADS) -exit $(TOP_FLOW_DIR)/brc/picture.tcl

picture-brc_long: report-brc_long FORCE
	$(call long_picture,$(LONG_RESULTS)/3_place.def,$(LONG_WORK)/brc_long_place.png)

picture-routed-brc_long: final-brc_long FORCE
	$(call long_picture,$(LONG_RESULTS)/6_final.def,$(LONG_WORK)/brc_long_routed.png)

# the top's share of the window paths against its budget
window-budget-brc_long: place-brc_long FORCE
	$(LONG_FLOW_MAKE) run RUN_SCRIPT=$(LONG_FLOW_DIR)/brc_long/window_budget.tcl RUN_LOG_NAME_STEM=3_window_budget
	@cat $(LONG_REPORTS)/3_place_window_budget.rpt

# the partitions' guard for the top's repair
# From the routed top's hold slack at every partition input and the flat arrivals
# there (make port-arrivals ARRIVALS_TOP=brc_long), on a signed-off build:
#   make partition-guard-brc_long GUARD_ARRIVALS=DIR/pins.tsv GUARD_RUN=NAME
# It writes flow/brc_long/partition_guard.tcl, which is committed.
partition-slack-brc_long: final-brc_long FORCE
	$(LONG_FLOW_MAKE) run RUN_SCRIPT=$(LONG_FLOW_DIR)/brc_long/partition_pin_slack.tcl RUN_LOG_NAME_STEM=6_partition_pin_slack
	@wc -l $(LONG_REPORTS)/6_partition_pin_slack.tsv

GUARD_ARRIVALS ?= $(LONG_ROOT)/build/arrivals/pins.tsv
partition-guard-brc_long: partition-slack-brc_long FORCE
	@test -n "$(GUARD_RUN)" || { echo "partition-guard-brc_long: name the run with GUARD_RUN"; exit 1; }
	python3 -B $(LONG_FLOW_DIR)/brc_long/partition_guard.py --arrivals $(GUARD_ARRIVALS) \
	  --slack $(LONG_REPORTS)/6_partition_pin_slack.tsv --source $(GUARD_RUN) --out $(LONG_GUARD)

# placement check, after global and after detailed placement, with the
# top's die margin as its core margin
long_place_check = $(LONG_FLOW_MAKE) run OPENROAD_EXE=$(OPEN_ROAD) RUN_SCRIPT=$(PLACE_CHECK) \
  RUN_LOG_NAME_STEM=$(firstword $(subst ., ,$(1)))_check CHECK_DEF=$(LONG_RESULTS)/$(1) \
  CHECK_CORE_MARGIN='$$(BRC_DIE_MARGIN)'
check-place-brc_long: report-brc_long FORCE
	@$(STAMP) $(LONG_WORK)/place_def.stamp \
	  --inputs $(LONG_RESULTS)/3_3_place_gp.odb \
	  --outputs $(LONG_RESULTS)/3_3_place_gp.odb.def \
	  --settings "global placement DEF" \
	  '$(LONG_FLOW_MAKE) 3_3_place_gp.odb.def'
	$(call long_place_check,3_3_place_gp.odb.def)
	$(call long_place_check,3_place.def)

# seeded DRC runs of the top and the windows that they cover
# Sign-off's drc check draws 76 of the top's 378 windows, and a seed draws
# others. Each seed gets a run of its own, one after another, and the cover
# reads those runs with the whole runs of both grades. A seed list holds for
# one layout only, since the draw depends on the layout as well.
LONG_DRC_SEEDS ?= 2 1
LONG_DRC_THREADS ?= 2
LONG_DRC_OUT ?= $(LONG_ROOT)/build/so
LONG_DRC_RUNS ?= $(LONG_DRC_OUT)/brc_long $(LONG_DRC_OUT)/brc_long_fast \
  $(foreach seed,$(LONG_DRC_SEEDS),$(LONG_DRC_OUT)/drc-brc_long-seed$(seed))
LONG_DRC_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(foreach p,$(LONG_PARTITIONS),$(LONG_VIEWS)/$(p).lef)

drc-seeds-brc_long: FORCE
	@mkdir -p $(LONG_DRC_OUT)
	@cd $(LONG_ROOT) && failed=; for seed in $(LONG_DRC_SEEDS); do \
	  log=$(LONG_DRC_OUT)/drc-brc_long-seed$$seed.log; \
	  signoff run signoff/brc_long.toml --only drc --seed $$seed -j $(LONG_DRC_THREADS) \
	    --out $(LONG_DRC_OUT)/drc-brc_long-seed$$seed > $$log 2>&1; \
	  echo "seed $$seed: $$(grep '^SIGNOFF ' $$log | tail -n 1)"; \
	  grep -q '^SIGNOFF PARTIAL ' $$log || failed="$$failed $$seed"; \
	done; [ -z "$$failed" ] || { echo "drc not passed with seeds$$failed"; exit 1; }

drc-cover-brc_long: FORCE
	python3 $(LONG_FLOW_DIR)/drc_cover.py $(LONG_DRC_RUNS) --lef $(LONG_DRC_LEFS) \
	  --block $(foreach p,$(LONG_PARTITIONS),$(p)=$(call PARTITION_RESULTS,$(p))/6_final.def)

# Long-delay front end (brc_fe_long): the rules beyond flow/flow.mk's
# pattern rules, which run its synthesis and layout stages from
# flow/brc_fe_long/config.mk and constraints/brc_fe_long_func.sdc.
# Include after flow/flow.mk and flow/top.mk.

LONG_FE := brc_fe_long
CLOCKS_brc_fe_long = clk

# equivalence with the derivative's copy of the RTL, as its synthesis reads
equiv-synth-brc_fe_long equiv-place-brc_fe_long: RTL_DIR = $(ROOT)/build/eco/src_long/rtl
equiv-synth-brc_fe_long equiv-place-brc_fe_long: eco-source-long

# views for the long-delay top
# The top takes them from its own folder, one for each partition stage, as
# the base top does. Each corner is written in a session of its own.
LONG_FE_VIEWS = $(BUILD)/brc_long/views/$(PARTITION_STAGE)
LONG_FE_DB = $(call RESULTS,$(LONG_FE))/$(partition_db_$(PARTITION_STAGE)).odb
long_fe_view = env ABSTRACT_NAME=$(LONG_FE) ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(LONG_FE_VIEWS) SCAN_EN_FREE=1 \
  ABSTRACT_DB=$(LONG_FE_DB) ABSTRACT_SPEF=$(basename $(LONG_FE_DB)).spef \
  ABSTRACT_SDC=$(ROOT)/constraints/$(LONG_FE)_func.sdc \
  ABSTRACT_LIBS="$(VIEW_LIBS_$(1))" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -threads $(TOP_THREADS) -exit $(FLOW_DIR)/abstract.tcl > $(LONG_FE_VIEWS)/$(LONG_FE)_$(1).log 2>&1

views-brc_fe_long: $(PARTITION_STAGE)-brc_fe_long FORCE
	@mkdir -p $(LONG_FE_VIEWS)
	@$(STAMP) $(LONG_FE_VIEWS)/$(LONG_FE).stamp \
	  --inputs $(LONG_FE_DB) $(ROOT)/constraints/$(LONG_FE)_func.sdc $(FLOW_DIR)/abstract.tcl \
	  --outputs $(foreach file,.lef _slow.lib _typ.lib _fast.lib,$(LONG_FE_VIEWS)/$(LONG_FE)$(file)) \
	  --settings "$(VIEW_LIBS_slow) $(VIEW_LIBS_typ) $(VIEW_LIBS_fast) scan_en free $(LAYOUT_GRADE)" \
	  '$(call long_fe_view,slow) && $(call long_fe_view,typ) && $(call long_fe_view,fast)'

# placement check, after global and after detailed placement
check-place-brc_fe_long: report-brc_fe_long FORCE
	@$(call place_def,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE))
	$(call place_check,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE),3_3_place_gp.odb.def)
	$(call place_check,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE),3_place.def)

# picture of the routed front end
picture-routed-brc_fe_long: FORCE
	mkdir -p $(ROOT)/doc/figures
	env PICTURE_DEF=$(call RESULTS,$(LONG_FE))/6_final.def PICTURE_PNG=$(ROOT)/doc/figures/$(LONG_FE)_routed.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/save_image.tcl

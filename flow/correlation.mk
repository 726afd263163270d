# Hold slack of the flow's final layouts against sign-off's and the flat hierarchy.
# Include after flow/flow.mk and flow/top.mk. Another build than this one
# is named by CORRELATION_BUILD, and is only read:
#   make -j 2 hold-correlation
#   make -j 2 hold-correlation CORRELATION_BUILD=/path/of/a/build
#   make -j 2 hold-correlation CORRELATION_REVISION=long CORRELATION_PERIOD_PS=889

CORRELATION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CORRELATION_BUILD ?= $(ROOT)/build

# revision and grade
# CORRELATION_REVISION=long takes the long-delay derivative's top and front
# end with the released slice. CORRELATION_PERIOD_PS sets the sessions' core
# period and the grade of the sign-off runs compared (the fast configurations
# at 889 ps). Without it the sessions keep the layout's period and the base
# grade's runs, as the base's records were made.
CORRELATION_REVISION ?= base
ifeq ($(filter base long,$(CORRELATION_REVISION)),)
$(error CORRELATION_REVISION is base or long, not '$(CORRELATION_REVISION)')
endif
CORRELATION_PERIOD_PS ?=
CORRELATION_LONG := $(filter long,$(CORRELATION_REVISION))
CORRELATION_TOP := $(if $(CORRELATION_LONG),brc_long,brc)
CORRELATION_FRONT_END := $(if $(CORRELATION_LONG),brc_fe_long,brc_fe)
CORRELATION_PARTITIONS := $(if $(CORRELATION_LONG),$(LONG_PARTITIONS),$(PARTITIONS))
correlation_config = $(1)$(if $(filter 889,$(CORRELATION_PERIOD_PS)),_fast)
CORRELATION_PERIOD_SETTING := $(if $(CORRELATION_PERIOD_PS), CORE_PERIOD_PS=$(CORRELATION_PERIOD_PS))
CORRELATION_VARIANT := $(if $(CORRELATION_LONG),/long)$(if $(CORRELATION_PERIOD_PS),/$(CORRELATION_PERIOD_PS))
CORRELATION_SCRIPT_OPTIONS := $(if $(CORRELATION_LONG), --top $(CORRELATION_TOP))$(if $(CORRELATION_PERIOD_PS), \
  --period-ps $(CORRELATION_PERIOD_PS) --signoff-configs $(foreach level,$(CORRELATION_TOP) $(CORRELATION_PARTITIONS),$(level)=$(call correlation_config,$(level))))

CORRELATION_OUT ?= $(abspath $(BUILD)/../correlation)$(if $(filter-out $(ROOT)/build,$(CORRELATION_BUILD)),/$(notdir $(CORRELATION_BUILD)))$(CORRELATION_VARIANT)
CORRELATION_SO ?= $(CORRELATION_BUILD)/so
CORRELATION_THREADS ?= 2
CORRELATION_SDC_DIR ?= $(ROOT)/constraints

CORRELATION_LEVELS := brc_slice $(CORRELATION_FRONT_END) $(CORRELATION_TOP)
CORRELATION_MODES := func shift
CORRELATION_CORNERS := SS TT FF
CORRELATION_BLOCKS := u_fe u_slice0 u_slice1 u_slice2 u_slice3
correlation_block_level = $(if $(filter u_fe,$(1)),$(CORRELATION_FRONT_END),brc_slice)

# the flow's results and the partitions' views, as this build names them, in the build read
correlation_path = $(patsubst $(ROOT)/build/%,$(CORRELATION_BUILD)/%,$(1))
correlation_results = $(call correlation_path,$(if $(filter brc,$(1)),$(TOP_RESULTS),$(call RESULTS,$(1))))
CORRELATION_VIEWS = $(call correlation_path,$(if $(CORRELATION_LONG),$(LONG_BUILD),$(TOP_WORK))/views/final)

# libraries
# The flow times with the LVT and SLVT views of each corner, and the top with
# the partitions' views of the same corner. Sign-off reads the RVT views too.
correlation_role_SS := slow
correlation_role_TT := typ
correlation_role_FF := fast
partition_view_libs = $(foreach partition,$(or $(3),$(PARTITIONS)),$(1)/$(partition)_$(correlation_role_$(2)).lib)
correlation_view_libs = $(if $(filter $(CORRELATION_TOP),$(1)),$(call partition_view_libs,$(CORRELATION_VIEWS),$(2),$(CORRELATION_PARTITIONS)))
correlation_flow_libs = $(call corner_libs,$(2)) $(call correlation_view_libs,$(1),$(2))
correlation_kit_libs = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
correlation_signoff_libs = $(call correlation_kit_libs,$(2)) $(call correlation_view_libs,$(1),$(2))

# Sign-off's layout is read as its DEF, with the kit's LEFs and the partitions' own.
CORRELATION_PLATFORM := $(FLOW_HOME)/platforms/asap7
CORRELATION_KIT_LEFS = $(CORRELATION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(CORRELATION_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CORRELATION_PLATFORM)/lef/fakeregfile_64x64.lef $(CORRELATION_PLATFORM)/lef/fakeregfile_128x64.lef
correlation_lefs = $(CORRELATION_KIT_LEFS) $(if $(filter $(CORRELATION_TOP),$(1)),$(foreach partition,$(CORRELATION_PARTITIONS),$(CORRELATION_VIEWS)/$(partition).lef))

# $(call hold_session,TSV,LIBS,SDC,SETTINGS)
hold_session = mkdir -p $(dir $(1)) && env HOLD_TSV=$(1) HOLD_LIBS="$(2)" HOLD_SDC=$(3) $(4) \
  $(PNR_EXE) -threads $(CORRELATION_THREADS) -exit $(CORRELATION_DIR)/hold_correlation.tcl > $(basename $(1)).log 2>&1

# one level alone: the flow's database and SPEF, then sign-off's layout and extraction
# The sessions on sign-off's layout time the inputs of a gate that carry one
# signal one by one, as sign-off does. With the program's default they read
# the top's coef_high[30] 7.5 ps worse, through an AO32 whose A2 and A3 share
# a net, and the worst hold of brc at TT 0.93 ps off (run
# hold-correlation-3). The flow's and the flat sessions keep the default,
# which the flow's repair and the flat check see.
define correlation_level
$(CORRELATION_OUT)/flow/$(1)/$(2)_$(3).tsv: $(call correlation_results,$(1))/6_final.odb $(call correlation_results,$(1))/6_final.spef \
  $(CORRELATION_SDC_DIR)/$(1)_$(2).sdc $(CORRELATION_DIR)/hold_correlation.tcl
	$$(call hold_session,$$@,$(call correlation_flow_libs,$(1),$(3)),$(CORRELATION_SDC_DIR)/$(1)_$(2).sdc,\
	  HOLD_LAYOUT=$(call correlation_results,$(1))/6_final.odb HOLD_SPEF=.=$(call correlation_results,$(1))/6_final.spef$(CORRELATION_PERIOD_SETTING))

$(CORRELATION_OUT)/signoff/$(1)/$(2)_$(3).tsv: $(CORRELATION_SO)/$(call correlation_config,$(1))/layout/final.def $(CORRELATION_SO)/$(call correlation_config,$(1))/parasitics/$(3).spef \
  $(CORRELATION_SDC_DIR)/$(1)_$(2).sdc $(CORRELATION_DIR)/hold_correlation.tcl $(PNR_SIGNOFF_TIMING)
	$$(call hold_session,$$@,$(call correlation_signoff_libs,$(1),$(3)),$(CORRELATION_SDC_DIR)/$(1)_$(2).sdc,\
	  HOLD_TIMER_SETTINGS=$(PNR_SIGNOFF_TIMING) HOLD_LAYOUT=$(CORRELATION_SO)/$(call correlation_config,$(1))/layout/final.def HOLD_LEFS="$(call correlation_lefs,$(1))" \
	  HOLD_SPEF=.=$(CORRELATION_SO)/$(call correlation_config,$(1))/parasitics/$(3).spef$(CORRELATION_PERIOD_SETTING))
endef

# a partition alone on sign-off's layout, timed as the flat sessions are, so
# that the flat hierarchy is compared with it by the same timer
define correlation_alone
$(CORRELATION_OUT)/alone/$(1)/$(2)_$(3).tsv: $(CORRELATION_SO)/$(call correlation_config,$(1))/layout/final.def $(CORRELATION_SO)/$(call correlation_config,$(1))/parasitics/$(3).spef \
  $(CORRELATION_SDC_DIR)/$(1)_$(2).sdc $(CORRELATION_DIR)/hold_correlation.tcl
	$$(call hold_session,$$@,$(call correlation_signoff_libs,$(1),$(3)),$(CORRELATION_SDC_DIR)/$(1)_$(2).sdc,\
	  HOLD_LAYOUT=$(CORRELATION_SO)/$(call correlation_config,$(1))/layout/final.def HOLD_LEFS="$(call correlation_lefs,$(1))" \
	  HOLD_SPEF=.=$(CORRELATION_SO)/$(call correlation_config,$(1))/parasitics/$(3).spef$(CORRELATION_PERIOD_SETTING))
endef

# the flat hierarchy, as the project's flat check loads it
# Sign-off's netlists and its SPEF of each partition, with the flow's SPEF of
# the top, since sign-off's leaves the partitions' pins off the top's nets.
CORRELATION_NETLISTS = $(foreach level,$(CORRELATION_FRONT_END) brc_slice $(CORRELATION_TOP),$(CORRELATION_SO)/$(call correlation_config,$(level))/layout/final.v)
correlation_flat_spef = .=$(call correlation_results,$(CORRELATION_TOP))/6_final.spef \
  $(foreach block,$(CORRELATION_BLOCKS),$(block)=$(CORRELATION_SO)/$(call correlation_config,$(call correlation_block_level,$(block)))/parasitics/$(1).spef)

define correlation_flat
$(CORRELATION_OUT)/flat/$(1)_$(2).tsv: $(CORRELATION_NETLISTS) $(call correlation_results,$(CORRELATION_TOP))/6_final.spef \
  $(CORRELATION_SO)/$(call correlation_config,$(CORRELATION_FRONT_END))/parasitics/$(2).spef $(CORRELATION_SO)/$(call correlation_config,brc_slice)/parasitics/$(2).spef \
  $(CORRELATION_SDC_DIR)/$(CORRELATION_TOP)_$(1).sdc $(CORRELATION_DIR)/hold_correlation.tcl
	$$(call hold_session,$$@,$(call correlation_kit_libs,$(2)),$(CORRELATION_SDC_DIR)/$(CORRELATION_TOP)_$(1).sdc,\
	  HOLD_NETLISTS="$(CORRELATION_NETLISTS)" HOLD_TOP=$(CORRELATION_TOP) HOLD_BLOCKS="$(CORRELATION_BLOCKS)" \
	  HOLD_SPEF="$(call correlation_flat_spef,$(2))" HOLD_TYPICAL_ONLY=fakeregfile_*$(CORRELATION_PERIOD_SETTING))
endef

$(foreach level,$(CORRELATION_LEVELS),$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),\
  $(eval $(call correlation_level,$(level),$(mode),$(corner))))))
$(foreach level,$(CORRELATION_PARTITIONS),$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),\
  $(eval $(call correlation_alone,$(level),$(mode),$(corner))))))
$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(eval $(call correlation_flat,$(mode),$(corner)))))

CORRELATION_TABLES = $(foreach source,flow signoff,$(foreach level,$(CORRELATION_LEVELS),$(foreach mode,$(CORRELATION_MODES),\
  $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_OUT)/$(source)/$(level)/$(mode)_$(corner).tsv)))) \
  $(foreach level,$(CORRELATION_PARTITIONS),$(foreach mode,$(CORRELATION_MODES),\
  $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_OUT)/alone/$(level)/$(mode)_$(corner).tsv))) \
  $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_OUT)/flat/$(mode)_$(corner).tsv))

# differences by level, mode, corner and endpoint class, and sign-off's own worst hold
.PHONY: hold-correlation
hold-correlation: $(CORRELATION_TABLES)
	python3 $(CORRELATION_DIR)/hold_correlation.py --tables $(CORRELATION_OUT) --signoff $(CORRELATION_SO) \
	  --levels $(CORRELATION_LEVELS) --flow-results $(foreach level,$(CORRELATION_LEVELS),$(level)=$(call correlation_results,$(level))) \
	  --blocks $(foreach block,$(CORRELATION_BLOCKS),$(block)=$(call correlation_block_level,$(block))) \
	  --out $(CORRELATION_OUT)$(CORRELATION_SCRIPT_OPTIONS)

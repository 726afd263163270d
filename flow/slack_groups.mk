# Setup at SS and hold at FF at every endpoint of a build's layouts, timed at
# a given core period, and the failing endpoints grouped by register.
# Include after flow/correlation.mk. The build is only read:
#   make -j 2 slack-groups SLACK_BUILD=DIR SLACK_PERIOD_PS=889
#   make -j 2 slack-groups SLACK_BUILD=DIR SLACK_PERIOD_PS=943 SLACK_SIGNOFF=DIR/so
#   make -j 2 slack-groups SLACK_REVISION=long SLACK_BUILD=DIR SLACK_PERIOD_PS=889 SLACK_SIGNOFF=DIR/so
# SLACK_SIGNOFF names a folder of sign-off runs, whose worst slack is printed
# beside ours. At 889 ps the runs are those of the fast configurations.

SLACK_BUILD ?= $(ROOT)/build
SLACK_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)

# timer
# signoff times the inputs of a gate that carry one signal one by one, as
# sign-off does; flow takes the place-and-route program's own timing, which
# the flow's repair and the project's flat check see.
SLACK_TIMING ?= signoff
ifeq ($(filter signoff flow,$(SLACK_TIMING)),)
$(error SLACK_TIMING is signoff or flow, not '$(SLACK_TIMING)')
endif
slack_timer_settings_signoff = HOLD_TIMER_SETTINGS=$(PNR_SIGNOFF_TIMING)
slack_timer_settings_flow =
SLACK_SESSION_FILES = $(CORRELATION_DIR)/hold_correlation.tcl $(if $(filter signoff,$(SLACK_TIMING)),$(PNR_SIGNOFF_TIMING))

# revision
# SLACK_REVISION=long takes the long-delay derivative's top and front end,
# with the released slice, its views and its own constraints.
SLACK_REVISION ?= base
ifeq ($(filter base long,$(SLACK_REVISION)),)
$(error SLACK_REVISION is base or long, not '$(SLACK_REVISION)')
endif
SLACK_LONG := $(filter long,$(SLACK_REVISION))
SLACK_TOP := $(if $(SLACK_LONG),brc_long,brc)
SLACK_FRONT_END := $(if $(SLACK_LONG),brc_fe_long,brc_fe)
SLACK_PARTITIONS := $(if $(SLACK_LONG),$(LONG_PARTITIONS),$(PARTITIONS))
slack_block_level = $(if $(filter u_fe,$(1)),$(SLACK_FRONT_END),brc_slice)

SLACK_OUT ?= $(ROOT)/build/slack-groups/$(if $(filter-out $(ROOT)/build,$(SLACK_BUILD)),$(notdir $(SLACK_BUILD))-)$(if $(SLACK_LONG),long-)$(SLACK_PERIOD_PS)$(if $(filter flow,$(SLACK_TIMING)),-flow)
SLACK_SO = $(SLACK_BUILD)/so
SLACK_VIEWS = $(SLACK_BUILD)/flow/$(SLACK_TOP)/views/final
SLACK_SDC_DIR ?= $(ROOT)/constraints
SLACK_SIGNOFF ?=
slack_config = $(1)$(if $(filter 889,$(SLACK_PERIOD_PS)),_fast)

# levels and checks
# Stepping B's top has the base's constraints and partition views.
SLACK_LEVELS := $(if $(SLACK_LONG),brc_slice brc_fe_long brc_long,brc_slice brc_fe brc brc_b)
SLACK_FLATS := $(if $(SLACK_LONG),flat_long,flat flat_b)
SLACK_CHECKS := setup hold
slack_corner_setup := SS
slack_corner_hold := FF
slack_design = $(if $(filter brc_b,$(1)),brc,$(1))
slack_sdc = $(SLACK_SDC_DIR)/$(call slack_design,$(1))_func.sdc
slack_table = $(SLACK_OUT)/$(1)/$(2)_$(slack_corner_$(2)).tsv
slack_settings = TIMING_CHECK=$(1) CORE_PERIOD_PS=$(SLACK_PERIOD_PS) $(slack_timer_settings_$(SLACK_TIMING))

# each level alone, on sign-off's layout and extraction
# The top takes the partitions' Liberty and LEF views, as its sign-off does.
slack_is_top = $(filter $(SLACK_TOP),$(call slack_design,$(1)))
slack_level_libs = $(call correlation_kit_libs,$(2)) $(if $(call slack_is_top,$(1)),$(call partition_view_libs,$(SLACK_VIEWS),$(2),$(SLACK_PARTITIONS)))
slack_level_lefs = $(CORRELATION_KIT_LEFS) $(if $(call slack_is_top,$(1)),$(foreach partition,$(SLACK_PARTITIONS),$(SLACK_VIEWS)/$(partition).lef))

define slack_level
$(call slack_table,$(1),$(2)): $(SLACK_SO)/$(1)/layout/final.def $(SLACK_SO)/$(1)/parasitics/$(slack_corner_$(2)).spef \
  $(call slack_sdc,$(1)) $(SLACK_SESSION_FILES)
	$$(call hold_session,$$@,$(call slack_level_libs,$(1),$(slack_corner_$(2))),$(call slack_sdc,$(1)),\
	  $(call slack_settings,$(2)) HOLD_LAYOUT=$(SLACK_SO)/$(1)/layout/final.def HOLD_LEFS="$(call slack_level_lefs,$(1))" \
	  HOLD_SPEF=.=$(SLACK_SO)/$(1)/parasitics/$(slack_corner_$(2)).spef)
endef

# the flat hierarchy, as the correlation's flat session loads it
slack_flat_top_flat := brc
slack_flat_top_flat_b := brc_b
slack_flat_top_flat_long := brc_long
slack_flat_netlists = $(foreach level,$(SLACK_FRONT_END) brc_slice $(slack_flat_top_$(1)),$(SLACK_SO)/$(level)/layout/final.v)
slack_flat_top_spef = $(SLACK_BUILD)/flow/$(slack_flat_top_$(1))/results/asap7/$(call slack_design,$(slack_flat_top_$(1)))/base/6_final.spef
slack_flat_spef = .=$(call slack_flat_top_spef,$(1)) \
  $(foreach block,$(CORRELATION_BLOCKS),$(block)=$(SLACK_SO)/$(call slack_block_level,$(block))/parasitics/$(2).spef)

define slack_flat
$(call slack_table,$(1),$(2)): $(call slack_flat_netlists,$(1)) $(call slack_flat_top_spef,$(1)) \
  $(SLACK_SO)/$(SLACK_FRONT_END)/parasitics/$(slack_corner_$(2)).spef $(SLACK_SO)/brc_slice/parasitics/$(slack_corner_$(2)).spef \
  $(SLACK_SDC_DIR)/$(SLACK_TOP)_func.sdc $(SLACK_SESSION_FILES)
	$$(call hold_session,$$@,$(call correlation_kit_libs,$(slack_corner_$(2))),$(SLACK_SDC_DIR)/$(SLACK_TOP)_func.sdc,\
	  $(call slack_settings,$(2)) HOLD_NETLISTS="$(call slack_flat_netlists,$(1))" HOLD_TOP=$(SLACK_TOP) \
	  HOLD_BLOCKS="$(CORRELATION_BLOCKS)" HOLD_SPEF="$(call slack_flat_spef,$(1),$(slack_corner_$(2)))" \
	  HOLD_TYPICAL_ONLY=fakeregfile_*)
endef

$(foreach level,$(SLACK_LEVELS),$(foreach check,$(SLACK_CHECKS),$(eval $(call slack_level,$(level),$(check)))))
$(foreach flat,$(SLACK_FLATS),$(foreach check,$(SLACK_CHECKS),$(eval $(call slack_flat,$(flat),$(check)))))

SLACK_TABLES = $(foreach level,$(SLACK_LEVELS) $(SLACK_FLATS),$(foreach check,$(SLACK_CHECKS),$(call slack_table,$(level),$(check))))

# failing endpoints by level, check and register group
.PHONY: slack-groups
slack-groups: $(SLACK_TABLES)
	python3 -B $(CORRELATION_DIR)/slack_groups.py --tables $(SLACK_OUT) --period-ps $(SLACK_PERIOD_PS) \
	  --levels $(SLACK_LEVELS) $(SLACK_FLATS) \
	  $(if $(SLACK_SIGNOFF),--signoff $(foreach level,$(SLACK_LEVELS),$(level)=$(SLACK_SIGNOFF)/$(call slack_config,$(level))/report.json)) \
	  --out $(SLACK_OUT)

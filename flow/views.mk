# Hand-off views of the three revisions, one complete folder each under build/views
# Include after flow/flow.mk and flow/top.mk.

VIEWS_ROOT := $(ROOT)/build/views
VIEW_REVISIONS := base b c
VIEW_LEVELS := brc brc_fe brc_slice
VIEW_PARTITIONS := brc_fe brc_slice
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# grades: the core period, in ps, that each grade's constraints set
VIEW_GRADES := base fast
VIEW_PERIOD_base := 943
VIEW_PERIOD_fast := 889
VIEW_SUFFIX_base :=
VIEW_SUFFIX_fast := _fast

# revisions
# They share the partitions and differ in the top alone. Stepping B is the
# ECO on the base top's routed database, made by a stage of its own after the
# base layout, and stepping C a metal-only change on stepping B's.
VIEW_TOP_base := $(TOP_RESULTS)/6_final
VIEW_CONFIG_base := signoff/brc.toml signoff/brc_fast.toml
VIEW_ECO_b := eco-brc_b
VIEW_TOP_b := $(BUILD)/brc_b/results/asap7/brc/base/6_final
VIEW_CONFIG_b := signoff/brc_b.toml signoff/brc_b_fast.toml
# Stepping C is the metal-only change on stepping B's final database.
VIEW_ECO_c := eco-brc_c
VIEW_TOP_c := $(BUILD)/brc_c/results/asap7/brc/base/6_final
VIEW_CONFIG_c := signoff/brc_c.toml signoff/brc_c_fast.toml

# The partitions' views are named by their final stage's folder, not by
# PARTITION_STAGE, so that a caller's stage can never reach a revision.
VIEW_PARTITION_DIR := $(TOP_WORK)/views/final
VIEW_PARTITION_LIBS := $(foreach p,$(VIEW_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_PARTITION_DIR)/$(p)_$(corner).lib))

# the top's abstract and timing models
# One session a corner, as for the partitions. scan_en is left free, so that
# the models keep its setup and hold checks for the chip's shift timing.
VIEW_WORK = $(BUILD)/views/$(1)
top_abstract = env ABSTRACT_NAME=brc ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(call VIEW_WORK,$(1)) SCAN_EN_FREE=1 \
  ABSTRACT_DB=$(VIEW_TOP_$(1)).odb ABSTRACT_SPEF=$(VIEW_TOP_$(1)).spef ABSTRACT_SDC=$(TOP_SDC) \
  ABSTRACT_LIBS="$(VIEW_LIBS_$(2)) $(foreach p,$(VIEW_PARTITIONS),$(VIEW_PARTITION_DIR)/$(p)_$(2).lib)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/abstract.tcl > $(call VIEW_WORK,$(1))/brc_$(2).log 2>&1

$(addprefix abstract-,$(VIEW_REVISIONS)): abstract-%: FORCE
	@mkdir -p $(call VIEW_WORK,$*)
	@$(TOP_STAMP) $(call VIEW_WORK,$*)/brc.stamp \
	  --inputs $(VIEW_TOP_$*).odb $(VIEW_TOP_$*).spef $(TOP_SDC) $(TOP_FLOW_DIR)/abstract.tcl $(VIEW_PARTITION_LIBS) \
	  --outputs $(call VIEW_WORK,$*)/brc.lef $(foreach corner,$(VIEW_CORNERS),$(call VIEW_WORK,$*)/brc_$(corner).lib) \
	  --settings "$(VIEW_LIBS_slow) $(VIEW_LIBS_typ) $(VIEW_LIBS_fast) scan_en free" \
	  '$(call top_abstract,$*,slow) && $(call top_abstract,$*,typ) && $(call top_abstract,$*,fast)'

# files of one level in a revision's folder
# The kit has one set of RC rules, so every corner's SPEF is a copy of the
# level's one extraction, named for the Liberty that it goes with. Each grade
# has a folder of its own with the level's constraints, the core period set
# at their head, and the timing views. The views are the same at both grades,
# since a timing model does not depend on the period.
view_layout = $(if $(filter brc,$(2)),$(VIEW_TOP_$(1)),$(call RESULTS,$(2))/6_final)
view_models = $(if $(filter brc,$(2)),$(call VIEW_WORK,$(1)),$(VIEW_PARTITION_DIR))
VIEW_HASH := \#
view_grade_sdc = { echo "$(VIEW_HASH) $(2), $(3) mode, $(4) grade: core clock period $(VIEW_PERIOD_$(4)) ps"; \
  echo "set ::env(CORE_PERIOD_PS) $(VIEW_PERIOD_$(4))"; cat $(ROOT)/constraints/$(2)_$(3).sdc; } \
  > $(VIEWS_ROOT)/$(1)/$(4)/$(2)_$(3).sdc
view_level = \
  $(foreach kind,gds odb def v,cp $(call view_layout,$(1),$(2)).$(kind) $(VIEWS_ROOT)/$(1)/$(2).$(kind) &&) \
  $(foreach corner,$(VIEW_CORNERS),cp $(call view_layout,$(1),$(2)).spef $(VIEWS_ROOT)/$(1)/$(2)_$(corner).spef &&) \
  cp $(call view_models,$(1),$(2))/$(2).lef $(VIEWS_ROOT)/$(1)/ && \
  $(foreach grade,$(VIEW_GRADES),mkdir -p $(VIEWS_ROOT)/$(1)/$(grade) && \
    cp $(foreach corner,$(VIEW_CORNERS),$(call view_models,$(1),$(2))/$(2)_$(corner).lib) $(VIEWS_ROOT)/$(1)/$(grade)/ && \
    $(foreach mode,$(VIEW_MODES),$(call view_grade_sdc,$(1),$(2),$(mode),$(grade)) &&)) true
view_configs = $(VIEW_CONFIG_$(1)) $(foreach p,$(VIEW_PARTITIONS),$(foreach grade,$(VIEW_GRADES),signoff/$(p)$(VIEW_SUFFIX_$(grade)).toml))
view_def = $(patsubst $(ROOT)/%,%,$(VIEW_TOP_$(1)).def)

# a revision's folder
# It is emptied first and filled from final stages only: the layout, the
# abstracts, each grade's constraints and timing views, the sign-off
# configurations of both grades with the files that they include, and the pin
# order of its own DEF.
.PHONY: views-base views-b views-c pin-order
views-base views-b views-c: views-%: FORCE
	$(MAKE) --no-print-directory PARTITION_STAGE=final layout $(VIEW_ECO_$*)
	$(MAKE) --no-print-directory PARTITION_STAGE=final abstract-$*
	rm -rf $(VIEWS_ROOT)/$* && mkdir -p $(VIEWS_ROOT)/$*
	@$(foreach level,$(VIEW_LEVELS),$(call view_level,$*,$(level)) && ) true
	cd $(ROOT) && cp --parents $$(python3 flow/config_files.py $(call view_configs,$*)) $(VIEWS_ROOT)/$*/
	cd $(ROOT) && python3 doc/pin_order.py $(call view_def,$*) --out $(VIEWS_ROOT)/$*/brc_pin_order.inc
	git -C $(ROOT) describe --always --dirty --abbrev=12 > $(VIEWS_ROOT)/$*/commit
	cd $(VIEWS_ROOT)/$* && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@ls -R $(VIEWS_ROOT)/$*

# one pin order for every revision
# The ECOs keep every pin, so the table is written from all final DEFs and
# the run stops if they differ.
pin-order: FORCE
	cd $(ROOT) && python3 doc/pin_order.py $(foreach revision,$(VIEW_REVISIONS),$(call view_def,$(revision))) --out doc/pin_order.inc

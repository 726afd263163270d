# Hand-off views of the long-delay derivative, in build/views/long
# Include after flow/views.mk and flow/long.mk.

# The derivative's top and front end get files of their own. The slice is
# release 1.3's, and its files are those of the base's folder.
VIEW_LONG_LEVELS := brc_long brc_fe_long
VIEW_LONG_WORK := $(BUILD)/views/long
VIEW_LONG_LAYOUT_brc_long := $(LONG_BUILD)/results/asap7/brc_long/base/6_final
VIEW_LONG_LAYOUT_brc_fe_long := $(call PARTITION_RESULTS,brc_fe_long)/6_final
VIEW_LONG_CONFIG := signoff/brc_long.toml signoff/brc_long_fast.toml signoff/brc_fe_long.toml signoff/brc_fe_long_fast.toml
view_long_def = $(patsubst $(ROOT)/%,%,$(VIEW_LONG_LAYOUT_brc_long).def)

# The partitions' views are taken from the top's folder of their final
# stage, whatever PARTITION_STAGE a caller names: the front end's own, and
# the release 1.3 slice's copies.
VIEW_LONG_PARTITION_DIR := $(LONG_BUILD)/views/final
VIEW_LONG_PARTITION_LIBS := $(foreach p,$(LONG_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_LONG_PARTITION_DIR)/$(p)_$(corner).lib))
VIEW_LONG_MODELS_brc_long := $(VIEW_LONG_WORK)
VIEW_LONG_MODELS_brc_fe_long := $(VIEW_LONG_PARTITION_DIR)

# the top's abstract and timing models
# One session a corner, as for the base's top, so that the fast model never
# takes the slow corner's delays. scan_en is left free.
long_top_abstract = env ABSTRACT_NAME=brc_long ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(VIEW_LONG_WORK) SCAN_EN_FREE=1 \
  ABSTRACT_DB=$(VIEW_LONG_LAYOUT_brc_long).odb ABSTRACT_SPEF=$(VIEW_LONG_LAYOUT_brc_long).spef ABSTRACT_SDC=$(LONG_SDC) \
  ABSTRACT_LIBS="$(VIEW_LIBS_$(1)) $(foreach p,$(LONG_PARTITIONS),$(VIEW_LONG_PARTITION_DIR)/$(p)_$(1).lib)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -threads $(LONG_THREADS) -exit $(TOP_FLOW_DIR)/abstract.tcl > $(VIEW_LONG_WORK)/brc_long_$(1).log 2>&1

.PHONY: abstract-long views-long pin-order-long
abstract-long: FORCE
	@mkdir -p $(VIEW_LONG_WORK)
	@$(TOP_STAMP) $(VIEW_LONG_WORK)/brc_long.stamp \
	  --inputs $(VIEW_LONG_LAYOUT_brc_long).odb $(VIEW_LONG_LAYOUT_brc_long).spef $(LONG_SDC) $(TOP_FLOW_DIR)/abstract.tcl \
	    $(VIEW_LONG_PARTITION_LIBS) \
	  --outputs $(VIEW_LONG_WORK)/brc_long.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_LONG_WORK)/brc_long_$(corner).lib) \
	  --settings "$(VIEW_LIBS_slow) $(VIEW_LIBS_typ) $(VIEW_LIBS_fast) scan_en free $(LAYOUT_GRADE)" \
	  '$(call long_top_abstract,slow) && $(call long_top_abstract,typ) && $(call long_top_abstract,fast)'

# files of one level
# As in the base's folders: three copies of the one extraction, and a folder
# for each grade with the level's constraints, the grade's core period set at
# their head, and the timing models.
view_long_level = \
  $(foreach kind,gds odb def v,cp $(VIEW_LONG_LAYOUT_$(1)).$(kind) $(VIEWS_ROOT)/long/$(1).$(kind) &&) \
  $(foreach corner,$(VIEW_CORNERS),cp $(VIEW_LONG_LAYOUT_$(1)).spef $(VIEWS_ROOT)/long/$(1)_$(corner).spef &&) \
  cp $(VIEW_LONG_MODELS_$(1))/$(1).lef $(VIEWS_ROOT)/long/ && \
  $(foreach grade,$(VIEW_GRADES),mkdir -p $(VIEWS_ROOT)/long/$(grade) && \
    cp $(foreach corner,$(VIEW_CORNERS),$(VIEW_LONG_MODELS_$(1))/$(1)_$(corner).lib) $(VIEWS_ROOT)/long/$(grade)/ && \
    $(foreach mode,$(VIEW_MODES),$(call view_grade_sdc,long,$(1),$(mode),$(grade)) &&)) true

# the derivative's folder
# Emptied first and filled from final stages only, as the base's folders are.
views-long: FORCE
	$(MAKE) --no-print-directory PARTITION_STAGE=final layout
	$(MAKE) --no-print-directory PARTITION_STAGE=final abstract-long
	rm -rf $(VIEWS_ROOT)/long && mkdir -p $(VIEWS_ROOT)/long
	@$(foreach level,$(VIEW_LONG_LEVELS),$(call view_long_level,$(level)) && ) true
	cd $(ROOT) && cp --parents $$(python3 flow/config_files.py $(VIEW_LONG_CONFIG)) $(VIEWS_ROOT)/long/
	cd $(ROOT) && python3 doc/pin_order.py $(view_long_def) --order-of $(call view_def,base) --out $(VIEWS_ROOT)/long/brc_long_pin_order.inc
	git -C $(ROOT) describe --always --dirty --abbrev=12 > $(VIEWS_ROOT)/long/commit
	cd $(VIEWS_ROOT)/long && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@ls -R $(VIEWS_ROOT)/long

# the derivative's pin table
# Its die is lower than the base's, so the west and east pins and the pad rows
# sit elsewhere. The run stops unless every pin keeps the base's name, edge,
# order and layer.
pin-order-long: FORCE
	cd $(ROOT) && python3 doc/pin_order.py $(view_long_def) --order-of $(call view_def,base) --out doc/pin_order_long.inc

# Jetty-BRC: tests, layout, sign-off and hand-off views

include flow/flow.mk
include flow/top.mk
include eco/eco.mk
include flow/eco.mk
include flow/metal.mk
include flow/long_rtl.mk
include flow/long_fe.mk
include flow/long.mk

# Every sign-off run writes under build/so: a whole run in the level's own
# folder, where the top's configuration and the project's checks read it.
SIGNOFF_OUT := $(ROOT)/build/so
CHECK_SO_DIR := $(SIGNOFF_OUT)
include signoff/scripts/checks.mk
include flow/correlation.mk
include flow/slack_groups.mk
include flow/arrivals.mk

.DEFAULT_GOAL := views
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PARTITION_LEVELS := brc_slice brc_fe
LEVELS := $(PARTITION_LEVELS) brc
# sign-off configurations: every level of the base, then the tops of
# steppings B and C, which share the base's partitions, at the base grade
# (1.06 GHz) and at the fast grade (1.125 GHz, _fast) on the same layouts
PARTITION_CONFIGS := $(PARTITION_LEVELS) $(addsuffix _fast,$(PARTITION_LEVELS))
TOP_CONFIGS := brc brc_b brc_fast brc_b_fast brc_c brc_c_fast
# the tops signed off side by side: four, then stepping C's two
TOP_BATCH_1 := brc brc_b brc_fast brc_b_fast
TOP_BATCH_2 := brc_c brc_c_fast
CONFIGS := $(PARTITION_CONFIGS) $(TOP_CONFIGS)
SIGNOFF_THREADS ?= $(PNR_THREADS)
OPEN_ROAD ?= openroad

# The verdict is the last line of a sign-off run that starts with SIGNOFF.
# PASS, OPEN and PARTIAL are accepted, since --only and --early give no better.
signoff_run = signoff run $(ROOT)/signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) 2>&1 | tee $(3)
signoff_verdict = verdict="$$(grep '^SIGNOFF ' $(1) | tail -n 1)"; \
  [[ "$$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)\  ]] || { echo "$(1): $${verdict:-no verdict}"; exit 1; }

.PHONY: test signoff views layout model-test
.NOTPARALLEL: test signoff
.SECONDARY:

# continuous integration
# One step after another, in this order: the model, the testbench and its
# mutants at every level, the testbenches of steppings B and C on their patched
# copies, the main partition through placement with its checks and
# equivalence, then the early sign-off of every level. The long-delay
# derivative follows with its testbench and mutants at both of its levels, its
# front end's placement check and the early sign-off of both.
LONG_LEVELS := brc_fe_long brc_long
test: model-test $(addprefix function-,$(LEVELS)) function-brc_b function-brc_c \
  place-brc_slice check-place-brc_slice check-brc_slice equiv-place-brc_slice \
  $(addprefix early-,$(LEVELS)) \
  $(addprefix function-,$(LONG_LEVELS)) check-place-brc_fe_long $(addprefix early-,$(LONG_LEVELS))

# the model, then the patched models of steppings B and C and of the
# long-delay derivative in their copies
model-test: eco-source eco-source-c eco-source-long
	cd $(ROOT)/model && python3 -m unittest -q test_model
	cd $(ROOT)/$(ECO_SRC)/model && python3 -m unittest -q test_model
	cd $(ROOT)/$(ECO_C_SRC)/model && python3 -m unittest -q test_model
	cd $(ROOT)/$(ECO_LONG_SRC)/model && python3 -m unittest -q test_model

FUNCTION_CHECKS := lock,design,bench,mutants
$(addprefix function-,$(LEVELS)): function-%: FORCE
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,$*,--only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-$*,$(SIGNOFF_OUT)/ci-$*.log)
	@$(call signoff_verdict,$(SIGNOFF_OUT)/ci-$*.log)

# Stepping B's sources are the base's with the ECO's patches applied.
B_FUNCTION_CHECKS := lock,design,bench,mutants
function-brc_b: eco-source FORCE
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,brc_b,--only $(B_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-brc_b,$(SIGNOFF_OUT)/ci-brc_b.log)
	@$(call signoff_verdict,$(SIGNOFF_OUT)/ci-brc_b.log)

# Stepping C's sources are stepping B's with stepping C's patches applied.
C_FUNCTION_CHECKS := lock,design,bench,mutants
function-brc_c: eco-source-c FORCE
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,brc_c,--only $(C_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-brc_c,$(SIGNOFF_OUT)/ci-brc_c.log)
	@$(call signoff_verdict,$(SIGNOFF_OUT)/ci-brc_c.log)

# The long-delay derivative's sources are stepping C's with its own patches
# applied, for its top and its front end.
LONG_FUNCTION_CHECKS := lock,design,bench,mutants
function-brc_long function-brc_fe_long: function-%: eco-source-long FORCE
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,$*,--only $(LONG_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-$*,$(SIGNOFF_OUT)/ci-$*.log)
	@$(call signoff_verdict,$(SIGNOFF_OUT)/ci-$*.log)

# early sign-off: the partitions on their placed DEF, the top on its
# synthesized netlist, which needs the partitions' views. The top takes the
# views of the placed partitions, which stand in a folder of their own.
EARLY_INPUT_brc_slice = $(call RESULTS,brc_slice)/3_place.def
EARLY_INPUT_brc_fe = $(call RESULTS,brc_fe)/3_place.def
EARLY_INPUT_brc = $(TOP_SYNTH)/netlist.v
EARLY_STEPS_brc_slice = report-brc_slice
EARLY_STEPS_brc_fe = report-brc_fe
EARLY_STEPS_brc = synth-brc
EARLY_VIEWS_brc = $(MAKE) --no-print-directory PARTITION_STAGE=place views-brc
EARLY_OPTIONS_brc = -D views=build/flow/brc/views/place
# The derivative's top takes the base top's views of the placed slice, as a
# build from scratch has no final slice.
EARLY_INPUT_brc_fe_long = $(call RESULTS,brc_fe_long)/3_place.def
EARLY_INPUT_brc_long = $(LONG_SYNTH)/netlist.v
EARLY_STEPS_brc_fe_long = report-brc_fe_long
EARLY_STEPS_brc_long = synth-brc_long
EARLY_VIEWS_brc_long = $(MAKE) --no-print-directory PARTITION_STAGE=place views-brc_slice && \
  $(MAKE) --no-print-directory PARTITION_STAGE=place LONG_SLICE_STAGE=place views-brc_long
EARLY_OPTIONS_brc_long = -D views=build/flow/brc_long/views/place
.SECONDEXPANSION:
$(addprefix early-,$(LEVELS) $(LONG_LEVELS)): early-%: $$(EARLY_STEPS_$$*) FORCE
	@mkdir -p $(SIGNOFF_OUT)
	$(EARLY_VIEWS_$*)
	$(call signoff_run,$*,--early $(EARLY_INPUT_$*) $(EARLY_OPTIONS_$*) --out $(SIGNOFF_OUT)/early-$*,$(SIGNOFF_OUT)/early-$*.log)
	@$(call signoff_verdict,$(SIGNOFF_OUT)/early-$*.log)

# placement check, after global and after detailed placement
# OpenROAD can't read the placer's database, so global placement is written
# out as DEF first. A DEF holds no core area, so the check takes the level's
# margin from the flow's settings, which the flow's make expands.
PLACE_CHECK := $(FLOW_DIR)/check_place.tcl
CORE_MARGIN_SETTING = $(if $(filter brc,$(1)),BRC_DIE_MARGIN,FLOORPLAN_MARGIN)
place_check = $(1) run OPENROAD_EXE=$(OPEN_ROAD) RUN_SCRIPT=$(PLACE_CHECK) \
  RUN_LOG_NAME_STEM=$(firstword $(subst ., ,$(3)))_check CHECK_DEF=$(call RESULTS,$(2))/$(3) \
  CHECK_CORE_MARGIN='$$($(call CORE_MARGIN_SETTING,$(2)))'
place_def = $(STAMP) $(call WORK,$(2))/place_def.stamp \
  --inputs $(call RESULTS,$(2))/3_3_place_gp.odb \
  --outputs $(call RESULTS,$(2))/3_3_place_gp.odb.def \
  --settings "global placement DEF" \
  '$(1) 3_3_place_gp.odb.def'

$(addprefix check-place-,$(PARTITION_LEVELS)): check-place-%: report-% FORCE
	@$(call place_def,$(call FLOW_MAKE,$*),$*)
	$(call place_check,$(call FLOW_MAKE,$*),$*,3_3_place_gp.odb.def)
	$(call place_check,$(call FLOW_MAKE,$*),$*,3_place.def)

check-place-brc: report-brc FORCE
	@$(call place_def,$(TOP_FLOW_MAKE),brc)
	$(call place_check,$(TOP_FLOW_MAKE),brc,3_3_place_gp.odb.def)
	$(call place_check,$(TOP_FLOW_MAKE),brc,3_place.def)

# layout of every level, and the stepping B ECO
# The partitions are built to the last stage of their flow first, and the
# top's views of them are taken from there. The ECO starts from the top's
# final database.
PARTITION_LAST_STAGE := final
TOP_LAST_STAGE := final
# The partitions' flows run side by side, each in a make of its own, since the
# stock flow's targets of two designs can't share one make.
.PHONY: layout-base layout-long
.NOTPARALLEL: layout
layout: layout-base layout-long
layout-base:
	$(foreach level,$(PARTITION_LEVELS),$(MAKE) --no-print-directory $(PARTITION_LAST_STAGE)-$(level) &) wait
	$(MAKE) --no-print-directory $(addprefix $(PARTITION_LAST_STAGE)-,$(PARTITION_LEVELS))
	$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) $(TOP_LAST_STAGE)-brc
	$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) eco-brc_b
	$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) eco-brc_c

# The long-delay derivative comes after the base, because its top takes the
# released slice's views and GDS from the base top's build. Its front end
# runs alone, so that no more than one partition flow holds the cores.
layout-long:
	$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) $(PARTITION_LAST_STAGE)-brc_fe_long
	$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) $(TOP_LAST_STAGE)-brc_long

# sign-off
# A whole run of each configuration, then the project's own checks on the
# three revisions at both grades, stepping C's metal-only comparison with
# stepping B, and the equivalence of both steppings' netlists with their RTL.
# Only PASS counts here. A failure is listed and the rest still runs. The
# partitions' four runs go side by side, then the tops' in two batches, since
# a top's levels check reads its partitions' runs and six top runs at once
# would crowd the memory; each run has a fixed share of the cores and a log of
# its own. SIGNOFF_OPTIONS
# adds options to every run (--release for the release bars). The line that
# calls make holds nothing else, so that make -n runs no sign-off.
# The placement checks come first, since they write the placed DEFs that the
# utilization check reads.
OWN_CHECKS := $(addprefix check-place-,$(LEVELS)) $(addprefix check-,$(PARTITION_LEVELS)) \
  checks checks-b checks-c checks-fast checks-b-fast checks-c-fast check-metal-only equiv-brc_b equiv-brc_c check-release-layouts
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_OPTIONS ?=
SIGNOFF_PARTITION_THREADS := 3
SIGNOFF_TOP_THREADS := 3
SIGNOFF_TOP_2_THREADS := 6

# the long-delay derivative
# Its runs go in batches of their own, so that the base's runs keep their
# share of the cores: the front end's two after the base's partitions, the
# top's two (about 20 GB together) after the base's tops. Its layout is built
# inside the recipe, so that a failed one is listed instead of stopping the
# base's sign-off, and its runs then fail on their inputs.
# LONG_SIGNOFF_OPTIONS adds options to the derivative's runs alone.
LONG_PARTITION_CONFIGS := brc_fe_long brc_fe_long_fast
LONG_TOP_CONFIGS := brc_long brc_long_fast
LONG_CONFIGS := $(LONG_PARTITION_CONFIGS) $(LONG_TOP_CONFIGS)
LONG_OWN_CHECKS := check-place-brc_fe_long check-place-brc_long check-brc_fe_long checks-long checks-long-fast \
  equiv-brc_fe_long equiv-brc_long
LONG_SIGNOFF_OPTIONS ?=
SIGNOFF_LONG_THREADS := 6

signoff_passed = [[ "$$(grep '^SIGNOFF ' $(1) | tail -n 1)" == "SIGNOFF PASS "* ]]
signoff_options = $(if $(filter $(LONG_CONFIGS),$(1)),$(LONG_SIGNOFF_OPTIONS),$(SIGNOFF_OPTIONS))
# $(call signoff_batch,CONFIGS,THREADS)
signoff_batch = $(foreach config,$(1),\
  ( signoff run $(ROOT)/signoff/$(config).toml -j $(2) $(call signoff_options,$(config)) --out $(SIGNOFF_OUT)/$(config) \
    > $(SIGNOFF_OUT)/$(config).log 2>&1; \
    $(call signoff_passed,$(SIGNOFF_OUT)/$(config).log) || echo $(config) >> $(SIGNOFF_FAILED) ) &) wait; \
  $(foreach config,$(1),tail -n 1 $(SIGNOFF_OUT)/$(config).log;)
# A line that calls make runs under make -n too, so it lists nothing then.
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_list = $(if $(SIGNOFF_DRY_RUN),true,echo $(1) >> $(SIGNOFF_FAILED))
# $(call signoff_report,RELEASE,ITEMS): which of ITEMS passed and which failed
signoff_report = passed=; failed=; \
  for item in $(2); do if grep -qx "$$item" $(SIGNOFF_FAILED); then failed="$$failed $$item"; else passed="$$passed $$item"; fi; done; \
  echo "$(1) signed off:$${passed:- none}"; [ -z "$$failed" ] || echo "$(1) not signed off:$$failed";

signoff: layout-base
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory layout-long || $(call signoff_list,layout-long)
	$(call signoff_batch,$(PARTITION_CONFIGS),$(SIGNOFF_PARTITION_THREADS))
	$(call signoff_batch,$(LONG_PARTITION_CONFIGS),$(SIGNOFF_LONG_THREADS))
	$(call signoff_batch,$(TOP_BATCH_1),$(SIGNOFF_TOP_THREADS))
	$(call signoff_batch,$(TOP_BATCH_2),$(SIGNOFF_TOP_2_THREADS))
	$(call signoff_batch,$(LONG_TOP_CONFIGS),$(SIGNOFF_LONG_THREADS))
	$(foreach check,$(OWN_CHECKS) $(LONG_OWN_CHECKS),$(MAKE) --no-print-directory PARTITION_STAGE=$(PARTITION_LAST_STAGE) $(check) || $(call signoff_list,$(check));)
	@$(call signoff_report,the three revisions,$(CONFIGS) $(OWN_CHECKS)) \
	$(call signoff_report,the long-delay derivative,$(LONG_CONFIGS) $(LONG_OWN_CHECKS)) \
	! grep -qx layout-long $(SIGNOFF_FAILED) || echo "the long-delay derivative's layout failed: make layout-long"; \
	[ ! -s $(SIGNOFF_FAILED) ]

# The partitions keep their released layouts byte for byte: the slice and the
# front end release 1.3's, the derivative's front end release 1.4's. A missing
# DEF fails as a mismatch does.
RELEASE_LAYOUTS := $(ROOT)/runs/released-partitions.sha256
.PHONY: check-release-layouts
check-release-layouts:
	cd $(ROOT)/build/flow && sha256sum --strict -c $(RELEASE_LAYOUTS)

# hand-off views of the three revisions, in build/views/base, b and c, and
# of the long-delay derivative, in build/views/long
include flow/views.mk
include flow/views_long.mk
.NOTPARALLEL: views
views: views-base views-b views-c views-long pin-order pin-order-long

# Stepping B: the functional ECO, a scripted stage on the top's routed database.
# Include after flow/flow.mk and flow/top.mk, and beside eco/eco.mk, whose
# source step writes the patched copy of the RTL.

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco

# patched sources, and the base layout that the ECO starts from
ECO_SOURCE ?= $(ROOT)/build/eco/src
ECO_SOURCE_STEP ?= eco-source
ECO_BASE_WORK ?= $(TOP_WORK)
ECO_BASE_STEP ?= final-brc
ECO_VIEWS ?= $(TOP_WORK)/views/final
ECO_PARTITION_GDS ?= $(TOP_PARTITION_GDS)
ECO_BASE = $(ECO_BASE_WORK)/results/asap7/brc/base
ECO_BASE_SYNTH = $(ECO_BASE_WORK)/synth
ECO_RTL = $(ECO_SOURCE)/rtl/brc_pkg.sv $(filter-out %/brc_pkg.sv,$(sort $(shell ls $(ECO_SOURCE)/rtl/*.sv)))

ECO_WORK := $(ROOT)/build/flow/brc_b
ECO_SYNTH := $(ECO_WORK)/synth
ECO_RESULTS := $(ECO_WORK)/results/asap7/brc/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/brc/base
ECO_OBJECTS := $(ECO_WORK)/objects/asap7/brc/base
ECO_VIEW_FILES = $(foreach p,$(PARTITIONS),$(ECO_VIEWS)/$(p).lef $(ECO_VIEWS)/$(p)_slow.lib $(ECO_VIEWS)/$(p)_fast.lib)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/brc/config.mk WORK_HOME=$(ECO_WORK) \
  BRC_NETLIST=$(ECO_SYNTH)/netlist.v BRC_SDC=$(TOP_SDC) BRC_VIEWS=$(ECO_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_ARGS) NUM_CORES=$(TOP_THREADS)

.PHONY: eco-brc_b

# synthesis of the patched top, with the settings of the base top's
synth-brc_b: $(ECO_SOURCE_STEP) FORCE
	@mkdir -p $(ECO_SYNTH)
	@$(STAMP) $(ECO_WORK)/synth.stamp \
	  --inputs $(ECO_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) \
	  --outputs $(ECO_SYNTH)/netlist.v \
	  --settings "$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_BOXES_brc) $(LAYOUT_GRADE)" \
	  '$(call synthesize,brc,$(ECO_RTL),$(TOP_SDC),$(ECO_SYNTH),$(SYNTH_BOXES_brc))'
	@$(call synthesis_summary,$(ECO_SYNTH))

# changed registers and the gates to copy into the base's final netlist
ECO_PATCH_INPUTS = $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_BASE_SYNTH)/netlist.v $(ECO_BASE_SYNTH)/registers.txt \
  $(ECO_SYNTH)/netlist.v $(ECO_SYNTH)/registers.txt $(ECO_DIR)/patch.py
ECO_PATCH_LIBS = $(SYNTH_LIBS) $(filter %_slow.lib,$(ECO_VIEW_FILES))

patch-brc_b: synth-brc_b $(ECO_BASE_STEP) FORCE
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@$(STAMP) $(ECO_WORK)/patch.stamp \
	  --inputs $(ECO_PATCH_INPUTS) $(ECO_PATCH_LIBS) \
	  --outputs $(ECO_RESULTS)/eco.patch \
	  --settings "scan_en held at 0 $(LAYOUT_GRADE)" \
	  'python3 $(ECO_DIR)/patch.py --routed $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
	     --base $(ECO_BASE_SYNTH)/netlist.v --base-registers $(ECO_BASE_SYNTH)/registers.txt \
	     --new $(ECO_SYNTH)/netlist.v --new-registers $(ECO_SYNTH)/registers.txt \
	     --libs $(ECO_PATCH_LIBS) --out $(ECO_RESULTS)/eco.patch --report $(ECO_REPORTS)/eco_patch.rpt'

# the patch on a copy of the base's final database, placed and routed
# The base's final constraints carry its own core period, in the clock and in
# the one-period bounds of the resets and crossings. The ECO retimes them to
# the layout's period, so that a base closed at another grade is repaired at
# this one.
ECO_START_SDC = base_period=$$(sed -nE "s/^create_clock -name clk -period ([0-9.]+) .*/\1/p" $(ECO_BASE)/6_final.sdc | sed "s/[.]/[.]/g") && \
  test -n "$$base_period" && \
  sed -E "s/ $${base_period}( |$$)/ $(LAYOUT_PERIOD_PS).0000\1/" $(ECO_BASE)/6_final.sdc > $(ECO_RESULTS)/5_0_start.sdc

edit-brc_b: patch-brc_b FORCE
	@$(STAMP) $(ECO_WORK)/edit.stamp \
	  --inputs $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco.patch $(ECO_DIR)/edit.tcl $(ECO_DIR)/layout.tcl \
	    $(ECO_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk \
	  --outputs $(ECO_RESULTS)/5_1_edit.odb \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/5_0_start.odb && \
	   $(ECO_START_SDC) && \
	   $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_DIR)/edit.tcl RUN_LOG_NAME_STEM=5_1_edit'

# timing repair on extracted parasitics: setup, then hold
repair-brc_b: edit-brc_b FORCE
	@$(STAMP) $(ECO_WORK)/repair.stamp \
	  --inputs $(ECO_RESULTS)/5_1_edit.odb $(ECO_RESULTS)/5_1_edit.sdc $(ECO_RESULTS)/eco.patch $(ECO_DIR)/repair.tcl $(ECO_DIR)/layout.tcl \
	    $(ECO_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk \
	  --outputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  '$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_DIR)/repair.tcl RUN_LOG_NAME_STEM=5_2_repair'

# final database, DEF, netlist, parasitics and GDS, as for the base top
# The drop analysis of the final report reads the bump files of the base.
final-brc_b: repair-brc_b FORCE
	@$(STAMP) $(ECO_WORK)/final.stamp \
	  --inputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_PARTITION_GDS) \
	    $(TOP_FLOW_DIR)/brc/config.mk $(TOP_FINAL_HOOKS) \
	  --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
	    $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'mkdir -p $(ECO_OBJECTS) && cp $(ECO_BASE_WORK)/objects/asap7/brc/base/bumps_*.vsrc $(ECO_OBJECTS)/ && \
	   $(ECO_FLOW_MAKE) BRC_PARTITION_GDS="$(ECO_PARTITION_GDS)" do-finish do-gds'

eco-brc_b: final-brc_b eco-frozen

# equivalence of the ECO's netlist with the patched RTL
# The partitions are compared at their pins, as the top sees them. The proof
# goes through the synthesized netlist of the patched RTL, from which the ECO
# copies its gates: that netlist against the RTL with the synthesis' hints,
# then the ECO's netlist against it register by register. Straight from the
# RTL, the equivalence checker finds no relation between the registers of
# the ECO's netlist.
equiv-brc_b: final-brc_b FORCE
	$(call equivalence,brc,$(ECO_RTL),$(ECO_SYNTH)/netlist.v,$(CLOCKS_brc),$(ECO_WORK)/equiv_synth,--stages $(ECO_SYNTH)/stages --boxes $(PARTITIONS))
	@tail -n 1 $(ECO_WORK)/equiv_synth.log
	$(call equivalence,brc,$(ECO_RTL),$(ECO_RESULTS)/6_final.v,$(CLOCKS_brc),$(ECO_WORK)/equiv,--scan --boxes $(PARTITIONS) --golden-netlist $(ECO_SYNTH)/netlist.v)
	@tail -n 1 $(ECO_WORK)/equiv.log

# picture of the changed region
picture-brc_b: final-brc_b FORCE
	mkdir -p $(ROOT)/doc/figures
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_PARTITION_LEFS="$(filter %.lef,$(ECO_VIEW_FILES))" \
	  ECO_PICTURE_DEF=$(ECO_RESULTS)/6_final.def ECO_PICTURE_PNG=$(ROOT)/doc/figures/brc_b_eco.png \
	  ECO_PICTURE_CELLS="$(ECO_REPORTS)/5_1_edit_cells.txt $(ECO_REPORTS)/5_2_repair_cells.txt" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -exit $(ECO_DIR)/picture.tcl

# stepping B's frozen exceptions, from the edit stage's cell report
# The file is committed, because runs without a layout read it too. It is
# rewritten only when its content changes, and must then be committed again.
ECO_FROZEN := signoff/brc_b.frozen.toml
eco-frozen: edit-brc_b FORCE
	cd $(ROOT) && python3 $(ECO_DIR)/frozen.py --start $(patsubst $(ROOT)/%,%,$(ECO_BASE))/6_final.def \
	  --edit-report $(patsubst $(ROOT)/%,%,$(ECO_REPORTS))/5_1_edit.rpt \
	  $(patsubst $(ROOT)/%,%,$(ECO_REPORTS))/5_1_edit_cells.txt $(ECO_FROZEN)

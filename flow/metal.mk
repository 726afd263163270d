# Stepping C: a metal-only change, a scripted stage on stepping B's final
# database. Include after flow/eco.mk.

METAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/metal
METAL_CHANGE ?= $(ROOT)/eco/c/metal.tcl
METAL_SOURCE ?= $(ROOT)/build/eco/src_c
METAL_START = $(ECO_RESULTS)
METAL_WORK := $(ROOT)/build/flow/brc_c
METAL_SYNTH := $(METAL_WORK)/synth
METAL_RESULTS := $(METAL_WORK)/results/asap7/brc/base
METAL_REPORTS := $(METAL_WORK)/reports/asap7/brc/base
METAL_OBJECTS := $(METAL_WORK)/objects/asap7/brc/base
METAL_RTL = $(METAL_SOURCE)/rtl/brc_pkg.sv $(filter-out %/brc_pkg.sv,$(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)))
# Only the masks from M1 to M4 and the cuts between them may change.
METAL_LAYERS := M1 M2 M3 M4
METAL_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/brc/config.mk WORK_HOME=$(METAL_WORK) \
  BRC_NETLIST=$(METAL_SYNTH)/netlist.v BRC_SDC=$(TOP_SDC) BRC_VIEWS=$(ECO_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" $(PNR_FLOW_ARGS) NUM_CORES=$(TOP_THREADS)

.PHONY: eco-brc_c edit-brc_c route-brc_c final-brc_c synth-brc_c equiv-brc_c picture-brc_c

# synthesis of stepping C's RTL, for sign-off's comparison with the layout
synth-brc_c: eco-source-c FORCE
	@mkdir -p $(METAL_SYNTH)
	@$(STAMP) $(METAL_WORK)/synth.stamp \
	  --inputs $(METAL_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) \
	  --outputs $(METAL_SYNTH)/netlist.v \
	  --settings "$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_BOXES_brc) $(LAYOUT_GRADE)" \
	  '$(call synthesize,brc,$(METAL_RTL),$(TOP_SDC),$(METAL_SYNTH),$(SYNTH_BOXES_brc))'
	@$(call synthesis_summary,$(METAL_SYNTH))

# the pins that the change moves, on a copy of stepping B's final database
edit-brc_c: final-brc_b FORCE
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	@$(STAMP) $(METAL_WORK)/edit.stamp \
	  --inputs $(METAL_START)/6_final.odb $(METAL_START)/6_final.sdc $(METAL_CHANGE) $(METAL_DIR)/edit.tcl \
	    $(ECO_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk \
	  --outputs $(METAL_RESULTS)/5_1_edit.def $(METAL_RESULTS)/5_1_moved.tsv $(METAL_REPORTS)/spares_used.txt \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'cp $(METAL_START)/6_final.odb $(METAL_RESULTS)/5_0_start.odb && \
	   cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/5_0_start.sdc && \
	   $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_DIR)/edit.tcl METAL_CHANGE=$(METAL_CHANGE) RUN_LOG_NAME_STEM=5_1_edit'

# the touched nets routed in a scratch design that holds every other wire,
# then spliced into the edited DEF
route-brc_c: edit-brc_c FORCE
	@$(STAMP) $(METAL_WORK)/route.stamp \
	  --inputs $(METAL_RESULTS)/5_1_edit.def $(METAL_RESULTS)/5_1_moved.tsv $(METAL_DIR)/scratch.py \
	    $(METAL_DIR)/route.tcl $(METAL_DIR)/load.tcl $(ECO_VIEW_FILES) $(TOP_FLOW_DIR)/brc/config.mk \
	  --outputs $(METAL_RESULTS)/5_route.odb $(METAL_RESULTS)/5_route.sdc \
	  --settings "$(METAL_LAYERS) $(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'python3 $(METAL_DIR)/scratch.py scratch --edited $(METAL_RESULTS)/5_1_edit.def --moved $(METAL_RESULTS)/5_1_moved.tsv \
	     --lef $$($(METAL_FLOW_MAKE) --eval "print-lefs: ; @echo \$$(TECH_LEF) \$$(SC_LEF) \$$(ADDITIONAL_LEFS)" print-lefs) \
	     --layers $(METAL_LAYERS) --plan $(METAL_RESULTS)/5_2_plan.json --out $(METAL_RESULTS)/5_2_scratch.def && \
	   $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_DIR)/route.tcl RUN_LOG_NAME_STEM=5_2_metal \
	     METAL_SCRATCH_DEF=$(METAL_RESULTS)/5_2_scratch.def METAL_ROUTED_DEF=$(METAL_RESULTS)/5_2_routed.def \
	     METAL_BOTTOM_LAYER=$(firstword $(filter-out M1,$(METAL_LAYERS))) METAL_TOP_LAYER=$(lastword $(METAL_LAYERS)) && \
	   python3 $(METAL_DIR)/scratch.py splice --edited $(METAL_RESULTS)/5_1_edit.def --routed $(METAL_RESULTS)/5_2_routed.def \
	     --layers $(METAL_LAYERS) --plan $(METAL_RESULTS)/5_2_plan.json --out $(METAL_RESULTS)/5_3_spliced.def && \
	   $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(METAL_DIR)/load.tcl RUN_LOG_NAME_STEM=5_3_load \
	     METAL_SPLICED_DEF=$(METAL_RESULTS)/5_3_spliced.def && \
	   cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/5_route.sdc'

# final database, DEF, netlist, parasitics and GDS, as for stepping B
final-brc_c: route-brc_c FORCE
	@$(STAMP) $(METAL_WORK)/final.stamp \
	  --inputs $(METAL_RESULTS)/5_route.odb $(METAL_RESULTS)/5_route.sdc $(ECO_PARTITION_GDS) \
	    $(TOP_FLOW_DIR)/brc/config.mk $(TOP_FINAL_HOOKS) \
	  --outputs $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds \
	    $(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.spef \
	  --settings "$(TOP_DONT_USE) $(LAYOUT_GRADE)" \
	  'mkdir -p $(METAL_OBJECTS) && cp $(ECO_BASE_WORK)/objects/asap7/brc/base/bumps_*.vsrc $(METAL_OBJECTS)/ && \
	   $(METAL_FLOW_MAKE) BRC_PARTITION_GDS="$(ECO_PARTITION_GDS)" do-finish do-gds'

eco-brc_c: final-brc_c synth-brc_c

# equivalence of stepping C's netlist with its RTL
# Through stepping C's synthesized netlist, as for stepping B.
equiv-brc_c: final-brc_c synth-brc_c FORCE
	$(call equivalence,brc,$(METAL_RTL),$(METAL_SYNTH)/netlist.v,$(CLOCKS_brc),$(METAL_WORK)/equiv_synth,--stages $(METAL_SYNTH)/stages --boxes $(PARTITIONS))
	@tail -n 1 $(METAL_WORK)/equiv_synth.log
	$(call equivalence,brc,$(METAL_RTL),$(METAL_RESULTS)/6_final.v,$(CLOCKS_brc),$(METAL_WORK)/equiv,--scan --boxes $(PARTITIONS) --golden-netlist $(METAL_SYNTH)/netlist.v)
	@tail -n 1 $(METAL_WORK)/equiv.log

# close-up of the change and its spares
picture-brc_c: final-brc_c FORCE
	mkdir -p $(ROOT)/doc/figures
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_PARTITION_LEFS="$(filter %.lef,$(ECO_VIEW_FILES))" \
	  METAL_PICTURE_DEF=$(METAL_RESULTS)/6_final.def METAL_PICTURE_PNG=$(ROOT)/doc/figures/brc_c_metal.png \
	  METAL_SPARES_USED=$(METAL_REPORTS)/spares_used.txt \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -exit $(METAL_DIR)/picture.tcl

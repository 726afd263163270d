# The project's own sign-off checks, for the targets that the sign-off command
# does not measure. Include after tools/tools.mk:
#   make checks                        on sign-off's final views (CHECK_SO_DIR)
#   make checks CHECK_STAGE=placed     on the placed databases, without parasitics
#   make checks-b                      on stepping B's final views (CHECK_REVISION=b)
#   make checks-c                      on stepping C's final views (CHECK_REVISION=c)
#   make checks-long                   on the long-delay derivative's final views (CHECK_REVISION=long)
#   make checks CHECK_GRADE=fast       at the fast grade's period, on its sign-off runs
#   make check-metal-only              stepping C against stepping B, instances and GDS layers

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/../..)
CHECK_STAGE ?= final
CHECK_REVISION ?= base
ifeq ($(filter base b c long,$(CHECK_REVISION)),)
$(error CHECK_REVISION is base, b, c or long, not '$(CHECK_REVISION)')
endif
CHECK_GRADE ?= base
ifeq ($(filter base fast,$(CHECK_GRADE)),)
$(error CHECK_GRADE is base or fast, not '$(CHECK_GRADE)')
endif

# grades
# One layout serves both. A grade sets the core period that the SDCs read,
# and names the sign-off runs at that period, whose netlists and parasitics
# the checks take.
CHECK_PERIOD_PS_base := 943
CHECK_PERIOD_PS_fast := 889
CHECK_PERIOD_PS := $(CHECK_PERIOD_PS_$(CHECK_GRADE))
CHECK_PERIOD_NS := $(shell python3 -c "print($(CHECK_PERIOD_PS) / 1000)")
CHECK_CONFIG_SUFFIX := $(if $(filter fast,$(CHECK_GRADE)),_fast)
CHECK_GRADE_DIR := $(if $(filter fast,$(CHECK_GRADE)),fast/)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks/$(CHECK_GRADE_DIR)$(if $(filter b c long,$(CHECK_REVISION)),$(CHECK_REVISION)/)$(CHECK_STAGE)
CHECK_THREADS ?= 4
CHECK_PY := python3 -B

# kit views
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_VTS ?= LVT SLVT RVT
check_libs = $(foreach vt,$(CHECK_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
# every corner of sign-off
CHECK_CORNERS ?= SS TT FF
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
CHECK_SRAM_MODELS = $(CHECK_SOURCE)/tb/sram/fakeregfile_64x64.sv $(CHECK_SOURCE)/tb/sram/fakeregfile_128x64.sv
CHECK_CELL_MODELS = $(CHECKS_OUT)/cells/cells.v
CHECK_KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v

# the simulator's command, its arguments filled in by each script
CHECK_SIMULATE = $(call simulate,@FILES@,@TOP@,@SEED@)

# RTL and testbench files, as the revision's design file lists them from the
# project's root. Where that file can't be read, its own name is given
# instead, so that each check which needs the list fails on it.
CHECK_DESIGN = $(CHECK_SOURCE)/design.json
check_design_files = $(or $(addprefix $(CHECKS_ROOT)/,$(shell $(CHECK_PY) -c \
  "import functools, json, sys; print(' '.join(functools.reduce(dict.get, sys.argv[2:], json.load(open(sys.argv[1])))))" \
  $(CHECK_DESIGN) $(1) 2> /dev/null)),$(CHECK_DESIGN))
CHECK_RTL = $(call check_design_files,files)
CHECK_BENCH = $(call check_design_files,bench files)

# levels and their views
# The derivative has a top and a front end of its own, under their own module
# names, and reuses the signed-off slice. Its instances keep the base's names.
ifeq ($(CHECK_REVISION),long)
CHECK_TOP := brc_long
CHECK_FRONT_END := brc_fe_long
CHECK_UTILIZATION_LEVELS := brc_fe_long
else
CHECK_TOP := brc
CHECK_FRONT_END := brc_fe
CHECK_UTILIZATION_LEVELS := brc_fe brc_slice
endif
CHECK_LEVELS := $(CHECK_TOP) $(CHECK_FRONT_END) brc_slice
CHECK_PARTITIONS := $(CHECK_FRONT_END) brc_slice
CHECK_BLOCKS := u_fe u_slice0 u_slice1 u_slice2 u_slice3
check_block_level = $(if $(filter u_fe,$(1)),$(CHECK_FRONT_END),brc_slice)

# revisions
# Stepping B changes the top alone. Its sources are the patched copy, its
# layout is the ECO stage's and its sign-off run has a configuration of its
# own. The partitions are the base's own in both revisions.
# Stepping C is a metal change on stepping B's layout, with sources of its own.
# The long-delay derivative is a design of its own from its patched sources,
# with layouts of its top and front end.
ifeq ($(CHECK_REVISION),b)
CHECK_SOURCE = $(CHECKS_ROOT)/build/eco/src
CHECK_TOP_LAYOUT = brc_b
else ifeq ($(CHECK_REVISION),c)
CHECK_SOURCE = $(CHECKS_ROOT)/build/eco/src_c
CHECK_TOP_LAYOUT = brc_c
else ifeq ($(CHECK_REVISION),long)
CHECK_SOURCE = $(CHECKS_ROOT)/build/eco/src_long
CHECK_TOP_LAYOUT = brc_long
else
CHECK_SOURCE = $(CHECKS_ROOT)
CHECK_TOP_LAYOUT = brc
endif
CHECK_TOP_CONFIG = $(CHECK_TOP_LAYOUT)$(CHECK_CONFIG_SUFFIX)
CHECK_TOP_WORK = $(CHECKS_ROOT)/build/flow/$(CHECK_TOP_LAYOUT)
check_config = $(if $(filter $(CHECK_TOP),$(1)),$(CHECK_TOP_CONFIG),$(1)$(CHECK_CONFIG_SUFFIX))

# the flow's results; the utilization target holds as placed, before the tree and repair add cells
CHECK_PLACED_DIR = $(CHECKS_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
CHECK_PLACED_DEF = $(call CHECK_PLACED_DIR,$(1))/3_place.def
CHECK_TOP_RESULTS = $(CHECK_TOP_WORK)/results/asap7/$(CHECK_TOP)/base

ifneq ($(filter b-placed c-placed,$(CHECK_REVISION)-$(CHECK_STAGE)),)
$(error steppings B and C have no placed stage: their ECOs start from routed databases)
endif

ifeq ($(CHECK_STAGE),placed)
# The top's placed netlist is written from its database; the partitions' flow writes theirs.
CHECK_NETLIST_$(CHECK_TOP) = $(CHECKS_OUT)/netlists/$(CHECK_TOP).v
CHECK_BUILT = $(CHECK_NETLIST_$(CHECK_TOP))
CHECK_NETLIST_$(CHECK_FRONT_END) = $(call CHECK_PLACED_DIR,$(CHECK_FRONT_END))/3_place.v
CHECK_NETLIST_brc_slice = $(call CHECK_PLACED_DIR,brc_slice)/3_place.v
CHECK_DEF = $(call CHECK_PLACED_DIR,$(1))/3_place.def
CHECK_TIMING_FLAGS = --no-parasitics --ideal-clocks
CHECK_SPEF_ARGS =
CHECK_POWER_SPEF_ARGS =
$(CHECK_NETLIST_$(CHECK_TOP)): $(call CHECK_PLACED_DIR,$(CHECK_TOP))/3_place.odb
	@mkdir -p $(dir $@)
	env CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_EXE) -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/write_netlist.tcl > $@.log 2>&1
else
CHECK_SO_DIR ?= $(CHECKS_ROOT)/build/so
CHECK_NETLIST_$(CHECK_TOP) = $(CHECK_SO_DIR)/$(CHECK_TOP_CONFIG)/layout/final.v
CHECK_BUILT =
CHECK_NETLIST_$(CHECK_FRONT_END) = $(CHECK_SO_DIR)/$(CHECK_FRONT_END)$(CHECK_CONFIG_SUFFIX)/layout/final.v
CHECK_NETLIST_brc_slice = $(CHECK_SO_DIR)/brc_slice$(CHECK_CONFIG_SUFFIX)/layout/final.v
CHECK_DEF = $(CHECK_SO_DIR)/$(call check_config,$(1))/layout/final.def
CHECK_SPEF = $(CHECK_SO_DIR)/$(1)$(CHECK_CONFIG_SUFFIX)/parasitics/$(2).spef
# Sign-off's SPEF of the top leaves the partitions' pins out of each net's
# connections, so a net into a partition loses its parasitics in a flat read.
# The flow's own final SPEF of the top keeps them, and serves every corner,
# since the kit has one set of RC rules.
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TIMING_FLAGS =
CHECK_SPEF_ARGS = $(foreach corner,$(CHECK_CORNERS),--spef $(corner)=.:$(CHECK_TOP_SPEF) \
  $(foreach block,$(CHECK_BLOCKS),--spef $(corner)=$(block):$(call CHECK_SPEF,$(call check_block_level,$(block)),$(corner))))
CHECK_POWER_SPEF_ARGS = --spef .:$(CHECK_TOP_SPEF) \
  $(foreach block,$(CHECK_BLOCKS),--spef $(block):$(call CHECK_SPEF,$(call check_block_level,$(block)),SS))
endif
CHECK_NETLISTS = $(CHECK_NETLIST_$(CHECK_TOP)) $(CHECK_NETLIST_$(CHECK_FRONT_END)) $(CHECK_NETLIST_brc_slice)

# the derivative's pins against the base's (see the pin check below); set
# here, since the targets' list is expanded where the rule stands
ifeq ($(CHECK_REVISION),long)
CHECK_PIN_LEVELS := $(CHECK_TOP) $(CHECK_FRONT_END)
endif

CHECK_RESULTS = flat/flat_timing flat/clock_tree $(addprefix floorplan/utilization_,$(CHECK_UTILIZATION_LEVELS)) \
  floorplan/channels_$(CHECK_TOP) slvt/slvt_share power/idle_power xcheck/xcheck_rtl xcheck/xcheck_synth \
  xcheck/xcheck_$(CHECK_STAGE) $(addprefix scan/scan_,$(CHECK_LEVELS)) spares/spare_inventory \
  $(addprefix floorplan/pin_sides_,$(CHECK_PIN_LEVELS))
CHECK_TARGETS = checks-flat-timing checks-clock-tree $(addprefix checks-utilization-,$(CHECK_UTILIZATION_LEVELS)) \
  checks-channels checks-slvt checks-power checks-xcheck-rtl checks-xcheck-synth checks-xcheck-$(CHECK_STAGE) \
  $(addprefix checks-scan-,$(CHECK_LEVELS)) checks-spares $(addprefix checks-pin-sides-,$(CHECK_PIN_LEVELS))

.PHONY: checks $(CHECK_TARGETS)

# Each check first removes its earlier result, so that a check which stops
# before writing its own can't pass on an old one.
check_run = rm -f $(CHECKS_OUT)/$(1).json && env CORE_PERIOD_PS=$(CHECK_PERIOD_PS) $(CHECK_PY) $(CHECKS_DIR)/$(2)

# Under this target every check runs, whatever the others give, and the
# summary then fails on any miss or missing result.
checks: CHECK_IGNORE := -
checks: $(CHECK_TARGETS)
	$(CHECK_PY) $(CHECKS_DIR)/summary.py $(foreach result,$(CHECK_RESULTS),$(CHECKS_OUT)/$(result).json)

$(CHECK_CELL_MODELS): $(CHECK_KIT_MODELS) $(CHECKS_DIR)/sim_cells.py
	$(CHECK_PY) $(CHECKS_DIR)/sim_cells.py $(CHECK_KIT_MODELS) --out $@

# flat timing at every mode and corner, and the clock tree over every level from its slow session
checks-flat-timing: $(CHECK_BUILT)
	$(CHECK_IGNORE)$(call check_run,flat/flat_timing,flat_timing.py) --pnr $(PNR_EXE) --threads $(CHECK_THREADS) --top $(CHECK_TOP) \
	  $(foreach level,$(CHECK_FRONT_END) brc_slice $(CHECK_TOP),--netlist $(CHECK_NETLIST_$(level))) \
	  $(foreach corner,$(CHECK_CORNERS),$(foreach lib,$(call check_libs,$(corner)),--libs $(corner)=$(lib))) \
	  --sdc func=$(CHECKS_ROOT)/constraints/$(CHECK_TOP)_func.sdc --sdc shift=$(CHECKS_ROOT)/constraints/$(CHECK_TOP)_shift.sdc \
	  $(CHECK_SPEF_ARGS) $(CHECK_TIMING_FLAGS) --out $(CHECKS_OUT)/flat

checks-clock-tree: checks-flat-timing
	$(CHECK_IGNORE)$(call check_run,flat/clock_tree,clock_tree.py) $(CHECKS_OUT)/flat/clock_pins.tsv \
	  --max-insertion-ns 0.595 --max-skew-ns 0.100 --out $(CHECKS_OUT)/flat

# partition utilization as placed, and the top's channels
$(addprefix checks-utilization-,$(CHECK_UTILIZATION_LEVELS)): checks-utilization-%:
	$(CHECK_IGNORE)$(call check_run,floorplan/utilization_$*,floorplan.py) utilization $(call CHECK_PLACED_DEF,$*) --lef $(CHECK_LEFS) \
	  --name utilization_$* --target 54 --tolerance 2 --out $(CHECKS_OUT)/floorplan

# the same figure on the final layout, beside the checks: make utilization-final
.PHONY: utilization-final
utilization-final:
	$(foreach level,$(CHECK_UTILIZATION_LEVELS),$(CHECK_PY) $(CHECKS_DIR)/floorplan.py utilization \
	  $(call CHECK_PLACED_DIR,$(level))/6_final.def --lef $(CHECK_LEFS) --name utilization_final_$(level) \
	  --target 54 --tolerance 2 --out $(CHECKS_OUT)/floorplan &&) true

checks-channels:
	$(CHECK_IGNORE)$(call check_run,floorplan/channels_$(CHECK_TOP),floorplan.py) channels $(call CHECK_DEF,$(CHECK_TOP)) --name channels_$(CHECK_TOP) \
	  --block-def $(foreach level,$(CHECK_PARTITIONS),$(level)=$(call CHECK_DEF,$(level))) \
	  --logic-beside u_fe --blocks 5 --max-um 12 --out $(CHECKS_OUT)/floorplan

checks-slvt: $(CHECK_BUILT)
	$(CHECK_IGNORE)$(call check_run,slvt/slvt_share,slvt_share.py) --netlist $(CHECK_NETLISTS) --top $(CHECK_TOP) --max-pct 28 --out $(CHECKS_OUT)/slvt

# idle against full load, from the workload on the netlists, with the
# testbench's core clock at the grade's period
CHECK_BENCH_TOP = $(shell $(CHECK_PY) -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" \
  $(CHECK_DESIGN) 2> /dev/null)
ifeq ($(CHECK_REVISION),long)
CHECK_POWER_NAMES = --top $(CHECK_TOP) --blocks $(CHECK_PARTITIONS) --bench-top $(or $(CHECK_BENCH_TOP),$(CHECK_DESIGN))
endif
checks-power: $(CHECK_BUILT) $(CHECK_CELL_MODELS)
	$(CHECK_IGNORE)$(call check_run,power/idle_power,idle_power.py) --simulate '$(CHECK_SIMULATE)' --pnr $(PNR_EXE) --threads 2 \
	  --netlist $(CHECK_NETLISTS) --models $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_POWER_NAMES) \
	  --bench $(CHECK_BENCH) --plusargs "+test=workload +period_ns=$(CHECK_PERIOD_NS)" \
	  --libs $(call check_libs,SS) --sdc $(CHECKS_ROOT)/constraints/$(CHECK_TOP)_func.sdc \
	  $(CHECK_POWER_SPEF_ARGS) $(CHECK_TIMING_FLAGS) --max-pct 15 --out $(CHECKS_OUT)/power

# no unknown one-bit output after reset: RTL, synthesized and this stage's netlists
CHECK_XCHECK_TOP = $(if $(filter long,$(CHECK_REVISION)),--top $(CHECK_TOP))
CHECK_SYNTH = $(CHECK_TOP_WORK)/synth/netlist.v $(foreach level,$(CHECK_PARTITIONS),$(CHECKS_ROOT)/build/flow/$(level)/synth/netlist.v)
CHECK_SOURCES_rtl = $(CHECK_RTL)
CHECK_SOURCES_synth = $(CHECK_SYNTH)
CHECK_SOURCES_$(CHECK_STAGE) = $(CHECK_NETLISTS)
CHECK_TOP_FILE_rtl = $(CHECK_SOURCE)/rtl/$(CHECK_TOP).sv
CHECK_TOP_FILE_synth = $(firstword $(CHECK_SYNTH))
CHECK_TOP_FILE_$(CHECK_STAGE) = $(CHECK_NETLIST_$(CHECK_TOP))
$(addprefix checks-xcheck-,rtl synth $(CHECK_STAGE)): checks-xcheck-%: $(CHECK_BUILT) $(CHECK_CELL_MODELS)
	$(CHECK_IGNORE)$(call check_run,xcheck/xcheck_$*,xcheck.py) --simulate '$(CHECK_SIMULATE)' --name xcheck_$* \
	  --sources $(CHECK_SOURCES_$*) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) --top-file $(CHECK_TOP_FILE_$*) $(CHECK_XCHECK_TOP) \
	  --out $(CHECKS_OUT)/xcheck

# every scan chain shifts: twelve at the top, two in each partition alone
CHECK_CHAINS_$(CHECK_TOP) = 12
CHECK_CHAINS_$(CHECK_FRONT_END) = 2
CHECK_CHAINS_brc_slice = 2
CHECK_SCAN_NETLISTS_$(CHECK_TOP) = $(CHECK_NETLISTS)
CHECK_SCAN_NETLISTS_$(CHECK_FRONT_END) = $(CHECK_NETLIST_$(CHECK_FRONT_END))
CHECK_SCAN_NETLISTS_brc_slice = $(CHECK_NETLIST_brc_slice)
# Stepping B's new flops join chain 10, the top's core chain. Every other
# chain must keep the length that the base's own scan check found.
CHECK_BASE_SCAN ?= $(CHECKS_ROOT)/build/checks/$(CHECK_GRADE_DIR)$(CHECK_STAGE)/scan/scan_brc.json
CHECK_ECO_CHAINS = 10
# Stepping C adds no flop, so every chain keeps stepping B's length.
CHECK_B_SCAN ?= $(CHECKS_ROOT)/build/checks/$(CHECK_GRADE_DIR)b/$(CHECK_STAGE)/scan/scan_brc.json
# The derivative's chains are its own, so nothing is compared.
ifeq ($(CHECK_REVISION),b)
CHECK_SCAN_ARGS_brc = --base-result $(CHECK_BASE_SCAN) --added-chains $(CHECK_ECO_CHAINS)
else ifeq ($(CHECK_REVISION),c)
CHECK_SCAN_ARGS_brc = --base-result $(CHECK_B_SCAN)
endif
$(addprefix checks-scan-,$(CHECK_LEVELS)): checks-scan-%: $(CHECK_BUILT) $(CHECK_CELL_MODELS)
	$(CHECK_IGNORE)$(call check_run,scan/scan_$*,scan_shift.py) --simulate '$(CHECK_SIMULATE)' --top $* --chains $(CHECK_CHAINS_$*) \
	  --netlist $(CHECK_SCAN_NETLISTS_$*) --models $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_SCAN_ARGS_$*) \
	  --out $(CHECKS_OUT)/scan

# pin sides and order against the base's final layouts
# The derivative's top and front end keep the base's pin plan on dies of
# their own size, so edge, order along the edge and layer are compared, not
# positions.
# The front end's reference is release 1.3's layout, which
# check-release-layouts holds to its hash.
CHECK_PIN_REFERENCE_$(CHECK_TOP) = $(CHECKS_ROOT)/build/flow/brc/results/asap7/brc/base/6_final.def
CHECK_PIN_REFERENCE_$(CHECK_FRONT_END) = $(CHECKS_ROOT)/build/flow/brc_fe/results/asap7/brc_fe/base/6_final.def
# The base front end's plan holds its control, clock, reset and scan pins to
# the east edge alone and leaves their order to the pin placer.
CHECK_PIN_ANY_ORDER_$(CHECK_FRONT_END) = --any-order clk rst_n accept 'cfg_.*' 'scan_.*'
$(addprefix checks-pin-sides-,$(CHECK_PIN_LEVELS)): checks-pin-sides-%:
	$(CHECK_IGNORE)$(call check_run,floorplan/pin_sides_$*,pin_sides.py) $(call CHECK_DEF,$*) \
	  --reference $(CHECK_PIN_REFERENCE_$*) $(CHECK_PIN_ANY_ORDER_$*) --name pin_sides_$* --out $(CHECKS_OUT)/floorplan

# The pin check must fail on the base top's layout with two pins swapped, one
# pin moved to the east edge, one pin on M6 and the DEF missing, and pass on
# the layout against itself. With the swapped pins' order left free it must
# pass, and with the moved pin's order left free still fail.
CHECK_PIN_TEST = $(CHECKS_ROOT)/build/checks/pin-sides-selftest
CHECK_PIN_BASE = $(CHECKS_ROOT)/build/flow/brc/results/asap7/brc/base/6_final.def
pin_sides_test = $(CHECK_PY) $(CHECKS_DIR)/pin_sides.py $(CHECK_PIN_TEST)/$(1).def --reference $(CHECK_PIN_BASE) \
  --name pin_$(1) --out $(CHECK_PIN_TEST)
.PHONY: checks-pin-sides-selftest
checks-pin-sides-selftest:
	@mkdir -p $(CHECK_PIN_TEST)
	cp $(CHECK_PIN_BASE) $(CHECK_PIN_TEST)/same.def
	sed -e 's/^    - band_a_data\[0\] + NET band_a_data\[0\] /    - SWAP /' \
	  -e 's/^    - band_a_data\[1\] + NET band_a_data\[1\] /    - band_a_data[0] + NET band_a_data[0] /' \
	  -e 's/^    - SWAP /    - band_a_data[1] + NET band_a_data[1] /' $(CHECK_PIN_BASE) > $(CHECK_PIN_TEST)/swapped.def
	sed '/^    - band_a_data\[0\] /,/FIXED/ s/FIXED ( 42 51372 )/FIXED ( 269958 51372 )/' $(CHECK_PIN_BASE) > $(CHECK_PIN_TEST)/moved.def
	sed '/^    - band_a_data\[0\] /,/FIXED/ s/LAYER M4 /LAYER M6 /' $(CHECK_PIN_BASE) > $(CHECK_PIN_TEST)/layer.def
	rm -f $(CHECK_PIN_TEST)/missing.def
	$(foreach bad,swapped moved layer,! cmp -s $(CHECK_PIN_TEST)/$(bad).def $(CHECK_PIN_BASE) &&) true
	! $(call pin_sides_test,swapped) && grep -q '"out_of_order": 1,' $(CHECK_PIN_TEST)/pin_swapped.json
	! $(call pin_sides_test,moved) && grep -q '"on_another_edge": 1,' $(CHECK_PIN_TEST)/pin_moved.json
	! $(call pin_sides_test,layer) && grep -q '"on_another_layer": 1,' $(CHECK_PIN_TEST)/pin_layer.json
	! $(call pin_sides_test,missing) && grep -q 'could not run' $(CHECK_PIN_TEST)/pin_missing.json
	$(call pin_sides_test,same)
	$(call pin_sides_test,swapped) --any-order 'band_a_data.*' --name pin_swapped_free
	! $(call pin_sides_test,moved) --any-order 'band_a_data.*' --name pin_moved_free \
	  && grep -q '"on_another_edge": 1,' $(CHECK_PIN_TEST)/pin_moved_free.json

# spare cells of the top
# Sixteen groups: fourteen on the gated leaf, the loop's on the core clock
# ahead of the root gates, the ring node's on ring_clk. Stepping B keeps the
# base's spares as they are, and stepping C keeps B's but for those that its
# metal change connected, which its ECO lists. The derivative's top has
# spares of its own, in the base top's groups.
CHECK_SPARE_LEFS = $(CHECK_LEFS) $(foreach level,$(CHECK_PARTITIONS),$(CHECKS_ROOT)/build/flow/$(CHECK_TOP)/views/final/$(level).lef)
CHECK_SPARE_ARGS_base =
CHECK_SPARE_ARGS_long =
CHECK_SPARE_ARGS_b = --same-as $(CHECKS_ROOT)/build/flow/brc/results/asap7/brc/base/6_final.def
CHECK_SPARE_ARGS_c = --same-as $(CHECKS_ROOT)/build/flow/brc_b/results/asap7/brc/base/6_final.def \
  --used $$(cat $(CHECKS_ROOT)/build/flow/brc_c/reports/asap7/brc/base/spares_used.txt)
checks-spares:
	$(CHECK_IGNORE)$(call check_run,spares/spare_inventory,spare_inventory.py) $(call CHECK_DEF,$(CHECK_TOP)) --lef $(CHECK_SPARE_LEFS) \
	  --groups 16 --clock 14=clk --clock 15=ring_clk --loop-group 14 --max-loop-um 10 \
	  $(CHECK_SPARE_ARGS_$(CHECK_REVISION)) --out $(CHECKS_OUT)/spares

# stepping B and C, the derivative, and the fast grade, with their results apart from the base's
.PHONY: checks-b checks-c checks-long checks-fast checks-b-fast checks-c-fast checks-long-fast checks-spares \
  checks-spares-selftest
checks-b:
	$(MAKE) --no-print-directory CHECK_REVISION=b checks
checks-fast:
	$(MAKE) --no-print-directory CHECK_GRADE=fast checks
checks-b-fast:
	$(MAKE) --no-print-directory CHECK_GRADE=fast CHECK_REVISION=b checks
checks-c:
	$(MAKE) --no-print-directory CHECK_REVISION=c checks
checks-c-fast:
	$(MAKE) --no-print-directory CHECK_GRADE=fast CHECK_REVISION=c checks
checks-long:
	$(MAKE) --no-print-directory CHECK_REVISION=long checks
checks-long-fast:
	$(MAKE) --no-print-directory CHECK_GRADE=fast CHECK_REVISION=long checks

# The spare check must fail on a layout with one spare input untied, and on
# one with a spare no longer fixed in place.
CHECK_SPARE_TEST = $(CHECKS_ROOT)/build/checks/spares-selftest
checks-spares-selftest:
	@mkdir -p $(CHECK_SPARE_TEST)
	sed 's/ ( spare_3_nand2_0 A )//' $(CHECK_TOP_RESULTS)/6_final.def > $(CHECK_SPARE_TEST)/untied.def
	sed -E 's/^(    - spare_5_xor2_0 XOR2x1_ASAP7_75t_L \+ )FIXED/\1PLACED/' $(CHECK_TOP_RESULTS)/6_final.def > $(CHECK_SPARE_TEST)/loose.def
	! cmp -s $(CHECK_SPARE_TEST)/untied.def $(CHECK_TOP_RESULTS)/6_final.def
	! cmp -s $(CHECK_SPARE_TEST)/loose.def $(CHECK_TOP_RESULTS)/6_final.def
	$(foreach bad,untied loose,! $(CHECK_PY) $(CHECKS_DIR)/spare_inventory.py $(CHECK_SPARE_TEST)/$(bad).def --lef $(CHECK_SPARE_LEFS) \
	  --groups 16 --clock 14=clk --clock 15=ring_clk --loop-group 14 --name spare_$(bad) --out $(CHECK_SPARE_TEST) &&) \
	$(CHECK_PY) $(CHECKS_DIR)/spare_inventory.py $(CHECK_TOP_RESULTS)/6_final.def --lef $(CHECK_SPARE_LEFS) \
	  --groups 16 --clock 14=clk --clock 15=ring_clk --loop-group 14 --name spare_good --out $(CHECK_SPARE_TEST)

# metal-only change: stepping C against stepping B by default
# Every instance must keep its master, place and orientation, and every GDS
# layer outside M1 to M4 and V1 to V3 must be unchanged, cell by cell.
METAL_ONLY_OLD ?= $(CHECKS_ROOT)/build/flow/brc_b/results/asap7/brc/base/6_final
METAL_ONLY_NEW ?= $(CHECKS_ROOT)/build/flow/brc_c/results/asap7/brc/base/6_final
METAL_ONLY_OLD_DEF ?= $(METAL_ONLY_OLD).def
METAL_ONLY_NEW_DEF ?= $(METAL_ONLY_NEW).def
METAL_ONLY_OLD_GDS ?= $(METAL_ONLY_OLD).gds
METAL_ONLY_NEW_GDS ?= $(METAL_ONLY_NEW).gds
METAL_ONLY_OUT ?= $(CHECKS_ROOT)/build/checks/metal_only
METAL_ONLY_SHOW ?= 20
# layer names: the kit's layer map, then the platform's stream-out technology for the flow's own layers
METAL_ONLY_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
METAL_ONLY_TECHNOLOGY ?= $(CHECK_PLATFORM)/KLayout/asap7.lyt
METAL_ONLY_NAMES = --layer-map $(METAL_ONLY_LAYER_MAP) --technology $(METAL_ONLY_TECHNOLOGY)

.PHONY: check-metal-only check-metal-only-selftest
check-metal-only:
	rm -f $(METAL_ONLY_OUT)/metal_only.json
	$(CHECK_PY) $(CHECKS_DIR)/metal_only.py --old-def $(METAL_ONLY_OLD_DEF) --new-def $(METAL_ONLY_NEW_DEF) \
	  --old-gds $(METAL_ONLY_OLD_GDS) --new-gds $(METAL_ONLY_NEW_GDS) $(METAL_ONLY_NAMES) --show $(METAL_ONLY_SHOW) --out $(METAL_ONLY_OUT)

# the comparison on spoiled copies of the old layout: a moved cell, a moved
# M5 shape, an unnamed layer and a missing file must fail, the layout against
# itself and a moved M3 shape must pass
check-metal-only-selftest:
	$(CHECK_PY) $(CHECKS_DIR)/metal_only_test.py --def $(METAL_ONLY_OLD_DEF) --gds $(METAL_ONLY_OLD_GDS) \
	  $(METAL_ONLY_NAMES) --out $(METAL_ONLY_OUT)/selftest

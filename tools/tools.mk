# Tool names, command lines and options. Everything outside tools/ speaks of
# synthesis, place and route, simulation and equivalence, and includes this.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# Slow libraries: LVT first (it sets the units and gives the flops), SLVT
# for the late paths, then the macros.
ASAP7_SS_LIBS = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_VTS ?= LVT SLVT
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS = $(call ASAP7_SS_LIBS,$(SYNTH_VTS)) $(SYNTH_MACRO_LIBS)

# The platform's bars, plus every flop without a scan twin (DFFHQx4 has Q
# where the SDFH cells have QN), latches, and the negative-edge and
# asynchronous flops, so that the flow can swap every register for SDFH.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_THREADS ?= 7
SYNTH_EFFORT ?= high

# $(call synthesize,TOP,SOURCES,SDC,OUT_DIR,BLACKBOXES)
synthesize = env SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_INCLUDE="$(dir $(firstword $(2)))" \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_TOOL) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1

# cells, area and slack of a run, from its closing note
synthesis_summary = grep -h "FLOW-040" $(1)/synth.log

# place and route: the stock flow, with this program in OpenROAD's place
PNR_TOOL := laypnr
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS ?= 7
PNR_VERSION = $(shell $(PNR_EXE) -version)
# Settings of the program's own, which the flow's hooks source, and those of
# the top's clock tree step
PNR_SETTINGS := $(TOOLS_DIR)/laypnr_settings.tcl
PNR_TREE_SETTINGS := $(TOOLS_DIR)/laypnr_tree.tcl
# Settings of the program's timer for measurements that must read as sign-off does
PNR_SIGNOFF_TIMING := $(TOOLS_DIR)/signoff_timing.tcl
# The tree builder spends skew on timing unless a bound is given, so the
# partitions' trees are held to 30 ps.
PNR_CTS_ARGS := -max_skew 30
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=$(PNR_TOOL) NUM_CORES=$(PNR_THREADS) TOOL_SETTINGS_TCL=$(PNR_SETTINGS) \
  TOOL_TREE_TCL=$(PNR_TREE_SETTINGS)

# simulation
SIM_TOOL := poppy
SIM_VERSION = $(shell $(SIM_TOOL) --version)
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence: gatesyn's reference of the RTL against a netlist, by eqcheck
EQUIV_TOOL := eqcheck
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version)
# $(call equivalence,TOP,RTL,NETLIST,CLOCKS,OUT_DIR,OPTIONS), OPTIONS: --stages DIR, --scan,
# --golden-netlist NETLIST (NETLIST against it register by register)
equivalence = python3 $(TOOLS_DIR)/equiv.py --top $(1) --rtl $(2) --netlist $(3) --clocks $(4) \
  --out $(5) --libs $(SYNTH_LIBS) --threads $(SYNTH_THREADS) $(6) > $(5).log 2>&1

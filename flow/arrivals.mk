# Arrivals at the partitions' input pins in the top's final layout, against
# the references of their port budgets:
#   make -f flow/arrivals.mk port-arrivals ARRIVALS_BUILD=DIR
# The build folder holds the sign-off runs (so/) and the flow (flow/) of
# every level, as make signoff leaves them.

ARRIVALS_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ARRIVALS_ROOT := $(abspath $(ARRIVALS_FLOW_DIR)/..)
include $(ARRIVALS_ROOT)/tools/tools.mk

ARRIVALS_BUILD ?= $(ARRIVALS_ROOT)/build
ARRIVALS_OUT ?= $(ARRIVALS_ROOT)/build/arrivals
ARRIVALS_CORNERS ?= FF SS TT
ARRIVALS_MODES ?= func shift
ARRIVALS_GUARD_PS ?= 15
ARRIVALS_THREADS ?= 4

# kit views, every threshold voltage that the netlists may hold
ARRIVALS_VTS := LVT SLVT RVT
arrivals_libs = $(foreach vt,$(ARRIVALS_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)

# The layouts as sign-off exported them, as the flat timing check reads them.
# Sign-off's SPEF of the top leaves the partitions' pins out of each net, so
# the top's comes from the flow, which serves every corner because the kit
# has one set of RC rules. ARRIVALS_TOP=brc_b takes stepping B's top, which
# shares the base's partitions and views.
ARRIVALS_TOP ?= brc
ARRIVALS_SO := $(ARRIVALS_BUILD)/so

# levels of the long-delay derivative
# ARRIVALS_TOP=brc_long takes its top, front end, views and flow results, with
# the base's slice. The base's tops keep their command as it was, so the
# derivative's level options are added only for it.
ARRIVALS_LONG := $(filter brc_long,$(ARRIVALS_TOP))
ARRIVALS_DESIGN := $(if $(ARRIVALS_LONG),brc_long,brc)
ARRIVALS_FRONT_END := $(if $(ARRIVALS_LONG),brc_fe_long,brc_fe)
ARRIVALS_LEVELS := $(if $(ARRIVALS_LONG), --top $(ARRIVALS_DESIGN) --front-end $(ARRIVALS_FRONT_END) --slice brc_slice)
ARRIVALS_TOP_RESULTS := $(ARRIVALS_BUILD)/flow/$(ARRIVALS_TOP)/results/asap7/$(ARRIVALS_DESIGN)/base
ARRIVALS_VIEWS := $(ARRIVALS_BUILD)/flow/$(ARRIVALS_DESIGN)/views/final

.PHONY: port-arrivals
port-arrivals:
	python3 -B $(ARRIVALS_FLOW_DIR)/port_arrivals.py --pnr $(PNR_EXE) --threads $(ARRIVALS_THREADS)$(ARRIVALS_LEVELS) \
	  $(foreach corner,$(ARRIVALS_CORNERS),$(foreach lib,$(call arrivals_libs,$(corner)),--libs $(corner)=$(lib))) \
	  --netlist $(ARRIVALS_DESIGN)=$(ARRIVALS_SO)/$(ARRIVALS_TOP)/layout/final.v \
	  $(foreach level,$(ARRIVALS_FRONT_END) brc_slice,--netlist $(level)=$(ARRIVALS_SO)/$(level)/layout/final.v) \
	  --spef $(ARRIVALS_DESIGN)=$(ARRIVALS_TOP_RESULTS)/6_final.spef \
	  $(foreach level,$(ARRIVALS_FRONT_END) brc_slice,--spef '$(level)=$(ARRIVALS_SO)/$(level)/parasitics/{corner}.spef') \
	  --views $(ARRIVALS_VIEWS) --constraints $(ARRIVALS_ROOT)/constraints \
	  --corners $(ARRIVALS_CORNERS) --modes $(ARRIVALS_MODES) --guard-ps $(ARRIVALS_GUARD_PS) \
	  --out $(ARRIVALS_OUT)

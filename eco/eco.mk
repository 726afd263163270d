# Stepping B sources: the base folders with the ECO's patches applied, in build/eco/src.
# Stepping C sources: the same with stepping C's patches (eco/c) after them, in build/eco/src_c.
# The long-delay derivative: the same with its own patches (eco/long) after them, in build/eco/src_long.

ECO_PATCH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT := $(abspath $(ECO_PATCH_DIR)/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC := build/eco/src

# The patches apply in this order, and any other after them by name.
ECO_PATCH_ORDER := $(addprefix $(ECO_PATCH_DIR)/,rtl.patch model.patch tb.patch)
ECO_PATCHES = $(wildcard $(ECO_PATCH_ORDER)) $(filter-out $(ECO_PATCH_ORDER),$(sort $(wildcard $(ECO_PATCH_DIR)/*.patch)))
ECO_SOURCES = $(addprefix $(ECO_ROOT)/,$(shell cd $(ECO_ROOT) && git ls-files rtl tb model tests designs design.json))

.PHONY: eco-source
eco-source:
	@mkdir -p $(ECO_BUILD)
	@python3 $(ECO_ROOT)/flow/stamp.py $(ECO_BUILD)/source.stamp \
	  --inputs $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_PATCH_DIR)/source.py \
	  --outputs $(ECO_ROOT)/$(ECO_SRC)/design.json \
	  --settings "$(notdir $(ECO_PATCHES))" \
	  'python3 $(ECO_PATCH_DIR)/source.py --root $(ECO_ROOT) --out $(ECO_SRC) $(ECO_PATCHES)'

# Stepping C's patches apply to stepping B's sources. Its testbench patch,
# eco/c/tb.patch, is taken when it exists.
ECO_C_PATCH_DIR := $(ECO_PATCH_DIR)/c
ECO_C_SRC := build/eco/src_c
ECO_C_PATCH_ORDER := $(addprefix $(ECO_C_PATCH_DIR)/,rtl.patch model.patch tb.patch)
ECO_C_PATCHES = $(wildcard $(ECO_C_PATCH_ORDER)) $(filter-out $(ECO_C_PATCH_ORDER),$(sort $(wildcard $(ECO_C_PATCH_DIR)/*.patch)))

.PHONY: eco-source-c
eco-source-c:
	@mkdir -p $(ECO_BUILD)
	@python3 $(ECO_ROOT)/flow/stamp.py $(ECO_BUILD)/source_c.stamp \
	  --inputs $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_C_PATCHES) $(ECO_PATCH_DIR)/source.py \
	  --outputs $(ECO_ROOT)/$(ECO_C_SRC)/design.json \
	  --settings "$(notdir $(ECO_PATCHES)) c: $(notdir $(ECO_C_PATCHES))" \
	  'python3 $(ECO_PATCH_DIR)/source.py --root $(ECO_ROOT) --out $(ECO_C_SRC) $(ECO_PATCHES) $(ECO_C_PATCHES)'

# The long-delay derivative's patches apply to stepping C's sources, in
# build/eco/src_long. Its testbench patch, eco/long/tb.patch, is taken when it
# exists.
ECO_LONG_PATCH_DIR := $(ECO_PATCH_DIR)/long
ECO_LONG_SRC := build/eco/src_long
ECO_LONG_PATCH_ORDER := $(addprefix $(ECO_LONG_PATCH_DIR)/,rtl.patch model.patch tb.patch)
ECO_LONG_PATCHES = $(wildcard $(ECO_LONG_PATCH_ORDER)) $(filter-out $(ECO_LONG_PATCH_ORDER),$(sort $(wildcard $(ECO_LONG_PATCH_DIR)/*.patch)))

.PHONY: eco-source-long
eco-source-long:
	@mkdir -p $(ECO_BUILD)
	@python3 $(ECO_ROOT)/flow/stamp.py $(ECO_BUILD)/source_long.stamp \
	  --inputs $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_C_PATCHES) $(ECO_LONG_PATCHES) $(ECO_PATCH_DIR)/source.py \
	  --outputs $(ECO_ROOT)/$(ECO_LONG_SRC)/design.json \
	  --settings "$(notdir $(ECO_PATCHES)) c: $(notdir $(ECO_C_PATCHES)) long: $(notdir $(ECO_LONG_PATCHES))" \
	  'python3 $(ECO_PATCH_DIR)/source.py --root $(ECO_ROOT) --out $(ECO_LONG_SRC) $(ECO_PATCHES) $(ECO_C_PATCHES) $(ECO_LONG_PATCHES)'

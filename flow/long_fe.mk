# Long-delay front end (brc_fe_long): the rules beyond flow/flow.mk's
# pattern rules, which run its synthesis and layout stages from
# flow/brc_fe_long/config.mk and constraints/brc_fe_long_func.sdc.
# Include after flow/flow.mk and flow/top.mk.

LONG_FE := brc_fe_long
CLOCKS_brc_fe_long = clk

# equivalence with the derivative's copy of the RTL, as its synthesis reads
equiv-synth-brc_fe_long equiv-place-brc_fe_long: RTL_DIR = $(ROOT)/build/eco/src_long/rtl
equiv-synth-brc_fe_long equiv-place-brc_fe_long: eco-source-long

# equivalence of the final netlist, with its scan chains
equiv-brc_fe_long: RTL_DIR = $(ROOT)/build/eco/src_long/rtl
equiv-brc_fe_long: final-brc_fe_long eco-source-long FORCE
	$(call equivalence,$(LONG_FE),$(RTL),$(call RESULTS,$(LONG_FE))/6_final.v,$(CLOCKS_brc_fe_long),$(BUILD)/$(LONG_FE)/equiv,--scan)
	@tail -n 1 $(BUILD)/$(LONG_FE)/equiv.log

# views for the long-delay top
# flow/long.mk writes them into the top's own folder. This name keeps the
# base top's pattern rule from writing them into the base's folder.
views-brc_fe_long: long-views-brc_fe_long
	@true

# placement check, after global and after detailed placement
check-place-brc_fe_long: report-brc_fe_long FORCE
	@$(call place_def,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE))
	$(call place_check,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE),3_3_place_gp.odb.def)
	$(call place_check,$(call FLOW_MAKE,$(LONG_FE)),$(LONG_FE),3_place.def)

# picture of the routed front end
picture-routed-brc_fe_long: FORCE
	mkdir -p $(ROOT)/doc/figures
	env PICTURE_DEF=$(call RESULTS,$(LONG_FE))/6_final.def PICTURE_PNG=$(ROOT)/doc/figures/$(LONG_FE)_routed.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/save_image.tcl

# The long-delay derivative's synthesis reads its patched copy of the RTL.
# The top takes its front end and the released slice as black boxes.
synth-brc_fe_long synth-brc_long: RTL_DIR = $(ROOT)/build/eco/src_long/rtl
SYNTH_BOXES_brc_long = brc_fe_long brc_slice
synth-brc_fe_long synth-brc_long: eco-source-long

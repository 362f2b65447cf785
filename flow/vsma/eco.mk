# vsma metal-only change: STATUS.STALLED and revision 1

include flow/vsma/config.mk

# The change builds beside the base, whose routed layout it starts from
export DESIGN_BUILD = build/eco/vsma
export METAL_BASE = build/vsma
export METAL_ECO_TCL = flow/vsma/eco_stalled.tcl

# The patched RTL is synthesized as the base was, to be the reference of
# the changed layout
ECO_SOURCE_DIR ?= build/eco/src
export SYNTH_SOURCES = $(ECO_SOURCE_DIR)/rtl/vsma_pkg.sv \
  $(filter-out $(ECO_SOURCE_DIR)/rtl/vsma_pkg.sv,$(sort $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv)))
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LEFS = $(SRAM_LEFS)
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LIBS = $(SRAM_LIBS)

# The change reads STATUS through the base's own decode of its address
export METAL_ECO_DECODE = --bus s_axi_araddr --width 12 --value 0x004 --variable status_read

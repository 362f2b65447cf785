# vsma of the 1.25 GHz grade: the released macro's settings, at its clocks,
# from the grade's sources, on the grade's tile

GRADE_SOURCE_DIR ?= build/grade/src
export SYNTH_SOURCES = $(GRADE_SOURCE_DIR)/rtl/vsma_pkg.sv \
  $(filter-out $(GRADE_SOURCE_DIR)/rtl/vsma_pkg.sv,$(sort $(wildcard $(GRADE_SOURCE_DIR)/rtl/*.sv)))
TILE_ABSTRACT = build/vsma_tile_1250/abstract

include flow/vsma/config.mk

export DESIGN_BUILD = build/vsma_1250
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LEFS = $(SRAM_LEFS)
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LIBS = $(SRAM_LIBS)

export SDC = constraints/1250/vsma_func.sdc
export SDC_MODES = constraints/1250/vsma_func.sdc constraints/vsma_shift.sdc constraints/vsma_capture.sdc

BLOCK_GDS = build/vsma_tile_1250/final.gds

# The ECO pads the load-bus inputs whose hold is short after the tile
# clocks are tuned, sizes the scan-enable and scan-mode trees for slew, and
# takes out hold buffers with ample hold left (see the script)
export ECO_TUNE_TCL = flow/vsma_1250/eco_tune.tcl
# The ECO also times the atspeed mode's setup at SS, which the earlier
# stages leave out. Its AXI register paths run on core_clk there, and one
# came within 15 ps of the period at sign-off, and 0.3 ps over in flat
# timing.
export ECO_SETUP_MODES = constraints/1250/vsma_atspeed.sdc
export INPUT_HOLD_MARGIN = 20
export INPUT_HOLD_CELL = HB1xp67_ASAP7_75t_L
export ECO_SLEW_MARGIN = 10
export HOLD_RECOVER_SLACK = 60
ECO_FILES = $(ECO_TUNE_TCL) flow/vsma/tile_clock_sizes.tcl $(CTS_FILES) constraints/1250/vsma_atspeed.sdc

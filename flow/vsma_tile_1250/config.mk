# vsma_tile of the 1.25 GHz grade: the released tile's settings, at its
# clock, from the grade's sources

include flow/vsma_tile/config.mk

export DESIGN_BUILD = build/vsma_tile_1250
GRADE_SOURCE_DIR ?= build/grade/src
export SYNTH_SOURCES = $(addprefix $(GRADE_SOURCE_DIR)/,rtl/vsma_pkg.sv rtl/vsma_clock_gate.sv rtl/vsma_lane.sv \
  rtl/vsma_requant.sv rtl/vsma_tile.sv)

export SDC = constraints/1250/vsma_tile_func.sdc
export SDC_MODES = constraints/1250/vsma_tile_func.sdc constraints/vsma_tile_shift.sdc \
  constraints/vsma_tile_capture.sdc

# Release 1.3's outline, which the grade keeps with its pins, in place of
# the one that its own synthesized area gives (43.200 x 63.180 um)
export TILE_OUTLINE = 43.200 63.720
export PIN_TABLE = flow/vsma_tile_1250/pins.txt
FLOORPLAN_FILES += $(PIN_TABLE)

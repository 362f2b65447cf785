# vsma settings

export DESIGN_NAME = vsma
export DESIGN_BUILD = build/vsma
export NUM_THREADS = 4
export CLOCK_PORTS = core_clk axi_clk
# Scan ports: the inputs held at 0 in functional mode, and the outputs that
# only stitching drives
export TEST_INPUTS = scan_en scan_mode
export SCAN_OUTPUTS = scan_out

# Synthesis, with the tile as a black box
TOP_SOURCES = $(filter-out rtl/vsma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_SOURCES ?= rtl/vsma_pkg.sv $(TOP_SOURCES)
export SYNTH_BLACKBOXES = vsma_tile

# Hardened tile, by the abstract of its placed layout. The paths are
# absolute because the equivalence check runs in a folder of its own.
TILE_ABSTRACT ?= build/vsma_tile/abstract
TILE_LEF = $(abspath $(TILE_ABSTRACT))/vsma_tile.lef
TILE_LIB = $(abspath $(TILE_ABSTRACT))/vsma_tile_SS.lib

# The layout reads the tile as a macro beside the SRAMs. Synthesis and its
# stamp keep the SRAMs alone, because the tile stays a black box there.
export MACRO_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export MACRO_LIBS = $(SRAM_LIBS) $(TILE_LIB)
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LEFS = $(SRAM_LEFS)
$(DESIGN_BUILD)/synth.v $(DESIGN_BUILD)/stamps/synth: MACRO_LIBS = $(SRAM_LIBS)

# The tile's views at the other corners, beside the SRAMs' typical views
export TT_MACRO_LIBS = $(SRAM_LIBS) $(abspath $(TILE_ABSTRACT))/vsma_tile_TT.lib
export FF_MACRO_LIBS = $(SRAM_LIBS) $(abspath $(TILE_ABSTRACT))/vsma_tile_FF.lib

# Constraints, one file for each mode; the flow times the first
export SDC = constraints/vsma_func.sdc
export SDC_MODES = constraints/vsma_func.sdc constraints/vsma_shift.sdc
SDC_PIECES = constraints/environment.sdc constraints/vsma_srams.sdc constraints/vsma_ports.sdc

# Floorplan
include flow/vsma/outline.mk
export FLOORPLAN_TCL = flow/vsma/floorplan.tcl
FLOORPLAN_FILES = $(FLOORPLAN_TCL) flow/vsma/outline.mk flow/vsma/outline.tcl flow/vsma/macros.tcl \
  flow/vsma/pins.tcl $(TILE_LEF) $(TILE_LIB)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TAP_DISTANCE = 25
export SRAM_HALO = 1.0
export ROW_MIN_WIDTH = 5.0
export LOAD_PIN_LAYER = M4
export LOAD_PIN_MARGIN = 4.0
export EDGE_PIN_LAYER = M7
export EDGE_PIN_TRACKS = 4

# Power grid
export PDN_TCL = flow/vsma/pdn.tcl
export BAND_STRAP_PITCH = 10.8
export TILE_STRAP_WIDTH = 0.544
export TILE_STRAP_SPACING = 0.256
export TILE_STRAP_PITCH = 6.912
export TILE_STRAP_OFFSET = 1.728
export TOP_STRAP_WIDTH = 1.6
export TOP_STRAP_SPACING = 2.0
export TOP_STRAP_PITCH = 21.6

# Placement
export PLACE_DENSITY = 0.60

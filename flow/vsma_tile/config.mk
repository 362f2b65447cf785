# vsma_tile settings

export DESIGN_NAME = vsma_tile
export DESIGN_BUILD = build/vsma_tile
export NUM_THREADS = 4
export CLOCK_PORTS = core_clk
# Scan ports: the inputs held at 0 in functional mode, and the outputs that
# only stitching drives
export TEST_INPUTS = scan_en
export SCAN_OUTPUTS = scan_out

# Synthesis
export SYNTH_SOURCES = rtl/vsma_pkg.sv rtl/vsma_clock_gate.sv rtl/vsma_lane.sv rtl/vsma_requant.sv rtl/vsma_tile.sv
export SYNTH_BLACKBOXES =
export MACRO_LEFS =
export MACRO_LIBS =

# Constraints, one file for each mode; the flow times the first
export SDC = constraints/vsma_tile_func.sdc
export SDC_MODES = constraints/vsma_tile_func.sdc constraints/vsma_tile_shift.sdc
SDC_PIECES = constraints/environment.sdc constraints/vsma_tile_ports.sdc

# Floorplan
# The tile is sized at 62% utilization. Its width follows from the macro:
# four tiles a row with 5 um channels, a height of 1.2 times the width, and
# a band of 105 um between the two tile rows.
export FLOORPLAN_TCL = flow/vsma_tile/floorplan.tcl
FLOORPLAN_FILES = $(FLOORPLAN_TCL) flow/vsma_tile/pins.tcl
export CORE_UTILIZATION = 0.62
export TILE_CHANNEL = 5
export MACRO_ASPECT = 1.2
export BAND_HEIGHT = 105
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TAP_DISTANCE = 25
export PIN_LAYERS = M3 M5
export PIN_CORNER_KEEPOUT = 1.0
export CLOCK_PIN_LAYER = M5
export CLOCK_PIN_SIZE = 0.024 0.192

# Power grid
export PDN_TCL = flow/vsma_tile/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70

# Abstract
export ABSTRACT_CORNERS = SS TT FF

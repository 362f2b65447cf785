# vsma_tile settings

export DESIGN_NAME = vsma_tile
export DESIGN_BUILD = build/vsma_tile
export NUM_THREADS = 4
export CLOCK_PORTS = core_clk
# Scan ports: the inputs held at 0 in functional mode, and the chain ends,
# which only stitching connects
export TEST_INPUTS = scan_en
export SCAN_INPUTS = scan_in
export SCAN_OUTPUTS = scan_out

# Synthesis
export SYNTH_SOURCES = rtl/vsma_pkg.sv rtl/vsma_clock_gate.sv rtl/vsma_lane.sv rtl/vsma_requant.sv rtl/vsma_tile.sv
export SYNTH_BLACKBOXES =
export MACRO_LEFS =
export MACRO_LIBS =

# Constraints, one file for each mode; the flow times the first
export SDC = constraints/vsma_tile_func.sdc
export SDC_MODES = constraints/vsma_tile_func.sdc constraints/vsma_tile_shift.sdc constraints/vsma_tile_capture.sdc
SDC_PIECES = constraints/environment.sdc constraints/vsma_tile_ports.sdc

# Floorplan
# The tile is sized at 62% utilization. Its width follows from the macro:
# four tiles a row with their channels span the macro, whose width is the
# larger of what the band's SRAM row needs and what a band of at least
# BAND_HEIGHT between the rows gives at 1.2 times the width.
include flow/vsma/outline.mk
export FLOORPLAN_TCL = flow/vsma_tile/floorplan.tcl
FLOORPLAN_FILES = $(FLOORPLAN_TCL) flow/vsma_tile/pins.tcl flow/vsma/outline.mk flow/vsma/outline.tcl
export CORE_UTILIZATION = 0.62
# Final cell area over the synthesized area after the scan swap, as the
# routed tile of run tile-08 measured it (1,707 um2 without taps over
# 1,579 um2)
export LAYOUT_GROWTH = 1.08
export BAND_HEIGHT = 105
# The floorplan check sizes the band's SRAM row from their views
FLOORPLAN_CHECK_LEFS = $(SRAM_LEFS)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TAP_DISTANCE = 25
export PIN_LAYERS = M3 M5
export PIN_CORNER_KEEPOUT = 1.0
export CLOCK_PIN_LAYER = M5
export CLOCK_PIN_SIZE = 0.024 0.192

# Power grid
# The M5 straps run the tile's height, VSS first at the offset. The pins
# keep clear of them by the clearance, since the straps and the via stacks
# from the rails reach the pin edge.
export PDN_TCL = flow/vsma_tile/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_OFFSET = 0.3
export PIN_STRAP_CLEARANCE = 0.1

# Placement
export PLACE_DENSITY = 0.70
# Spare cells, a cluster at each point of a 4 x 4 grid over the core, each
# spare flop on core_clk
export SPARE_GRID = 4 4
export SPARE_CLOCK = core_clk

# Scan stitching
# The tile has no synchronizer, so no flop is kept from the end of a chain.
export SCAN_STRIP_WIDTH = 3.0
export SCAN_END_EXCLUDE =

# Clock tree and timing repair, at SS and FF in every mode. Times in ps.
# The tree's wires are estimated on M5, where it is routed, and the inputs'
# hold margin for the band's skew is in the port constraints already.
export TIMING_CORNERS = SS FF
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# The top clocks every register that an input or rst_n reaches within
# 25 ps of the band register that launches into it, so the tile's own skew
# is held to 10 ps.
export CLOCK_MAX_SKEW = 10
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Abstract, with the clock latency of the registers that the data inputs
# reach, by which the top clocks the tile against its column registers
export ABSTRACT_CORNERS = SS TT FF
export ABSTRACT_INPUT_LATENCY = in_*

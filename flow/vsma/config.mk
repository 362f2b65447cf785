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
export SDC_MODES = constraints/vsma_func.sdc constraints/vsma_shift.sdc constraints/vsma_capture.sdc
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
# Four rows along each tile row's pin edge hold no cells and no grid
export TILE_PIN_KEEPOUT = 1.08
export LOAD_PIN_LAYER = M4
export LOAD_PIN_MARGIN = 4.0
export EDGE_PIN_LAYER = M7
export EDGE_PIN_TRACKS = 4

# Power grid
export PDN_TCL = flow/vsma/pdn.tcl
export BAND_STRAP_PITCH = 5.4
export SRAM_STRAP_PITCH = 2.16
export TILE_STRAP_WIDTH = 0.544
export TILE_STRAP_SPACING = 0.256
export TILE_STRAP_PITCH = 6.912
export TILE_STRAP_OFFSET = 1.728
export TOP_STRAP_WIDTH = 1.6
export TOP_STRAP_SPACING = 2.0
export TOP_STRAP_PITCH = 21.6
# M8 straps at half the M9 pitch, so that the band's M5 straps run at most
# a quarter of the M9 pitch to a feed
export M8_STRAP_PITCH = 10.8

# Placement
export PLACE_DENSITY = 0.60
# Spare cells on a grid over the band, where every register of the top
# lies. Their flops are on core_clk, and the clusters around the control
# registers hold a second flop on the AXI clock. The revision's ties sit
# beside the control registers.
export SPARE_GRID = 14 8
export SPARE_AREA = 0 64.8 196.992 171.4
export SPARE_CLOCK = core_clk
export SPARE_REGION = 50 62 110 95
export SPARE_REGION_CLOCK = u_control_clock_mux.u_mux/Y
export SPARE_REGION_FLOP = DFFHQNx1_ASAP7_75t_L
export REVISION_TIES = *u_revision.g_bit*
export REVISION_TIE_POINT = 80 72
# The cells that drive the tiles' broadcast inputs take these sizes before
# placement, each net's driver for two tiles' pins up and down its column.
# Left at synthesis' single drive, timing-driven placement split about 2,000
# of those nets with its own buffers.
export PLACE_PRE_TCL = flow/vsma/broadcast.tcl
export BROADCAST_PINS = ^(in_wgt|in_chs|in_wgt_scale|in_act|in_act_scale)
export BROADCAST_DRIVERS = INV* INVx8_ASAP7_75t_L BUF* BUFx8_ASAP7_75t_L SDFH* SDFHx4_ASAP7_75t_L

# Scan stitching
# Each chain ends in a tile, which the ends script names. The first stage of
# a reset synchronizer must not end a top segment, since its output would
# then feed the lockup latch as well as the second stage.
export SCAN_ENDS_TCL = flow/vsma/scan_ends.tcl
export SCAN_STRIP_WIDTH = 6.0
export SCAN_END_EXCLUDE = *reset_sync.stage_1*

# Clock tree and timing repair, at SS and FF in every mode. Times in ps.
export TIMING_CORNERS = SS FF
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# The column registers launch into the tiles, whose registers must clock
# within 25 ps of them, so the skew bound is far below the 100 ps limit.
export CLOCK_MAX_SKEW = 15
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Hooks around the tree builder place the SRAMs' and tiles' clock pins, and
# give every output a driver of its own at its pin
export CTS_PRE_TCL = flow/vsma/cts_pre.tcl
export CTS_POST_TCL = flow/vsma/cts_post.tcl
CTS_FILES = flow/vsma/port_outputs.tcl flow/vsma/tile_clocks.tcl flow/vsma/scan_order.tcl $(abspath $(TILE_ABSTRACT))/vsma_tile_SS_input_latency.txt
export SRAM_CLOCK_LEAD = 60
# No SRAM clocks more than this far ahead of the band's target, which bounds
# the skew that the SRAM pins set against the latest registers, the tiles'
# about 16 ps after the target at SS
export SRAM_CLOCK_FLOOR = 62
export SRAM_CLOCK_TOLERANCE = 4
export SRAM_CLOCK_GATE = ICGx5_ASAP7_75t_L
# The top's scan segments are ordered on the tree by clock net, from the
# latest arrival down, taking the nearest net among those within this many
# ps of the latest left. Half the shift path's hold tolerance at FF (about
# 10 ps) is kept back for the wires.
export SCAN_ORDER_BIN = 6
export PORT_OUTPUT_BUFFER = BUFx8_ASAP7_75t_L

# A tile's input registers follow its pin by the latency that its views
# give, and by what the slew at the pin adds to the tile's tree, with the
# late cell derate of the constraints
export CLOCK_LATE_DERATE = 1.05
# The pin's own buffer, and one more in front of it where needed, take the
# size that brings the pin nearest its arrival
export TILE_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TILE_CLOCK_TOLERANCE = 5
# Each branch of the band's tree that launches into tiles clocks within this
# many ps of a target, with up to this many delays in front of its gate or
# register, and no register of it more than GATE_CLOCK_LATE after the
# target. The target is this much after the latest branch without them, and
# a gate takes the size among these that brings its branch nearest.
export GATE_CLOCK_TOLERANCE = 2
export GATE_CLOCK_DELAYS = 4
export GATE_CLOCK_LATE = 10
export GATE_CLOCK_BASE = 0
# Gated branches that launch into those follow them to the target
export GATE_CLOCK_FEEDERS = 1
export GATE_CLOCK_CELLS = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# A tile's entry latches take their clock from one of this many registers
# near them
export LOCKUP_CLOCK_CHOICES = 20

# Routing, with the tiles' clock buffers sized again on the global routes,
# and once more in the ECO on the extracted wires
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_TUNE_TCL = flow/vsma/tile_clock_sizes.tcl
export ECO_TUNE_TCL = flow/vsma/tile_clock_sizes.tcl
ROUTE_FILES = $(ROUTE_TUNE_TCL) $(CTS_FILES)
ECO_FILES = $(ECO_TUNE_TCL) $(CTS_FILES)

# Final layout: the tile's routed layout goes into the GDS over its cell,
# and the SRAMs, which have none, stay empty cells
BLOCK_GDS = build/vsma_tile/final.gds

# Views of the macro for the chip, each corner written in a session of its own
export ABSTRACT_CORNERS = SS TT FF
export ABSTRACT_EDGE_KEEPOUT = $(EDGE_KEEPOUT)

# vsma outline

# The macro is 1.2 times as tall as it is wide, with four tiles a row.
export MACRO_ASPECT = 1.2
export TILE_CHANNEL = 5
export TILE_CHANNEL_MAX = 10

# The tile rows stop one tile step short of the west and east edges, and a
# strip along each of those edges holds no cells and no wires but the
# load-bus pins and the M8 straps, so that abutted copies meet only there.
export EDGE_MARGIN = 1.728
export EDGE_KEEPOUT = 1.0

# Tiles and channels are whole multiples of 1.728 um, the least common
# multiple of the site (0.054) and of the M3, M5 and M7 pitches, so that a
# tile's pins fall on the top's tracks.
export TILE_STEP = 1.728

# Band columns from west to east: a load-port column, four SRAM pairs that
# face each other across a logic column, with a space between pairs, and the
# east load-port column. The widths are those of the specification's
# derivation (Floorplan, Band columns), which sizes each column for the
# vertical tracks of the nets that leave it.
export PORT_COLUMN = 6.5
export LOGIC_COLUMN = 12
export PAIR_SPACE = 2

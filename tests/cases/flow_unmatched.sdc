# Tile constraints with an exception on a port that the tile lacks

source constraints/vsma_tile_func.sdc

# Name a result port of the top, which the tile does not have
set_false_path -to [get_ports res_data]

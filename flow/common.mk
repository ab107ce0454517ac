# utilizations from the specification, Physical
export TILE_UTILIZATION = 60
export TOP_UTILIZATION = 52

# The outline was sized at the grade's RTL freeze from the starting utilizations above, the
# top about 2.2:1, and is held from there on: a tile core of 1,640 sites by 124 rows (88.56 x
# 33.48 um) and a spine of 103.41 um, which give a 90.72 x 35.64 um tile and a 397.44 x
# 179.01 um top.
export TILE_CORE_SITES = 1640
export TILE_CORE_ROWS = 124
export TOP_SPINE = 103.41
export TOP_EDGE_MARGIN = 8
export TOP_CHANNEL = 6

# halo around every macro at the top; rows closer than this are cut
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# scan: port buffers of the stitched chains
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Flow settings with routing up to M9

export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Flow settings of the small lane layout

export DESIGN_NAME = own_lane
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

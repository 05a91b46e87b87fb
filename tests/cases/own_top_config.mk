# Flow settings of the small top layout

export DESIGN_NAME = own_top
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

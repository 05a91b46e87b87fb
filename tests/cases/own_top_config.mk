# Flow settings of the small top layout

export DESIGN_NAME = own_top
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MCR_STRIP_UM = 9.25
export MCR_BAND_UM = 0.9
export MCR_BAND_BLOCK_UM = 0.9

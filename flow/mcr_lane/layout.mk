# Lane floorplan and placement settings

# Outline: 2587 sites by 392 rows, sized so that the cells after the clock
# tree, scan and repair fill 52% of the placeable area. The 1.08 um strip
# west of the core keeps the pins clear of the supply straps. The one-row
# margins north and south keep the outer rails and their vias inside the die.
export DIE_AREA = 0 0 140.778 106.38
export CORE_AREA = 1.08 0.27 140.778 106.11
export MAX_ROUTING_LAYER = M6

# hooks
export FOOTPRINT_TCL = $(LANE_HOOKS)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(LANE_HOOKS)/macro_place.tcl
export TAPCELL_TCL = $(LANE_HOOKS)/tapcell.tcl
export PDN_TCL = $(LANE_HOOKS)/pdn.tcl

# The flow places the pins again after the floorplan, within the regions
# that pin_place.tcl stored.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# macro halos
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(LANE_HOOKS)/detail_place.tcl

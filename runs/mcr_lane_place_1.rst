mcr_lane_place_1: pin layers and core margins
=============================================

This was the first run of the lane flow on the lane RTL, through global
placement, with an outline of 139.32 x 92.07 um sized for the first synthesis
(38,721 cells, 4,793 um2 of cells). It stopped at pin placement.

Pins placed again on M4 alone
-----------------------------

``pin_place.tcl`` places the pins at the floorplan on M4 and M6. The flow's
own pin step runs again in the placement stage, where the floorplan hook is
no longer set, and it used only ``IO_PLACER_H`` (M4) within the stored
regions::

    [WARNING PPL-0110] Constraint has 511 pins, but only 406 available slots.
    [ERROR PPL-0111] 4 constraint(s) does not have available slots for the pins.

``IO_PLACER_H`` is now ``M4 M6`` and ``PLACE_PINS_ARGS`` repeats the hook's
spacing, so the second placement uses the same layers and regions.

Outer rails outside the die
---------------------------

The core reached the die's south edge, so the outer rails lay half outside
it, and the grid dropped their vias::

    [WARNING PDN-0195] Removing 505 via(s) between M1 and M2 at (10.1790 um, 0.0010 um) for VSS

The next try used a 0.432 um margin, which the floorplan moved onto the row
grid (``IFP-0028 Core area lower left (1.080, 0.432) snapped to (1.080,
0.540)``). The margin is now one row (0.27 um) north and south.
``place_macro`` puts each bank's M4 pins on the tracks by itself, so the row
positions no longer need a 2.16 um grid.

============================== ================ ================
item                           before           after
============================== ================ ================
pin layers at placement        M4               M4, M6
core margin north and south    0                0.27 um
pin step                       PPL-0111         passed
============================== ================ ================

Not checked in this run: timing, utilization and the placed checks, since
the run stopped before them.

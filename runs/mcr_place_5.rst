mcr_place_5: the top placed on the real lane view
=================================================

This run took the top through ``make top-place`` with the lane views written
from the lane's placed database (137.538 x 103.68 um, ``mcr_lane_place_5``),
on a die of 325.076 x 223.36 um. It is the first top placement on the real
lane outline, after ``mcr_place_4`` had stopped with a diverging global
placement.

Cause of the divergence
-----------------------

Placement experiments on copies of ``3_2_place_iop.odb`` showed that the
overflow was falling as it should (0.33 at iteration 280, 0.25 at 180 with a
larger initial density penalty) until the wire length jumped tenfold within
ten iterations and the overflow went back to 0.9::

      180 |   0.2468 |  4.061259e+05 |   +1.09% |  2.94e-06 |
      190 |   0.3991 |  5.551295e+05 |  +36.69% |  4.29e-06 |
      200 |   0.6439 |  1.713898e+06 | +208.74% |  5.72e-06 |

The placement without ports had met the same jump at iteration 370 and was
saved only by the placer's revert (GPL-0999, overflow 0.176). The blocks
cover 92% of the core and leave the rows as narrow strips: the spine between
the pin-strip blockages, the channel's east arm, and the 2 um pin channels of
the store rows. With the default 512 x 512 bins (0.625 x 0.428 um) the
density gradient at the strip edges made the Nesterov step unstable once the
cells were pressed into them. The same run with 256 bins still diverged (at
overflow 0.16, reverted at 0.196); with 128 bins (2.5 x 1.7 um) it converged
to 0.099 at iteration 343. Neither the port buffers (a run without them
diverged the same way) nor the target density (0.9 diverged too) was the
cause.

Fixes
-----

- ``GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128`` for both global placements.
- ``GPL_ROUTABILITY_DRIVEN = 0``. Its estimate reported 70% of the tiles
  overflowed whatever the placement, because it sees no capacity over the
  lane abstracts, and it spent 700 iterations inflating cells to no effect.
  Global routing judges the top's congestion.
- ``flow/mcr/global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``) moves every cell
  of a pass-through bit (port buffers, both stages and the inverters between)
  into the east arm under that bit's pins, and any other cell that global
  placement left over a block to the nearest edge of the block. Global
  placement had left the pass-through port buffers over the east lanes by
  their pins, and legalization then scattered them up to 172 um away. A trial
  without this step placed, but with ``bus_clk`` at -175.5 ps on
  ``u_bus_pipe.out_data[189]``, whose output drove a 36.5 fF wire to an
  inverter left at the far end.

Figures from ``build/mcr/reports/asap7/mcr/base/3_mcr_place.rpt`` and the own
checks on ``3_place.odb``::

    mcr: 1718 pass-through cells stacked in the east arm
    mcr: 190 other cells moved off the lanes
    cells 22368
    cell_area_um2 2897.2
    utilization_pct 43.7
    wns_clk_ps 118.6
    wns_bus_clk_ps 218.1
    tns_ps 0.0
    FIGURE utilization_pct 43.48
    FIGURE slvt_pct 2.94
    FIGURE channel_max_um 11.71

(The placement report counts the 29 um2 of pin-strip cuts as placeable; the
own utilization script, which merges overlapping outlines, gives 43.48%.)

============================== =================== ========================
item                           ``mcr_place_4``      this run
============================== =================== ========================
global placement               overflow 0.89-0.97  0.099 at iteration 341
legalization                   not reached         average 2.0 um, max 157 um
``clk`` setup WNS (ps)         not reached         +118.6 (goal -47)
``bus_clk`` setup WNS (ps)     not reached         +218.1 (goal -50)
TNS (ps)                       not reached         0
utilization                    not reached         43.5% (goal 54%)
SLVT share                     not reached         2.9%
widest plain channel           11.86 um            11.71 um
============================== =================== ========================

``signoff run signoff/mcr.toml --early`` on this ``3_place.odb`` passed lock,
placement, exceptions, constrained and sdc (SIGNOFF PARTIAL). The own
floorplan check passed every rule except utilization (43.5% against 54%) and
scan chains, which are not inserted yet.

Open: utilization is 10.5 points under the target. The die is set by the lane
outline, and the placeable area (6,664 um2) is the spine, the east arm and
the pockets of the store rows. The east arm alone is 1,600 um2, of which the
pass-through and the output stream use about a third. The timing figures use
placement parasitics and ideal clocks; no clock tree, routing or hold
analysis was run.

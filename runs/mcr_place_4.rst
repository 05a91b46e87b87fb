mcr_place_4: real lane views, global placement diverges
=======================================================

This run took the top through ``make top-place`` with the lane views written
from the lane's own placed database (137.538 x 103.68 um, run
``mcr_lane_place_4``) in place of the 120 x 92 um stand-in of ``mcr_place_3``.
Synthesis was changed at the same time: the stock adder map was dropped and
LVT and SLVT cells were allowed, because ``mcr_place_3`` had shown a ripple
chain of 25 full adders in the fill master's brick index (-118.1 ps). The die
grew to 325.076 x 223.36 um by itself.

Global placement did not converge. The first attempt, at the stock density of
0.60, stopped in the placement without ports::

    [INFO GPL-0019] Utilization:                    47.479 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

With ``PLACE_DENSITY`` at 0.75 that step passed, but the main global
placement held its overflow between 0.89 and 0.97 for 2,870 iterations while
the wire length grew twelvefold (3.7e5 to 4.6e6 um), and it was stopped. A
third attempt with timing- and routability-driven placement off behaved the
same way and was stopped at iteration 490.

A fourth attempt made the four pin strips soft blockages, from the same
synthesized netlist, and held its overflow at 0.88 to 0.90 with 4.4e6 um of
wire length after 1,160 iterations, so the strips are not the cause.

The free area is enough on paper: 5,731 um2 of rows against 2,869 um2 of
movable cells. The cause is not found yet. The rows of the spine lie between
two 9.25 um pin-strip blockages and the store rows, and every top cell pulls
toward lane pins that sit inside those strips, but making them soft did not help. After the
placement without ports (density 0.75) only 131 of 20,870 cells lay over a
lane or store macro, so the trouble starts once the ports are placed and
pull on the cells: the 514 pass-through pins sit on the north and south
edges above and below the east lanes, and the fill and command ports at the
west end of a blocked arm. The next step is to read where the cells go in the stopped placement (the wire length
suggests that they spread over the lane outlines) and to check how the
placer sees the lane blocks and their 866 pins each.

============================ ================= =================================
item                         ``mcr_place_3``   this run
============================ ================= =================================
lane view                    stand-in          lane placement ``mcr_lane_place_4``
die (um)                     about 290 x 200   325.076 x 223.36
movable cell area (um2)      2,990 after place 2,869 at global placement
global placement             converged         overflow stuck at 0.89 to 0.97
``clk`` setup WNS (ps)       -118.1            not reached
============================ ================= =================================

Not run: detailed placement, timing and the own checks on this top. The
figures of ``mcr_place_3`` stay the top's best, on the stand-in lane view.

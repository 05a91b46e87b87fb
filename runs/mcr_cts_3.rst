mcr_cts_3: the outline sized on the measured cell area after the tree
=====================================================================

This run took the top through ``make top-place`` and ``make top-cts`` with
the floorplan of ``mcr_cts_2`` sized again on that run's measured cell area
after the tree (3,423 um2 against the estimated 3,370), on the same lane
views, at four threads and with ``MCR_LANE_OFF_TRACK=1`` (see
``mcr_cts_2``). ``outline.py`` narrowed the pin strips from 14.364 to
14.094 um and left the die at 340.902 x 262.44 um::

    band                         33.60 + 1.00 - 22.35 = 12.25, 12.42 um in rows
    spine                        41.44 + 2 x 1.00 = 43.470 um
    placeable at target          3423.0 / 0.54 = 6338.9 um2
    pin strips                   4 x 14.094 x 88.52 um, column 15.282 um
    vertical tracks              1883 at the channel edge of the spine against 1732 lane pins

The placed top is in ``runs/mcr_cts_3.png``: lanes and store macros blue,
hard blockages red, cells orange to red by density.

Placement
---------

Global placement converged at iteration 361 (overflow 0.191 at iteration
295, the target 0.10), and the legalizer moved one cell 61.4 um. The
placement report and the own scripts gave::

    cells 22588
    cell_area_um2 3206.2
    wns_clk_ps 47.8
    wns_bus_clk_ps 227.4
    crossing_density_pct 59.0
    FIGURE utilization_pct 50.36
    floorplan_check: PASS mcr
    FIGURE channel_max_um 11.83

The floorplan check read the lanes as MY, R0, R180 and MX, the strips and
bands as blocked and the 16 chains of the top as at most 258 flops.

Clock tree
----------

::

    clock_repair: 3667 registers on clk at a mean of 457.5 ps, lane latency 298.2 ps, lane pins wanted at 159.2 ps
    clock_repair: u_lane2/clk at 230.5 ps, its registers at 528.8 ps against the top's mean of 457.5 ps
    clock_repair: u_lane1/clk at 260.4 ps, its registers at 558.6 ps against the top's mean of 457.5 ps
    scan_reorder: 16 chains, shift paths into a later leaf 1007 before and 2 after, chain wire 10187 to 16106 um, 9 buffers dropped
    worst slack max -67.52
    worst slack min -96.02
    [INFO RSZ-0032] Inserted 1171 hold buffers.
    worst slack max 19.91
    worst slack min 9.88

The same flow as the second trial of ``mcr_cts_2`` took 1,171 hold buffers
here against 484 there. The chains counted by the pin they end on:

================================ =============== ===============
end of the hold buffer chain     ``mcr_cts_2``   ``mcr_cts_3``
================================ =============== ===============
store write data (``wdata_in``)  98              202
store address and enables        9               32
flop data inputs                 84              162
output port buffers              55              140
flop scan inputs                 72              61
================================ =============== ===============

The store clock pins hung on the nearest leaf through a buffer of their
own, so they came about 20 ps after the registers that write them, and
the store's inputs need about 50 ps of hold. ``clock_repair.tcl`` now feeds
each store buffer from the net that brings the pin 20 ps ahead of the
registers' mean. A script that reads the tree database at one corner
(register clock pins within four buffer levels of a port, against the mean
of all registers on the clock) found one port register over 46.9 ps, the
core reset synchronizer's second stage, at +75.5 ps (slow) and +67.0 ps
(fast); ``clock_repair.tcl`` now drives a port register more than 30 ps
off the mean from a buffer of its own. Both changes ran first in
``mcr_route_8``.

=============================== ================ ================
figure                          ``mcr_cts_2``    ``mcr_cts_3``
=============================== ================ ================
pin strips                      14.364 um        14.094 um
utilization at placement        51.78%           50.36%
cell area after the tree        3,423.1 um2      3,435.2 um2
utilization after the tree      54.59%           53.96%
hold buffers                    484              1,171
pass-through, first cell slew   27.9 ps          27.6 ps
pass-through, stage input slew  130.0 ps         129.2 ps
=============================== ================ ================

The pass-through slews are the worst over the 257 bits at the slow corner
with placement parasitics (``mcr_route_7``: 347.5 ps routed at the input
buffers in the channel). Not run: routing, and the sign-off command, whose
port skew check this estimate does not replace.

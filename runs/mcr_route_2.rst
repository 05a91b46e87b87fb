mcr_route_2: the top's global routing converges
================================================

This run took the top from synthesis to global routing on the views of the
routed lane (``mcr_lane_scan_1``, 6_final), with two changes from
``mcr_route_1``: the lane abstract obstructs M6 only at its pin edge, and the
upper layers are derated less at global routing. Synthesis to the clock tree
took 38 minutes at 4 threads, global routing 20 minutes.

Cause
-----

In ``mcr_route_1`` every congested gcell over a lane had no capacity, M7
included, although the abstract obstructs only M1 to M6. Global routing was
run on cut-down copies of the clock-tree database (only ``bus_in_data``, all
lanes' pins left in place) with three versions of the abstract:

============================== ================== ===================
abstract obstructs             M7 resources       ``bus_in_data``
============================== ================== ===================
M1 to M6, whole lane           406,561            37,828 overflow
M1 to M5, whole lane           1,978,888          0
M1 to M5, M6 at the pin strip  1,961,040          0
no lane instances              1,978,888          0
============================== ================== ===================

The global router blocks the layer above a block's highest obstructed layer
over the extent of that obstruction, so a lane-wide M6 obstruction takes M7
from the pass-through and from everything else. The abstract now keeps its
M6 obstruction between the pin edge and the core (1.08 um), which covers the
lane's own wires from the pins, and ``macro_place.tcl`` obstructs the rest
of each lane on M6 at the top. M2 and M4 stay obstructed by the abstract.

With M7 back, global routing at the platform's 25% derating on every layer
still did not converge. Its reports after 5, 10, 15 and 20 iterations::

    iteration   congested gcells   total overflow
        5            1,812             2,202
       10            1,358             4,123
       15              936             2,446
       20              667             2,093

The congested gcells lay inside the lanes within about 5 um of their pin
edges. The first pass put the trunks of multi-lane nets (``bc_ctrl``,
``fill_data``) on M7 over the east lanes, where only vertical capacity
exists, and the horizontal steps in and out of the lane had none. That run
was stopped at iteration 21. The upper layers carry no cell pins and their
power straps are already counted as obstructions, so
``flow/mcr/global_route.tcl`` derates M4 to M7 by 10% and keeps 25% on M2
and M3. A trial on the same database gave 180 congested gcells after 5
iterations at 10% and 534 at 15%.

Result
------

======================== =========== ================ =================
layer                    derated cap usage            share
======================== =========== ================ =================
M2                       403,014     109,203          27.1%
M3                       493,140     183,842          37.3%
M4                       420,625     195,330          46.4%
M5                       437,496     173,098          39.6%
M6                       349,070     128,258          36.7%
M7                       1,724,936   207,141          12.0%
======================== =========== ================ =================

Global routing ended with no overflow after 13 iterations (6.5 minutes, after
7 minutes of pin access). The clock tree of this run had 3,109 hold buffers
(3,998 in ``mcr_cts_1``) and a setup slack of -1.2 ps after repair with
placement parasitics, on the clock gate enable of the output slice.

Detailed routing
----------------

Global and detailed routing ran at 8 threads without the flow's repair after
global routing (its incremental reroute had not ended after 35 minutes on
one thread, and was stopped). The router's violation counts after each
iteration were::

    17,211  4,528  4,252  526  171  42  32  12  11

Iteration 0 took 35 minutes and iteration 1 about 40. The run was still in
its later iterations when this record was written, so the top has no routed
database, final report, GDS or sign-off run from it yet. Not run: fill,
parasitic extraction, the final report, the top's sign-off, flat timing and
the top's IR drop.

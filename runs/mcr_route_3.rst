mcr_route_3: the top on the signed-off lane's views
====================================================

This run took the top from its floorplan to detailed routing on the views of
the signed-off lane (``mcr_lane_scan_2``, 6_final), one corner per session
and written from constraints without a driving cell on the clock. Synthesis
was unchanged, so it was not run again. The flow files are those of
``mcr_route_2``; only global and detailed routing ran at 12 threads
(``MCR_ROUTE_CORES=12``), where ``mcr_route_2`` used 8. Command::

    make top-final MCR_LANE_RESULTS=build/lane_v2/orfs/results/asap7/mcr_lane/base MCR_ROUTE_CORES=12

Placement and clock tree
------------------------

======================================== ===================== =====================
figure                                   ``mcr_route_2``        ``mcr_route_3``
======================================== ===================== =====================
lane views from                          ``mcr_lane_scan_1``    ``mcr_lane_scan_2``
cells after placement (report)           --                     22,478
slow-corner setup after placement        --                     -85.9 ps
setup / hold before repair at the tree   --                     -120.2 / -81.3 ps
hold buffers at the tree                 3,109                  3,453
setup / hold after repair at the tree    -1.2 / +9.7 ps         +10.0 / +9.5 ps
utilization after the tree (own check)   50.84%                 51.02%
======================================== ===================== =====================

The slack after placement is read with ideal clocks. The lane's views of
``mcr_lane_scan_2`` bring a later clock-to-output at the lane pins than the
first run's, which the repair after the tree took back.

Global routing
--------------

Global routing ended with no overflow, after 27 extra iterations (13 in
``mcr_route_2``), in 18 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              402473        112860           28.04%             0 /  0 /  0
    M3              493140        180092           36.52%             0 /  0 /  0
    M4              420112        198901           47.34%             0 /  0 /  0
    M5              437496        170604           39.00%             0 /  0 /  0
    M6              349070        124352           35.62%             0 /  0 /  0
    M7             1724936        217299           12.60%             0 /  0 /  0
    Total          3827227       1004108           26.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 630196 um

Detailed routing
----------------

The router's violation counts after each iteration, with its elapsed time::

    iteration   0       1      2      3     4     5     6     7     8     9     10
    violations  17,728  4,839  4,470  634   275   170   140   126   102   100   54
    minutes     24.4    30.6   20.3   11.5  6.8   5.4   3.8   5.1   5.1   6.5   18.4

From iteration 5 on, the router's reports (``-drc_report_iter_step 5``)
place the violations in one spot. After iteration 5, 87 of 170 lay in the
10 um square at x 140 to 150, y 110 to 120; after iteration 10, 45 of 54 lay
in the 5 um square at x 145 to 150, y 110 to 115. Shorts and spacing on M2
to M4 make up most of them, some against ``u_lane2``'s obstruction.

Cause
~~~~~

The spot is the south-west corner of the placement island where the spine
crosses the channel between the north and south lanes (x 148.716 to
193.644, y 112.86 to 124.47), beside the north-east corner of ``u_lane2``.
The hard blockages that keep M3 free beside the lanes' pin edges end there,
and so does the blockage over the channel west of the spine. Cell density
on the clock-tree database::

    window x 148.716-157.95,  y 112.86-124.47:   461 cells,  97.7 um2, density 91.1%
    window x 157.95-184.41,   y 112.86-124.47: 1,522 cells, 283.0 um2, density 92.1%
    window x 157.95-184.41,   y 40-110:        7,519 cells, 942.8 um2, density 50.9%

The crossing holds input buffers of the fill and command ports, registers of
``u_fill_master`` and a clock leaf buffer at over 90% density, against about
51% along the spine and the 75% target of global placement. The same window
after each placement step::

    3_3_place_gp (global placement)     341 cells, 70.3 um2, 65.5%
    3_4_place_resized                   341 cells, 70.3 um2, 65.5%
    3_place (detailed placement)        498 cells, 97.4 um2, 90.9%
    4_cts                               461 cells, 97.7 um2, 91.1%

Global placement left cells over the hard placement blockages, most of them
over the blockage of the channel west of the spine::

    blockage x 2.538-148.716,   y 112.86-124.47:  162 cells, 32.2 um2
    blockage x 148.716-157.95,  y 36.72-112.86:    33 cells,  3.1 um2
    blockage x 184.41-193.644,  y 36.72-112.86:     5 cells,  0.3 um2
    blockage x 148.716-157.95,  y 124.47-200.61:   49 cells,  8.7 um2
    blockage x 184.41-193.644,  y 124.47-200.61:   44 cells,  9.1 um2

The channel is 11.6 um high, less than a bin of the global placer, so its
blockage only thins the bins it crosses. For a cell in that channel the
nearest legal site is the crossing's west edge, and detailed placement moved
the 162 cells there. ``global_place.tcl`` moves cells off the lanes but not
off the hard blockages. The fix to try next is to move the cells over the
channel blockage, like those over the lanes, to places spread along the
spine before detailed placement, and to judge it by the crossing's density
after detailed placement and by the router's first iterations. It was found
while the router ran, so it is not in this run.

Trial: an open band in the west arm
-----------------------------------

Of the cells that detailed placement moved into the crossing from outside,
197 were ``wire`` repeaters that repair put along the fill port's 150 um
wires through the west arm. A trial in a separate build folder (not in the
flow) left a band of four rows open along the middle of the arm; the
snapping of blockages to the row grid made it five (y 117.99 to 119.34 um).
After detailed placement:

==================================== =============== ================
figure                               ``mcr_route_3`` band trial
==================================== =============== ================
crossing, x 148.716-157.95           91.1%           77.4%
crossing, x 157.95-184.41            92.1%           71.6%
band in the arm                      --              442 cells, 53.4%
slow-corner setup after placement    -85.9 ps        -38.5 ps
utilization after placement (report) 45.7%           43.6%
``u_fill_master`` registers, mean x  161.5 um        119.6 um
==================================== =============== ================

Global placement then put 141 of the 263 ``u_fill_master`` registers and both
reset synchronizers into the band, away from the spine. After the tree,
hold was -128.1 ps on 1,774 endpoints (``u_fill_master.r_data``), and repair
inserted more than 2,100 hold buffers before detailed placement stopped with
DPL-0036. The band is therefore not in the flow. The next trial opens the
band only after global placement, so that only repair's buffers can reach
it, or moves the repeaters there by script before detailed placement.

A second trial kept the band's four rows (y 117.99 to 119.07 um, with their
taps and rails) under a blockage of its own during global placement and
removed that blockage in the hook after it. After detailed placement the
crossing held 71.5% (x 148.716-157.95) and 77.5% (x 157.95-184.41) of cell
area, only 5 of the 263 ``u_fill_master`` registers lay in the band (mean
x 159.3 um), and setup was -82.7 ps with ideal clocks. The band held 454
cells at 66.3%, but 87.6% in its westmost 7.4 um, next to the west port
pocket, and detailed placement inside the clock-tree step stopped with
DPL-0036 on one repeater there (``wire6255``, BUFx12f). Neither trial's
scripts are in the flow.

A third trial, made after the landing of this record's first version on
the flow with the clock-port change, opened six rows (1.62 um) the same
way. After placement setup was -79.7 ps with ideal clocks and utilization
44.3% (flow report). At the tree, before repair, setup was -48.2 ps and hold
-98.1 ps (-120.2 and -81.3 in ``mcr_route_3``); repair inserted 3,227 hold
buffers for 2,071 endpoints, and detailed placement inside the clock-tree
step then failed on 12 cells (DPL-0036), among them the port input buffers
``input878`` and ``input880`` (BUFx12f) in the band at x 43.6 and 44.9 um.
The band's west part still takes more than it holds once hold repair has
run. This trial is not in the flow either.

Where the run stood at this record
----------------------------------

Detailed routing went on after iteration 10 at 12 threads, mostly on one
thread, with these counts (iterations 11 to 26)::

    51  50  50  11  9  9  13  10  10  10  4  4  4  4  4  4

The four left after iteration 21 are spacing markers that the router cannot
clear (its report after iteration 25)::

    Metal Spacing  net:axi_rdata[68] net:bus_clk   (0.0000, 122.2080) - (0.2750, 122.2400) on Layer M6
    Metal Spacing  net:cmd_data[5]   net:bus_clk   (0.0000, 122.2720) - (0.3710, 122.3040) on Layer M6
    Metal Spacing  net:clk           net:cmd_ready (0.0000, 117.3440) - (0.2270, 117.3760) on Layer M6
    Metal Spacing  inst:u_lane2      net:net101    (148.7050, 112.7810) - (148.7160, 112.8480) on Layer M4

Three lie at the west die edge, between a clock port and its neighbour.
``io_constraints.tcl`` puts the west ports on every M6 track (32 nm wide,
32 nm apart, 64 nm pitch), and the clock nets' wires from ``clk`` and
``bus_clk`` carry the tree's non-default rule of double spacing, which the
neighbouring pins on the next tracks break. The fix is a free track on each
side of each clock port. The fourth is at the north-east corner of
``u_lane2``, where a top wire on M4 passes the corner of the lane's
obstruction; it has not been studied.

At this record (iteration 27) the router was still running. With four
markers it cannot clear, it will run to its last iteration (64 by default,
3 to 5 minutes each), so the flow then goes on through the repair and final
stages with four spacing markers. No top GDS, parasitics or final netlist
existed when this record was written.


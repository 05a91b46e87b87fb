mcr_band_4: a band of rows in the west arm, opened after global placement
==========================================================================

This run tried the fourth version of the band in the channel's west arm on
the flow files that the next landing holds. It ran in a build folder of its
own, on views of the lane's clock-tree database (``4_cts`` of a clean
rebuild of ``mcr_lane_scan_2``), because the routed lane was not yet built
again when it started. Its timing figures therefore rest on the lane's
clock-tree views, whose clock latency is not the routed lane's. It decided
the band, the clock-port spacing and the repair at global routing of the
top run that followed (``mcr_route_4``). Command::

    make top-route MCR_BUILD=build/mcr_t4 MCR_LANE_RESULTS=build/lane_cts MCR_ROUTE_CORES=8

Change
------

``macro_place.tcl`` blocks the west arm in two parts and leaves a band of
six rows (y 117.72 to 119.34 um) between them, with its taps. A hook before
global placement (``global_place_prepare.tcl``) closes the band with a
blockage of its own, so that the global placer draws no register into it.
The hook after global placement removes that blockage and spreads the 334
port buffers of the west ports evenly along the band, in the order of their
pins. Repair's repeaters on the arm's wires then reach the band in
legalization. The third trial (``mcr_route_3``) had left the port buffers
where the global placer put them, at the arm's west end, and hold repair
then filled that end beyond what it holds.

Placement and clock tree
------------------------

Cell density in three windows of the crossing of spine and channel (the
channel is y 112.81 to 124.61 um on the rebuilt lane's outline) and in the
band, on the clock-tree database::

    window                      mcr_route_3        mcr_band_4
    crossing, x 148.7-158.0     91.1%              77.1%
    crossing, x 158.0-184.4     92.1%              88.4%
    crossing, x 184.4-193.6     --                 63.7%
    band, x 2.5-148.7           --                 48.3% (68.0% in its west 14.6 um)

The middle window still holds the 291 registers of ``u_fill_master`` that
belong there, and 678 of the 3,777 hold buffers that the tree's repair put
in. After placement the whole crossing held 63.4% and the band 41.8%.

======================================== ===================== =====================
figure                                   ``mcr_route_3``        ``mcr_band_4``
======================================== ===================== =====================
lane views from                          ``mcr_lane_scan_2``    rebuilt lane, ``4_cts``
utilization after placement (report)     45.7%                  43.2%
setup / hold before repair at the tree   -120.2 / -81.3 ps      -87.7 / -95.4 ps
hold buffers at the tree                 3,453                  3,777
setup / hold after repair at the tree    +10.0 / +9.5 ps        +6.5 / +9.2 ps
legalization after hold repair           passes                 passes
======================================== ===================== =====================

Routing
-------

Global routing needed 4 extra iterations in 26 seconds, against 27 in 18
minutes in ``mcr_route_3``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              407509        102954           25.26%             0 /  0 /  0
    M3              504782        176054           34.88%             0 /  0 /  0
    M4              431235        174392           40.44%             0 /  0 /  0
    M5              445087        177240           39.82%             0 /  0 /  0
    M6              353214        116618           33.02%             0 /  0 /  0
    M7             1725005        194240           11.26%             0 /  0 /  0
    Total          3866832        941498           24.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 586945 um

Detailed routing at 8 threads converged to no violation in 58 minutes::

    iteration   0       1      2      3    4    5    6    7    8
    violations  13,368  2,331  2,029  127  34   4    3    3    0
    minutes     13.4    16.0   10.5   5.9  1.5  5.6  0.9  0.1  3.9

The four markers after iteration 5 were spacing and shorts against the VDD
and VSS straps at x 159.5 to 165 um, y 123.6 to 130.4 um, and the router
cleared them. None lay between the clock ports and their neighbours, where
``mcr_route_3`` kept three, and none at the corner of ``u_lane2``.

Timing of the routed database
-----------------------------

``route_repair.tcl`` extracted the routed database and found::

    route_repair: before corner=slow setup_wns_ns=-0.0434 setup_tns_ns=-0.2591 hold_wns_ns=-0.0126 hold_tns_ns=-0.0126
    route_repair: before corner=fast setup_wns_ns=0.1538 setup_tns_ns=0.0000 hold_wns_ns=-0.0096 hold_tns_ns=-0.0096
    route_repair: before max_slew_violations=359 max_cap_violations=0

The slew misses are on the broadcast nets to the four lanes, whose routed
wires came out near twice the placement estimate. The worst,
``bc_ctrl[32]``, is driven by an INVx2 in the spine through 52.2 fF of wire
to the four lane pins, at 445 ps against 320. The setup misses end on
``u_fill_master.fill_data``, from ``u_fill_master.r_id[0]`` through three
repeaters and a select of fanout 32 and 37, with the capture registers on
the fill gate's branch 127 ps earlier than the launch register. The flow
had skipped its repair after global routing since ``mcr_route_2``, where
the reroute that followed it ran for 35 minutes. With the crossing relieved,
the top flow now repairs slew (20% under the limit) and timing after global
routing, as the lane does. The routed database's repair branch of
``route_repair.tcl`` was run on this database as a test; its result is
below.

The repair branch, run for the first time to its end, repaired slew with 68
buffers on 129 nets, resized 6 cells for setup and put in 120 hold buffers,
rerouted the 1,141 touched nets (5,823, then 325, 3 and 0 violations, 41
minutes at 8 threads while other runs shared the machine), and timed the
result::

    route_repair: after corner=slow setup_wns_ns=-0.1732 setup_tns_ns=-0.8341 hold_wns_ns=0.0001 hold_tns_ns=0.0000
    route_repair: after corner=fast setup_wns_ns=0.0249 setup_tns_ns=0.0000 hold_wns_ns=-0.0094 hold_tns_ns=-0.0124
    route_repair: after max_slew_violations=81 max_cap_violations=0

Its slew repair had put a BUFx2 (``wire9644``) on the port net of
``bus_in_valid``, which runs from the north edge over ``u_lane1`` on M7 to
the east arm. The BUFx2 drives 43.3 fF at 295 ps, and the port buffer
behind it then takes 242 ps, so the pass-through's valid bit missed setup by
173 ps. The branch routes clean but can make timing worse, so it stays out
of use where the routed database meets its margins, and its slew repair
needs a floor on the repeater's size before it is used again.

mcr_cts_4: the own tracks at the top
====================================

``MAKE_TRACKS`` set in ``config.mk`` had been overwritten by the platform's
configuration, so ``mcr_cts_2`` to ``mcr_route_8`` ran on the platform's
tracks. ``flow/mcr.mk`` now gives it on the command line, and
``io_constraints.tcl`` takes the M6 track offset of the clock ports from the
track grid instead of 16 nm. This run took the top through
``make top-place`` and ``make top-cts`` with the flow of ``mcr_route_8``, at
four threads, on the same lane views and outline (340.902 x 262.44 um).

The floorplan log shows the own tracks, and that the lane of
``mcr_lane_scan_2``, built on the platform's tracks, has no origin with M4
and M6 on the top's tracks in any orientation::

    make_tracks: M6 horizontal tracks at 12 nm + 64k nm, M4 at 12 nm + 48k nm
    mcr: u_lane1 at (192.186, 137.136) R0, 408 pin shapes off the top's tracks (MCR_LANE_OFF_TRACK)
    mcr: u_lane3 at (192.186, 14.556) MX, 408 pin shapes off the top's tracks (MCR_LANE_OFF_TRACK)

Without ``MCR_LANE_OFF_TRACK`` the macro placement stops on that lane, as a
session on this run's floorplan database showed::

    [ERROR FLW-0804] u_lane0 in MY: no origin near y 137.15999999999997 um puts the pins of M4 M6 on the top's tracks

No MPL-0005 appeared. Whether a lane built on the own tracks lands on
track was checked only on the arithmetic of ``macro_place.tcl``, copied into
a Tcl session with pins at 12 nm + 48k nm (M4) and 12 nm + 64k nm (M6): the
flipped copy gets its top edge at 24 nm modulo 192 nm and the upright one its
bottom edge at 0, while pins at 16 nm + 64k nm on M6 give no origin. The
placed top is in ``runs/mcr_cts_4.png``.

Placement
---------

::

    [INFO GPL-1001] Global placement finished at iteration 342
    cells 22666
    cell_area_um2 3236.8
    wns_clk_ps 28.1
    wns_bus_clk_ps 227.0
    FIGURE utilization_pct 50.90
    floorplan_check: PASS mcr
    FIGURE channel_max_um 11.88

Clock tree
----------

::

    clock_repair: 3667 registers on clk at a mean of 468.1 ps, lane latency 298.2 ps, lane pins wanted at 169.9 ps
    clock_repair: u_lane2/clk at 239.4 ps, its registers at 537.7 ps against the top's mean of 468.1 ps
    clock_repair: 839 port registers, 355 more than 46.9 ps off the mean in this session
    scan_reorder: 16 chains, shift paths into a later leaf 860 before and 5 after, chain wire 9537 to 16168 um, 4 buffers dropped
    worst slack max -59.04
    worst slack min -78.16
    [INFO RSZ-0032] Inserted 956 hold buffers.
    worst slack max 16.20
    worst slack min 9.44

The chains of hold buffers end on flop data inputs (307), gates behind the
ports (about 320), scan inputs (96) and output port buffers (48), and none
on a store input.

=============================================== ================ ================
figure                                          ``mcr_route_8``  ``mcr_cts_4``
=============================================== ================ ================
tracks at the top                               platform         own
utilization at placement                        50.36%           50.90%
cell area after the tree                        3,427.4 um2      3,444.8 um2
utilization after the tree                      53.84%           54.17%
hold buffers                                    1,071            956
setup / hold after repair                       +12.9 / +10.0 ps +16.2 / +9.4 ps
port registers over 46.9 ps (slow / fast)       34 / 1           1 / 1
worst port register (slow / fast)               +64.8 / +62.6 ps +57.0 / +47.4 ps
pass-through, first cell slew (placement)       27.6 ps          27.5 ps
pass-through, stage input slew (placement)      129.2 ps         129.7 ps
=============================================== ================ ================

The worst port register is the core reset synchronizer's second stage
(``u_core_reset.release_stage[1]``), which drives ``axi_arvalid`` and
``axi_rready``; it is over the limit by 10.1 ps at the slow corner and
0.5 ps at the fast one in that reading, which is not the sign-off
command's. The flow's own session reads 355 port registers over; see
``mcr_route_8`` for the difference. The placed cell area grew by 6.4% in
the tree, so the floorplan check holds a placed database to
54% / 1.064 = 50.8%.

The scan shift simulation passes on the tree's netlist with the lane of
``mcr_lane_scan_2``::

    scan_shift_sim: PASS 80 chains, 26269 flops, 411 shift cycles

Global routing estimate
-----------------------

The tree database was routed globally in a session of its own, as in
``mcr_route_8`` (the flow's layer derates, no pin access, the functional
constraints at the slow corner), and read before any repair::

    grt_check: pass-through first cells worst 27.7 ps (input887/A), 0 over 320; their loads worst 197.9 ps (u_bus_pipe.stage_data[15]$_DFF_P_/D), 0 over 320
    grt_check: pass-through south pins worst 228.6 ps (bus_out_data[14])
    grt_check: 72 pins over the slew limit (before the flow's repair)
    worst slack max -25.63
    worst slack min -12.01

The pass-through meets the slew limit at every first cell, at the first
stage and at the south pins. Of the 72 pins over the limit, three are the
inputs of the clock buffers of lanes 1 to 3, at 461 to 486 ps: all four
lane buffers hang on one upper net of the tree (``net7346``) over long
wires, and the flow's repair does not buffer clock nets. A
repeater on that wire, or a tap nearer the lanes, is still to be added.

Not run: the flow's repair after global routing, detailed routing, the
final stages and the sign-off command.

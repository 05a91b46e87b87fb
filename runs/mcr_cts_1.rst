mcr_cts_1: the top's first clock tree, with scan
================================================

This run took the top with scan through ``make top-place`` and
``make top-cts``, on lane views written from the lane's clock-tree database
of run ``mcr_lane_scan_1`` (146.178 x 110.7 um, with scan). The placement
part is ``mcr_place_6``: die 342.356 x 237.4 um, 4,113 flops swapped for
``SDFHx1`` and stitched into 16 chains (two on ``bus_clk``, 13,035 um of
chain wire), utilization 45.6%, ``clk`` -109.4 ps and ``bus_clk`` +181.1 ps
with ideal clocks. The ``clk`` misses are all ``scan_out`` ports of lane
chains. With ideal clocks the lane's clock-to-output carries the lane's own
insertion delay (317 ps at the slow corner) while the top's registers have
none, so these figures are pessimistic until the tree is built.

Lane view from a placed lane
----------------------------

A first trial used lane views written from the placed lane. Their clock
arrival was estimated over an unbuffered clock net::

    timing_type : max_clock_tree_path;
          values("1059.84338");

The tree builder balanced the top's registers against that insertion, and
the repair started from -4,249 ps of setup and -4,467 ps of hold. The views
must come from a lane with its clock tree, so ``lane-views`` reads the
lane's latest database, and the top's clock tree waits for a lane tree.

Tree and repair
---------------

``clock_prepare.tcl`` took the 16 store clock pins (``rclk`` and ``wclk``)
off ``clk``. The tree builder then put the four lanes and the 19 clock gates
on one tree and the 1,722 ungated registers on another, and delayed the
second by a chain of 14 ``BUFx12`` (about 340 ps at the slow corner) to meet
the lanes' insertion delay::

    [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1722 sinks.
     24.2  547.1 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
      0.7  754.2 ^ u_collector.in_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The ungated registers came out at about 750 ps at the slow corner, the lane
pins at about 330 ps, and the branches behind the clock gates earlier than
the ungated registers. ``clock_repair.tcl`` hung each store clock pin on a
``BUFx12`` of its own, fed from the nearest leaf of the ungated tree, read the
constraints again and repaired both corners::

    worst slack max -116.90
    worst slack min -76.24
    [INFO RSZ-0032] Inserted 3998 hold buffers.
    worst slack max 10.13
    worst slack min 9.92

=============================== ================ ================
item                            before repair    after repair
=============================== ================ ================
setup WNS, both corners         -116.9 ps        +10.1 ps
hold WNS, both corners          -76.2 ps         +9.9 ps
clock buffers                   451              451
hold buffers                    0                3,998
utilization (own script)        45.6%            51.6%
=============================== ================ ================

Of the 3,998 hold buffers, 166 drive store macro inputs and 95 follow lane
outputs; the rest sit between the top's own registers, on paths from the
gated branches into the ungated ones. The skew between those branches is the
cause, and the buffers only cover it. The tree should be balanced with the
gated branches on the register tree before the next full run.

Not run: the figures use placement parasitics; global routing, detailed
routing and the final corners follow in ``mcr_route_1``.

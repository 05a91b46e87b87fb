mcr_route_9: the top on the re-frozen lane's outline
====================================================

This run took the top of the re-frozen RTL from synthesis through detailed
routing and into the routed repair, with ``make top-final`` (four threads
up to the tree, eight from global routing). It read the lane views of
``mcr_lane_clock_2`` (``MCR_LANE_RESULTS`` set to that run's results),
each corner written in a session of its own. Their abstract equals that of
the signed-off lane ``mcr_lane_clock_4``, but the timing arcs differ, so
this top is a trial of the flow and the floorplan, not the top to sign
off.

Floorplan and placement
-----------------------

The outline derived from the lane abstract and the top's cell area after
the tree is 330.102 x 258.12 um (1.28:1). The own tracks put the pins of
all four mirrored lanes on track::

    mcr: die 330.102 x 258.12 um, lane 140.778 x 106.38 um, store macro 8.36 x 33.6 um
    mcr: u_lane0 at (2.538, 134.976) MY, pins on track
    mcr: spine 143.316 to 186.786 um, channel 123.096 to 134.976 um (11.880 um)
    cells 22723
    utilization_pct 51.0
    wns_clk_ps 106.9
    wns_bus_clk_ps 219.2

Clock tree
----------

``clock_repair.tcl`` now drives each lane's clock buffer through BUFx12
repeaters every 60 um along a path that crosses no macro and no hard
blockage, the first one beside the tree net's driver. In ``mcr_cts_4`` the
lane buffers hung on one upper net over long wires with 461 to 486 ps of
input slew. Lanes 0 and 1 took the root net directly, lanes 2 and 3 a net
through two repeaters::

    clock_repair: 3667 registers on clk at a mean of 438.7 ps, lane latency 375.7 ps, lane pins wanted at 63.1 ps
    clock_repair: u_lane3/clk on clkbuf_lane_0 from net7539 through 2 repeaters, 227.5 ps (best of 8 nets)
    clock_repair: u_lane1/clk on clkbuf_lane_2 from clknet_0_clk through 0 repeaters, 201.1 ps (best of 8 nets)
    [INFO RSZ-0032] Inserted 386 hold buffers.
    worst slack max 16.09
    worst slack min 10.07

The store clock buffers took the same repeaters, two or three each,
arriving 414 to 423 ps against the 418.7 ps wanted. No tree net brings a
lane pin near 63 ps: the lanes' registers land 144 to 166 ps after the
top's mean by the view's longest clock path, and about 100 ps after it by
the lanes' mean latency (330.0 ps), which the views now write beside the
Liberty (``mcr_lane_<corner>.latency``). A tree-stage trial in a build of its
own, with a BUFx12 beside the top's clock port and the lane target taken
from that mean (script not in the flow), read::

    clock_repair: clkbuf_port drives the tree from (2.54, 127.69) um
    clock_repair: 3667 registers on clk at a mean of 427.1 ps, lane latency 330.0 ps, lane pins wanted at 97.1 ps
    clock_repair: u_lane1/clk on clkbuf_lane_2 from clknet_0_clk through 0 repeaters, 189.5 ps (best of 8 nets)
    clock_repair: u_lane3/clk on clkbuf_lane_0 from net7539 through 2 repeaters, 215.9 ps (best of 8 nets)

The port buffer moved the top's registers 11.6 ps earlier, and the lanes
stayed about 100 ps late. The tree's repair then inserted 673 hold buffers
(386 without the port buffer), for +17.6 ps setup and +9.6 ps hold. The repeated path from the port buffer's net was
not among the chosen nets; whether it was tried, and what it gave, was not
read.

Global and detailed routing
---------------------------

Global routing had no overflow (20.15% usage, 588,546 um). The flow's
repair then inserted 314 slew buffers and 585 hold buffers, the hold
repair taking 72 minutes with an incremental global route after each
move; most of its endpoints were pass-through and fill data inputs.
Detailed routing went from 14,250 to 0 violations in 15 iterations (1 h
52 min, beside the lane's routing).

Routed repair
-------------

Before repair the routed top read::

    route_repair: before corner=slow setup_wns_ns=-0.0129 setup_tns_ns=-0.0402 hold_wns_ns=0.0080 hold_tns_ns=0.0000
    route_repair: before corner=fast setup_wns_ns=0.1518 setup_tns_ns=0.0000 hold_wns_ns=-0.0148 hold_tns_ns=-0.1839
    route_repair: before max_slew_violations=129 max_cap_violations=0

The repair inserted 99 hold and 2 slew buffers and moved one late clock
leaf (``clkbuf_leaf_152_clk_regs``, 7 registers 75 ps after the mean, 146
um from its parent). Its first routing stopped on DRT-1231 at
``u_fill_master.addr[25]`` SE, a net it had not touched. As the ECO lane
found (``mcr_lane_eco_2``), the pin's own wire ends on a gcell line inside
the pin. ``route_repair.tcl`` now frees such nets before routing (86 here,
the pass-through's excepted) and retries on a lost access point. The second
attempt routed from 9,941 markers down to 4 in its ten iterations (62
minutes)::

    route_repair: 4 routing violations after the repair
    route_repair: after corner=slow setup_wns_ns=0.0068 setup_tns_ns=0.0000 hold_wns_ns=0.0150 hold_tns_ns=0.0000
    route_repair: after corner=fast setup_wns_ns=0.1517 setup_tns_ns=0.0000 hold_wns_ns=0.0032 hold_tns_ns=0.0000
    route_repair: after max_slew_violations=0 max_cap_violations=0
    route_repair: clock leaf clkbuf_leaf_152_clk_regs registers at 445.8 after the repair

The final stage and the GDS followed (``runs/mcr_route_9.png``).

Part of the sign-off
--------------------

``signoff run signoff/mcr.toml --only slack,clocks,electrical,corners,parasitics``
with the views of ``mcr_lane_clock_2``, in a folder of its own:

=============================== =========================== ===========================
item                            ``mcr_route_7``             this run
=============================== =========================== ===========================
setup, SS                       -0.9 ps (output)            +6.8 ps
hold, FF                        +2.3 ps                     +3.2 ps
port skew, FF                   48.1 ps (over 46.9)         43.5 ps
slew pins over the limit, SS    10                          0
register clock slew, TT         passes                      119.7 ps on one pin
utilization (own check)         49.43%                      55.69%
=============================== =========================== ===========================

Slack, electrical, corners and parasitics pass every item; their
verdict is FAIL only because the pending rows of ``mcr_route_7`` for slack
and slew no longer have a failure under them, and those rows were then
removed. The clocks check fails on one register clock pin,
``u_cmd_decoder.point_x[1]``, at 119.7 ps at the typical corner; its cause
was not read. The own scripts pass: utilization 55.69% within 54% +/- 3,
floorplan check, SLVT 3.47% and channel width 11.88 um. The router's four
markers after the repair were not read either.

Not run: the other sign-off checks (DRC, LVS, IR drop, power, bench, gate
simulation and the rest), the scan shift and four-state simulations and
flat timing. Since the lane views are those of ``mcr_lane_clock_2``, this
top must be built again on the signed-off lane's views before a whole
sign-off counts.

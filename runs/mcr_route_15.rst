mcr_route_15: the top with strap pairs at the logic column's edges
==================================================================

This run rebuilt the top from synthesis on the flow of commit 8726519. The
grid adds one M5 strap pair 0.3 um inside each edge of the spine's logic
column (``flow/mcr/pdn.tcl``), and the top's constraints give the lane
clock pins setup uncertainty of their own. The lane is ``mcr_lane_v15_2``,
unchanged.

Drop
----

In ``mcr_route_14`` the worst VDD point was a row end beside the east pin
strip, fed over 3.9 um of M1 and M2 rail because the M5 strap beyond it
stands over the strip, where no row runs. Before this run the grid of
``mcr_route_14``'s routed database was rebuilt with and without the new
pairs (``pdngen -ripup``, signal wires left as routed) and the sign-off's
drop check read both. The rebuilt grid without the pairs gave exactly the
original 1.6694%, so the comparison stands.

============================== ================ ================ ================
grid                           VDD              VSS              worst VDD point
============================== ================ ================ ================
``mcr_route_14``, as routed    1.67%            1.50%            row end, east edge
same layout, pairs added       1.17%            1.39%
this run                       1.20%            1.17%            ``place8126`` (185.38, 123.93)
============================== ================ ================ ================

The worst VDD point of this run is a cell in the channel's east arm, and
the worst VSS point a store clock buffer (``clkbuf_store_14``) beside the
north store row.

Lane pin uncertainty
--------------------

Uncertainty set on a pin replaces the clock's, and the lane clock pins had
only a hold value, so setup at the lane inputs was timed with none. They
now take 30 ps and 35 ps for the derates that the lane views leave out
(floorplan document, Top level, section Clock tree). Read on
``mcr_route_14``'s layout through the views, the tightest functional lane
input (``u_lane0/fill_brick[12]``) went from 247.3 ps of setup slack to
182.3 ps.
Synthesis, placement and the tree therefore differ from ``mcr_route_14``.

Stages
------

::

    hold_buffers: 215 HB cells in the design
    hold_buffers: 678 HB cells in the design
    route_fix: before corner=slow setup_wns_ns=0.0068 hold_wns_ns=-0.0239
    route_fix: before corner=fast setup_wns_ns=0.2101 hold_wns_ns=-0.0192
    route_fix: 43 cells new, resized or moved
    route_fix: 0 routing violations after the fix
    final: slow  setup WNS     7.9 ps, TNS      0.0 ps, hold WNS     6.0 ps
    final: fast  setup WNS   211.6 ps, TNS      0.0 ps, hold WNS     3.2 ps

Global routing ended with no overflow, and detailed routing with no
violation.

Sign-off
--------

``signoff run signoff/mcr.toml`` with no pending row::

    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  drc          3 of 3 items passed, 2135 s
    SIGNOFF PASS mcr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================== ==================== ====================
figure                     ``mcr_route_14``     this run
========================== ==================== ====================
setup, slow corner         +27.5 ps             +16.0 ps (output ``axi_araddr[39]``)
hold, fast corner          +2.6 ps              +3.2 ps
port skew, clk             39.8 ps              23.6 ps (FF)
register clock slew, TT    26.9 ps              29.6 ps
worst slew                 306.0 ps (SS)        317.2 ps (SS)
static drop VDD / VSS      1.67% / 1.50%        1.20% / 1.17%
power, workload            667.1 mW             666.9 mW
cells, routed, taps apart  22,911               22,787
HB hold cells              880                  720
========================== ==================== ====================

The worst slew is at ``u_lane3/fill_data[131]``, 2.8 ps under the limit.

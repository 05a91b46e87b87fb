mcr_cts_2: mirrored lanes, bands and the clock gates on the register tree
==========================================================================

This run took the top through ``make top-place`` and ``make top-cts`` on a
new floorplan, with lane views written from the final lane database of
``mcr_lane_scan_2`` (146.178 x 110.7 um), at four threads. The outline came
from ``flow/mcr/outline.py`` on an estimated cell area after the tree of
3,370 um2 (the tree database of ``mcr_route_6`` less its 3,840 hold
buffers). The die was 340.902 x 262.44 um. The south lanes were flipped
about the x axis (R180 and MX), so that their phase 0 rows face the die
edge, and all four lanes stand a 12.42 um band inside the north and south
edges, so that the store rows at the spine ends clear their pin spans.

The lane database was built on the platform's tracks, with its M6 pins at
16 nm + 64k nm. ``MAKE_TRACKS`` was set in ``config.mk``, but the platform's
configuration, read after it, set it back, so this run (and
``mcr_cts_3`` and ``mcr_route_8``) had the platform's tracks as well. The
north lanes then had every pin on track. The south lanes, flipped, had no
origin with both layers on track; ``macro_place.tcl`` stops there unless
``MCR_LANE_OFF_TRACK=1`` is given, as it was here, and placed them by odb
with their M4 pins on track and their 408 M6 pin shapes 4 nm off::

    mcr: u_lane0 at (2.538, 137.088) MY, pins on track
    mcr: u_lane2 at (2.538, 14.556) R180, 408 pin shapes off the top's tracks (MCR_LANE_OFF_TRACK)
    mcr: u_lane0 pins span y 159.49 to 225.44 um, 1.24 um clear of the store rows

No MPL-0005 appeared. The flow now passes ``MAKE_TRACKS`` on the command
line (``flow/mcr.mk``); see ``mcr_cts_4``.

Placement
---------

The pass-through input buffers went to the six rows along the north edge
over the east lanes, and the scan outputs of the 64 lane chains each got a
tail flop of the top::

    mcr: 257 pass-through input buffers in the north rows, 1583 pass-through cells stacked in the east arm
    scan_stitch: 64 block scan outputs end in a tail flop of this level
    utilization_pct 51.9
    wns_clk_ps 42.6
    wns_bus_clk_ps 216.3

With ideal clocks ``clk`` met setup by 42.6 ps (``mcr_place_6``: -109.4 ps,
all on lane scan outputs). The own utilization script read 51.78% and the
own floorplan check passed.

Clock tree, first trial
-----------------------

``clock_prepare.tcl`` took the lanes' clock pins off ``clk`` as well as the
store pins. The tree builder still put the 19 clock gates on a tree of
their own, but without the lanes' insertion delay it balanced them against
the registers (CTS-0033), and the gated registers came within about 30 ps
of the ungated ones. ``clock_repair.tcl`` then hung each lane on a buffer
fed from the tree net whose estimated arrival came nearest the registers'
mean less the lane view's latency (298.2 ps at the slow corner)::

    clock_repair: 3667 registers on clk at a mean of 462.9 ps, lane latency 298.2 ps, lane pins wanted at 164.6 ps
    clock_repair: u_lane3/clk at 225.0 ps, its registers at 523.3 ps against the top's mean of 462.9 ps
    [INFO RSZ-0032] Inserted 2378 hold buffers.

Of the 2,378 hold buffers, 1,279 chains ended on scan inputs: the chains
had been stitched by place before the tree and ran between early and late
leaves.

Clock tree, second trial
------------------------

``flow/scripts/scan_reorder.tcl`` now orders each of the top's chains by
the tree after it is built: leaf by leaf, the latest leaf first, in the
stitched order within a leaf. The lane buffers were fed from the net that
timed best among twelve tried, since the estimate had missed by 60 ps::

    scan_reorder: 16 chains, shift paths into a later leaf 976 before and 6 after, chain wire 9369 to 14831 um, 4 buffers dropped
    worst slack max -98.54
    worst slack min -80.18
    [INFO RSZ-0032] Inserted 484 hold buffers.
    worst slack max 10.54
    worst slack min 10.01

=============================== ================ ================ ================
figure                          ``mcr_cts_1``    first trial      second trial
=============================== ================ ================ ================
hold buffers                    3,998            2,378            484
hold buffers on scan inputs     not counted      1,279 chains     72 chains
lane registers, slow corner     about 647 ps     523 to 529 ps    536 to 556 ps
top registers' mean             about 750 ps     462.9 ps         462.9 ps
setup after repair              +10.1 ps         +13.5 ps         +10.5 ps
utilization after the tree      51.6%            not measured     54.59%
=============================== ================ ================ ================

The cell area after the tree was 3,423.1 um2 (own utilization script,
54.59%), which ``mcr_cts_3`` took to size the outline again. The lanes
came out 60 to 90 ps after the top's registers, because no net of the tree
brought their pins nearer the wanted 164.6 ps than 200 ps.

Not checked here: port skew, slew and the pass-through at global routing
(see ``mcr_cts_3`` and ``mcr_route_8``). The chain wire grew by 58% with the
new order, and the slew of some scan inputs went over the limit at
placement parasitics; the repair after global routing mends slew.

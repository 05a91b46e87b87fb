mcr_lane_place_4: revised lane RTL and the outline again
========================================================

The lane RTL was revised after ``mcr_lane_place_3``: the tag match of the
brick cache is now registered (``u_cache.stage_match``). ``make lane-place``
saw the changed sources by their checksums and ran synthesis again. The new
RTL has 36,316 cells after synthesis (4,785 um2, 24.6% SLVT), and on the
outline of ``mcr_lane_place_3`` it placed at 60.6%::

    check_placed: 36920 cells, 3058 taps, SLVT 22.8% of cells
    check_placed: cell area 4980.8 um2 incl. taps, core 12707.4 um2, macros 4494.3 um2, blockages 0.0 um2
    check_placed: utilization 60.6% of the core less macros and blockages
    check_placed: setup WNS 86.4 ps, TNS 0.0 ps at the slow corner (placement parasitics)

The core was sized again for 52% (4,980.8 / 0.52 + 4,494.3 um2 = 14,072.8
um2) at about the plan's aspect: 2527 sites by 382 rows, 136.458 x 103.14 um,
in a die of 137.538 x 103.68 um. The logic band grew to 35.9 um and the port
register strip to 26.1 um. The second placement passed the placed checks and
the early sign-off run::

    check_placed: 37305 cells, 3143 taps, SLVT 19.1% of cells
    check_placed: utilization 52.4% of the core less macros and blockages
    check_placed: setup WNS 112.1 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    check_placed: PASS
    SIGNOFF PARTIAL mcr_lane (not signed off): 5 passed

The worst path now runs from ``u_cache.replay_select[25]`` to
``u_cache.stage_match[179]``, with 112 ps to spare. The replay path that
missed by up to 74 ps in ``mcr_lane_place_3`` no longer limits.

===================================== =============== ===============
item                                  old outline     new outline
===================================== =============== ===============
die (um)                              130.73 x 98.55  137.54 x 103.68
cells after placement, taps apart     36,920          37,305
cell area incl. taps (um2)            4,980.8         5,024.2
utilization                           60.6%           52.4%
SLVT share of cells                   22.8%           19.1%
setup WNS, slow corner (ps)           +86.4           +112.1
setup TNS (ps)                        0               0
weighted congestion (GPL)             1.36            1.30
check_placed.tcl                      PASS            PASS
===================================== =============== ===============

At synthesis the SLVT share (24.6%) is close to the limit of 28%. Routability
placement still ends above its target (``GPL-0089``), with the congestion
estimate highest in the pin channels and at the pin edge. Global routing,
hold, the fast corner and the clock tree were not run. Figures from the bank
macros rest on their typical-only abstract and are estimates. The picture
``runs/mcr_lane_place.png`` shows this placement.

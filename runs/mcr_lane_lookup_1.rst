mcr_lane_lookup_1: the lookup in one stage, placed
==================================================

The lane RTL of commit ff561c3 computes the tag compare, the slot select and
the bank address between the L6 register and the L7 register, and holds the
lookup at each fill's first beat. This run took it through ``make lane-place``
with the flow of commit d2e7abc (outline 146.178 x 110.7 um, 16 slots), and
``flow/scripts/lookup_slack.tcl`` reported the stage from the L6 register,
the replay entry and the slot states, at the slow corner with the lane's
constraints (5% OCV and 30 ps of uncertainty) and the scan flops in::

    lookup_slack: 2_1_floorplan.odb, 731 start registers, placement parasitics 0
    lookup_slack: worst slack 273.2 ps at the slow corner, OCV and uncertainty of the constraints, to u_cache.victim_found[0]$_SDFF_PP0_/D
    lookup_slack: 3_place.odb, 731 start registers, placement parasitics 1
    lookup_slack: worst slack 49.3 ps at the slow corner, OCV and uncertainty of the constraints, to u_cache.g_candidate[0].waiting$_SDFFE_PP0P_/D

The worst path runs from a copy of the replay flag through the coordinate
select (fanout 17, then 24), the tag compare, the hit vector and its OR to
the replay flags of the next cycle, 834 ps of 883 ps. The bank address
registers are 68 ps and more from their limit, and the victim choice 81 ps.
The lookup is now the lane's critical stage, as the placed check shows::

    check_placed: 34078 cells, 3390 taps, SLVT 10.3% of cells
    check_placed: utilization 43.1% of the core less macros and blockages
    check_placed: setup WNS 49.3 ps, TNS 0.0 ps at the slow corner (placement parasitics)

============================== ================== ==================
item                           mcr_lane_place_5   this run
============================== ================== ==================
lookup                         L6 and L7          L7 only
cells after synthesis          36,304             32,752
cells after placement          37,330             34,078
utilization (old outline)      52.9%              43.1%
SLVT share of placed cells     25.0%              10.3%
setup WNS, slow corner (ps)    +137.4 (no scan)   +49.3 (scan in)
============================== ================== ==================

The first form of a one-stage lookup missed by about 190 ps before placement,
because it also carried the wire to the banks, the macros' address setup and
their derate, and the claim mask. Not run: the clock tree, routing, hold and
the fast corner; those follow in the lane's next full run.

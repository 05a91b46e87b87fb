mcr_lane_lookup_3: the lookup in one stage with the victim masked
==================================================================

This run took the lane RTL of commit f21eed7 (the registered victim
masked out of the lookup's VALID bits at every first beat of its phase, no
hold of the lookup, no compare with the port's brick) through ``make
lane-place`` with the flow and outline of ``mcr_lane_lookup_1``. The placed
check and ``flow/scripts/lookup_slack.tcl`` (slow corner, the lane's
constraints with 5% OCV and 30 ps of uncertainty, scan flops in) gave::

    check_placed: 33990 cells, 3390 taps, SLVT 9.0% of cells
    check_placed: utilization 42.9% of the core less macros and blockages
    check_placed: setup WNS 52.6 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    lookup_slack: 2_1_floorplan.odb, 731 start registers, placement parasitics 0
    lookup_slack: worst slack 252.0 ps at the slow corner, OCV and uncertainty of the constraints, to u_cache.victim[6]$_DFF_P_/D
    lookup_slack: 3_place.odb, 731 start registers, placement parasitics 1
    lookup_slack: worst slack 52.6 ps at the slow corner, OCV and uncertainty of the constraints, to u_cache.replay_select[5]$_SDFFE_PP0P_/D

The worst path is the lookup's own: a replay flag copy selects the target
coordinates, the tag compare (XNOR, OR5), the hit vectors, the AND of the
sixteen corner hits, and back into the replay flags, 831 ps of 884 ps. The
mask adds no level. The lookup now meets requirement 7 at placement with
52.6 ps to spare, 5.6% of the period.

============================== =================== =================== ==================
item                           ``mcr_lane_lookup_1`` ``mcr_lane_lookup_2`` this run
============================== =================== =================== ==================
claim handling                 hold at first beat  held check at port  victim masked
cells after synthesis          32,752              not read            32,570
cells after placement          34,078              34,046              33,990
setup WNS, slow corner (ps)    +49.3               -87.5 (port input)  +52.6
lookup stage slack (ps)        +49.3               +48.6               +52.6
============================== =================== =================== ==================

Not run: clock tree, routing, hold and the fast corner. The slack is on ideal
clocks; it is read again after the tree and after routing in the lane's next
full run.

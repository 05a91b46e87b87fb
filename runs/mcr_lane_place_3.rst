mcr_lane_place_3: outline at 52% and the lane's setup misses
============================================================

Two placements of the same lane RTL (31,075 cells after synthesis, 3,962 um2,
17.6% SLVT) decided the outline. Both passed ``check_placed.tcl`` and the
early sign-off run. The outline was first 127.66 x 98.55 um, scaled from the
plan in both directions, and gave 54.0% utilization::

    check_placed: 32807 cells, 3058 taps, SLVT 12.4% of cells
    check_placed: cell area 4270.5 um2 incl. taps, core 12405.7 um2, macros 4494.3 um2, blockages 0.0 um2
    check_placed: utilization 54.0% of the core less macros and blockages
    check_placed: setup WNS -17.4 ps, TNS -26.1 ps at the slow corner (placement parasitics)

The core was widened by 57 sites to 129.654 um (4,270.5 / 0.52 + 4,494.3 um2),
which gives the second placement 51.9%. Only the port register strip grew,
from 16.25 to 19.33 um.

Setup
-----

Figures are at the slow corner with the 5% and 10% derates, 30 ps of setup
uncertainty, ideal clocks and placement parasitics. Two endpoints fail, both
on the replay control of the brick cache (L5). The path runs from
``u_cache.replay_wait`` through 22 cells (tag compare, slot select, the
replay decision) back to ``u_cache.replay_wait`` and to ``u_cache.read_valid``::

    u_cache.replay_wait$_SDFFE_PP0P_/D (DFFHQNx3_ASAP7_75t_L)  885.62  959.34  -73.71 (VIOLATED)
    u_cache.read_valid$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)   899.58  970.03  -70.44 (VIOLATED)
    u_requests.waiting[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L) 884.68  859.03   25.65 (MET)

The same path was -17.4 ps in the first placement, so its slack moves with
the placement by about 55 ps. It is a logic depth problem of the RTL, not
of the floorplan: it needs a register cut, or the replay decision taken from
registered hit vectors. Every other endpoint has at least 25 ps of slack.
No setting was changed for it.

Congestion
----------

Routability-driven global placement did not reach its target in either
placement (``GPL-0089``). The final weighted congestion was 1.29 and about
14% of the tiles overflowed in the estimate. The densest areas are the pin
channels between the banks of a pair and the pin edge. Global routing has
not been run, so this is an estimate only.

===================================== =============== ===============
item                                  first           second
===================================== =============== ===============
die (um)                              127.66 x 98.55  130.73 x 98.55
cells after placement, taps apart     32,807          32,725
cell area incl. taps (um2)            4,270.5         4,265.7
utilization                           54.0%           51.9%
SLVT share of cells                   12.4%           12.4%
setup WNS, slow corner (ps)           -17.4           -73.7
setup TNS (ps)                        -26.1           -144.2
weighted congestion (GPL)             1.29            1.30
check_placed.tcl                      PASS            PASS
signoff run --early                   PARTIAL, 5/5    PARTIAL, 5/5
===================================== =============== ===============

Figures from the bank macros rest on their typical-only abstract and are
estimates. Hold, the fast corner, the clock tree and routing were not run.
The lane RTL changed after this run (see ``mcr_lane_place_4``).

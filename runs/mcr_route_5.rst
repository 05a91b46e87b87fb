mcr_route_5: the top with the grid of mcr_grid_1, routed to GDS and signed off
==============================================================================

This run took the top from the lane views to GDS in the main build folder,
on the lane of ``mcr_lane_scan_2``, with the flow files of commit 133ef79:
the flow of ``mcr_band_6`` with the lane and store macro grids, the lane's
supply straps drawn in pieces and the bumps of ``mcr_grid_1``. Its routed
repair branch ran (``route_repair.tcl`` as in that commit, with the
detailed routing ended at ten iterations) and was then replaced by the pass
through that the flow now makes its default, so the final database is the
database as the router left it. Command::

    make top-final MCR_ROUTE_CORES=8

Placement and the tree came out as in ``mcr_band_6`` (+10.9 ps setup and
+9.5 ps hold after the tree, 3,755 hold buffers): the grid changes no
placement input. Global routing took 33 minutes with no overflow. Detailed
routing took 110 minutes. The store macro marker of ``mcr_band_5`` and
``mcr_band_6`` did not come back: the store grid took the core's M5 straps
out of the macros' pin channels. One new marker stayed from the eighth
iteration to the last, and the late iterations took 9 to 10 minutes each::

    violation type: Metal Spacing
        srcs: net:bus_in_data[254] net:VDD
        bbox = (335.6400, 125.6310) - (335.6800, 234.0850) on Layer M7

The pass-through pin of that bit stands on the M7 track next to a lane grid
strap, and a wire beside a strap wider than 33 nm needs 72 nm, not the
32 nm of the layer's pitch. The router keeps the straight wire. The fix,
``flow/mcr/pdn_pins.tcl`` after the grid, moves every pass-through bit whose
track lies within 88 nm of an M7 strap to the nearest free track (158 of
257 bits on this floorplan). It has run through the floorplan stage only.

Routed repair
-------------

``route_repair.tcl`` found setup -5.2 ps at SS, hold -0.4 ps at FF and
14 pins over the slew limit, changed 41 cells and routed 946 nets again
(the neighbours of the changed cells), in 46 minutes::

    route_repair: after corner=slow setup_wns_ns=-0.0335 setup_tns_ns=-0.0798 hold_wns_ns=0.0081
    route_repair: after corner=fast setup_wns_ns=0.1016 setup_tns_ns=0.0000 hold_wns_ns=0.0059
    route_repair: after max_slew_violations=8 max_cap_violations=0

Hold and 6 slew pins were mended, and the clock gate endpoint met, but three
pass-through bits, routed again as neighbours, fell from at least +133 ps
to -33.5, -30.4 and -15.8 ps on ``bus_clk``, and the router added a second
marker (M2 spacing between VDD and a clock delay net). The branch is now
off unless ``ROUTE_REPAIR_SKIP=0``, and the run's final stages were made
again from the routed database.

Sign-off
--------

A whole ``signoff run`` on the final database:

========================== ============================ ==============================
figure (sign-off)          ``mcr_band_6``               ``mcr_route_5``
========================== ============================ ==============================
setup, SS                  -17.3 ps, 1 endpoint         -7.4 ps, 1 endpoint
``bus_clk`` setup, SS      not read                     +133.2 ps
hold                       -1.3 ps, 1 endpoint          passes
pins over the slew limit   4                            14
port skew, SS              not run                      60.7 ps (limit 46.9)
static drop, VDD / VSS     5.18% / 6.25% (corrected)    1.27% / 1.47% (limit 1.6%)
router markers             1                            1
========================== ============================ ==============================

::

    fail setup/func/SS: -0.007434 ns (at least 0), out_tready to u_out_slice.u_skid_gate.u_icg/ENA; 1 of 12119 endpoints miss
    fail slew/func/SS: 14 pins over; worst input918/A 0.3448 ns (at most 0.32), input979/A 0.3342 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.060692 ns (at most 0.046875), u_core_reset.release_stage[1]$_DFF_PN0_/CLK at 0.7152, mean 0.6545; 6 of 432 port registers over
    fail rules/Metal_Spacing/M7: 1 in routing/violations.txt: VDD and bus_in_data[254] at 335.660 179.858 um

The first whole run failed on two items: ``ir``, because the pending row
for the drop had nothing left to excuse, and ``record``, because the cell
area had moved 2.8% from ``runs/signoff.csv`` (3,645 against 3,546 um2).
With the row removed and the figures written by ``--record``, the second
whole run ends::

    SIGNOFF OPEN mcr (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The static drop closes: the worst VDD point is a clock buffer in the
spine at (183.9, 131.0) and the worst VSS point a cell at (183.8, 103.1);
the lanes and the store macros no longer lead.

Own scripts
-----------

Scan shift passes through all 80 chains (26,205 flops) and the four-state
simulation passes (3,218 checks) on the final netlists. SLVT is 3.13% and
the plain channels are 11.80 um. The top's utilization is 49.28%, under the
3-point band around 54%.

Flat timing now reads the SDC that the top's flow wrote, in which each
port budget refers to the register that the top's run found nearest its
mean clock arrival. It fails: SS setup -23.7 ps on ``scan_out[32]`` (a lane
scan chain's last register to the top's port, which the top's sign-off
passes with the lane's timing view), SS setup -8.0 ps and FF hold -9.8 ps
on scan-in pins inside the lanes. In the flat run a lane's clock root
buffers see a 452 ps slew at FF: the lane's clock port reaches them over a
70 um M4 wire, which the lane's own run drives from an ideal port. A buffer
at the lane's clock pin is the likely fix; it needs a new lane run and was
not tried.

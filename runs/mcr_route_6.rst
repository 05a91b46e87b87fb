mcr_route_6: pass-through pins off the strap tracks, routed clean
=================================================================

This run took the top from the lane views to GDS on the lane of
``mcr_lane_scan_2``, with the flow files of commit 3e1fbe2: the flow of
``mcr_route_5`` with ``flow/mcr/pdn_pins.tcl`` after the grid and the
routed database passed on without repair. It ran in a build folder of its
own with ``make top-final MCR_ROUTE_CORES=8``.

The pin move shifted 158 of the 257 pass-through bits to the nearest free
M7 track. Placement and the tree came out close to ``mcr_route_5`` (+11.6 ps
setup and +9.8 ps hold after the tree, 3,840 hold buffers). Global routing
took 38 minutes with no overflow, and detailed routing 65 minutes. The M7
spacing marker beside the lane grid strap did not come back, and the router
ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

The routed database, timed by the flow's own extraction, had three kinds of
miss, which the flow left for sign-off::

    route_repair: before corner=slow setup_wns_ns=-0.0074 setup_tns_ns=-0.0124 hold_wns_ns=0.0132 hold_tns_ns=0.0000
    route_repair: before corner=fast setup_wns_ns=0.1445 setup_tns_ns=0.0000 hold_wns_ns=-0.0034 hold_tns_ns=-0.0099
    route_repair: before max_slew_violations=12 max_cap_violations=0

Sign-off
--------

A first whole ``signoff run`` on the final database (``-D results=`` on the
run's folder) failed only because the pending row for the router marker had
nothing left to excuse. With the row removed, a second whole run with
``--record`` ends::

    SIGNOFF OPEN mcr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC and LVS pass. The open items::

    fail output_setup/func/SS: -0.012453 ns (at least 0), u_lane3/scan_out[11] to scan_out[59]; 4 of 407 endpoints miss
    fail hold/func/FF: -0.003461 ns (at least 0), axi_rdata[151] to u_fill_master.r_data[151]$_DFF_P_/D; 5 of 12119 endpoints miss
    fail port_skew/func/SS/clk: 0.084065 ns (at most 0.046875), u_core_reset.release_stage[1]$_DFF_PN0_/CLK at 0.7035, mean 0.6195; 6 of 431 port registers over
    fail slew/func/SS: 12 pins over; worst place5584/A 0.3691 ns (at most 0.32), place5598/A 0.3504 ns (at most 0.32)

========================== ============================ ==============================
figure (sign-off)          ``mcr_route_5``              ``mcr_route_6``
========================== ============================ ==============================
setup, SS                  -7.4 ps, 1 endpoint          +8.2 ps
output setup, SS           passes                       -12.5 ps, 4 ``scan_out`` ports
``bus_clk`` setup, SS      +133.2 ps                    passes
hold, FF                   +3.5 ps                      -3.5 ps, 5 endpoints
pins over the slew limit   14                           12
port skew, SS              60.7 ps (limit 46.9)         84.1 ps
static drop, VDD / VSS     1.27% / 1.47%                1.23% / 1.30% (limit 1.6%)
router markers             1                            0
========================== ============================ ==============================

Diagnosis
---------

The port skew comes from one clock leaf. The fill master's response
registers (``r_id``, ``r_resp``) and the core reset synchronizer stand at the
west end of the channel's arm, next to their ports. The tree builder hung
their leaf buffer ``clkbuf_leaf_147_clk_regs`` on a level-four buffer in
the spine, 135 um east, and that wire alone delays them by about 80 ps. ``release_stage[1]``
drives ``axi_arvalid`` and ``axi_rready``, so it counts as a port register.

The slew pins and the output setup misses lie on the same nets: the scan
outputs of lanes 2 and 3, which cross the channel to the east edge through
buffers that placement added (``place5584``, ``place5588``). The hold
misses are five fill data inputs (``axi_rdata`` to ``u_fill_master.r_data``)
at the fast corner, by 3.5 ps at most.

Fix
---

The repair branch of ``route_repair.tcl`` (``ROUTE_REPAIR_SKIP=0``) now
keeps the pass-through nets and cells out of the repair and out of the
neighbours that it routes again, which is what cost ``mcr_route_5`` three
bits, and drives a late leaf that lies over 80 um from its parent from a
new buffer beside an earlier ancestor. Its trials are run ``mcr_route_7``,
and the flow now repairs by default (``ROUTE_REPAIR_SKIP=1`` passes the
routed database on).

Own scripts on this run: scan shift passes (80 chains), the four-state
simulation passes, SLVT is 3.14%, the plain channels are 11.80 um, and
utilization is 49.41%. Flat timing fails (SS setup -57.3 ps on a lane scan
output to its top port, FF hold -5.6 ps inside a lane).

mcr_route_7: routed repair with the pass-through kept and the west clock leaf driven again
=========================================================================================

This run repairs the routed database of ``mcr_route_6`` (``5_4_routed.odb``)
with the routed repair of ``route_repair.tcl``, in a copy of that run's
build folder, at eight threads. The repair was run twice, and the second
trial's database went on to the final stages and sign-off. The repair is the
flow's default from this run on (``ROUTE_REPAIR_SKIP=1`` passes the routed
database on). It was changed in three ways before it ran:

- The pass-through nets and cells (2,064 nets and 1,805 cells, traced from
  the bus ports through port buffers and both register stages) are marked
  dont-touch and left out of the neighbouring nets that are routed again.
- A clock leaf whose registers arrive over 35 ps after the mean of their
  clock, and that lies over 80 um from its parent, is driven from a new
  buffer of its own master placed beside an earlier ancestor.
- The repair aims 5 ps above the setup and hold margins (10 ps for setup
  in the second trial).

First trial
-----------

The planner found one leaf, and drove it from beside the tree's root
buffer::

    route_repair: clock leaf clkbuf_leaf_147_clk_regs, 7 registers at 744.5 against the mean of 658.1 on clk, 135 um from its parent clkbuf_4_4__f_clk_regs
    route_repair: clock leaf clkbuf_leaf_147_clk_regs planned from a buffer beside clkbuf_0_clk_regs, registers at 636.1 expected

The repair inserted 3 slew buffers and 10 hold buffers and resized 5 cells
(31 cells new or changed), and routed 708 nets again. Detailed routing
converged to no violation in 43 minutes. Whether the router moved any
pass-through wire was not checked::

    route_repair: after corner=slow setup_wns_ns=-0.0343 setup_tns_ns=-0.1471 hold_wns_ns=0.0123 hold_tns_ns=0.0000
    route_repair: after corner=fast setup_wns_ns=0.1350 setup_tns_ns=0.0000 hold_wns_ns=0.0012 hold_tns_ns=0.0000
    route_repair: after max_slew_violations=9 max_cap_violations=0
    route_repair: clock leaf clkbuf_leaf_147_clk_regs registers at 607.2 after the repair

Hold met at both corners and the scan output slew pins were mended. The
leaf's registers came 51 ps ahead of the mean, 29 ps earlier than the
square-law estimate, and the fill master's response registers, whose port
budget refers to the mean arrival, missed setup from ``axi_rid`` and
``axi_rresp`` by up to 34.3 ps. One scan output that the repair had met
missed by 2.4 ps once routed again. The nine slew pins left are
pass-through input buffers in the channel, 113 um below their north-edge
ports over the lane, which the branch now leaves as routed.

========================== ============================ ==============================
figure (flow extraction)   ``mcr_route_6``              first trial
========================== ============================ ==============================
setup, SS                  -7.4 ps                      -34.3 ps (``u_fill_master.r_id``)
hold, FF                   -3.4 ps                      +1.2 ps
pins over the slew limit   12                           9
west leaf registers        744.5 ps (mean 658.1)        607.2 ps
router violations          0                            0
========================== ============================ ==============================

Fix and second trial
--------------------

The planner now picks the ancestor nearest the mean that does not bring the
leaf ahead of it, and the setup target rose from 5 to 10 ps. A 10 ps hold
target was tried as well and stopped: it took 106 hold buffers and 5,016
neighbouring nets into the repair, so hold stays at 5 ps. The second trial
drove the leaf from beside ``clkbuf_1_0_0_clk_regs``, changed 34 cells,
routed 872 nets again and converged to no violation in 50 minutes::

    route_repair: clock leaf clkbuf_leaf_147_clk_regs planned from a buffer beside clkbuf_1_0_0_clk_regs, registers at 701.9 expected
    route_repair: after corner=slow setup_wns_ns=0.0012 setup_tns_ns=0.0000 hold_wns_ns=0.0097 hold_tns_ns=0.0000
    route_repair: after corner=fast setup_wns_ns=0.1378 setup_tns_ns=0.0000 hold_wns_ns=0.0023 hold_tns_ns=0.0000
    route_repair: after max_slew_violations=10 max_cap_violations=0
    route_repair: clock leaf clkbuf_leaf_147_clk_regs registers at 693.3 after the repair

========================== ============================ ==============================
figure (flow extraction)   first trial                  second trial
========================== ============================ ==============================
setup, SS                  -34.3 ps                     +1.2 ps (``scan_out[48]``)
hold, SS / FF              +12.3 / +1.2 ps              +9.7 / +2.3 ps
pins over the slew limit   9                            10
west leaf registers        607.2 ps (mean 658.1)        693.3 ps
router violations          0                            0
========================== ============================ ==============================

Supply pins of the pass-through cells
-------------------------------------

The first whole ``signoff run`` on the second trial failed ``grid``::

    fail pins: 182 supply pins are on no net of their kind (global_connect ties cells that were added late): hold8130/VDD, hold8130/VSS, hold8142/VDD, hold8142/VSS, hold8168/VDD and 177 more

The 91 cells are pass-through buffers that the repair had marked dont-touch.
The repair removes and places the fill again, and ``global_connect`` skips a
dont-touch cell, so these cells lost their supply connections. The repair
now clears the marks after routing, before the fill and the connection. The
trial's ``5_route.odb`` was given the same treatment (marks cleared,
``global_connect``, 182 pins connected, none left), and the final stages
were made again. The fix touches supply nets only, so the own scripts, which
ran on the netlist and parasitics from before it, stand.

Sign-off
--------

The second whole ``signoff run`` with ``--record`` ends::

    SIGNOFF OPEN mcr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

========================== ============================ ==============================
figure (sign-off)          ``mcr_route_6``              ``mcr_route_7``
========================== ============================ ==============================
setup, SS                  +8.2 ps                      +18.5 ps
output setup, SS           -12.5 ps, 4 endpoints        -0.9 ps, 1 endpoint
hold, FF                   -3.5 ps, 5 endpoints         +2.3 ps
pins over the slew limit   12                           10 (pass-through inputs)
port skew, SS / FF         84.1 / 68.1 ps (limit 46.9)  43.9 / 48.1 ps
static drop, VDD / VSS     1.23% / 1.30%                1.23% / 1.30%
router markers             0                            0
========================== ============================ ==============================

Own scripts on this run: scan shift passes (80 chains), the four-state
simulation passes, SLVT is 3.16%, the plain channels are 11.80 um, and
utilization is 49.43%. Flat timing fails: SS setup -54.5 ps on a scan-in
pin inside lane 2 and -46.6 ps on ``scan_out[48]``, FF hold -5.6 ps on
scan-in pins inside the lanes.

The open items: one lane scan output 0.9 ps short at SS, which needs a
stronger scan output driver in the lane or a shorter route to its port; the
port skew at FF, 1.2 ps over, on the registers of the west leaf; and the ten pass-through input pins, which no routed repair
that keeps the pass-through can mend.

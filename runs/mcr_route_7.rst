mcr_route_7: routed repair branch with the pass-through kept and the west clock leaf driven again
===================================================================================================

This run is a trial of the repair branch of ``route_repair.tcl``
(``ROUTE_REPAIR_SKIP=0``) on the routed database of ``mcr_route_6``
(``5_4_routed.odb``), in a copy of that run's build folder, at eight
threads. The branch was changed in three ways before it ran:

- The pass-through nets and cells (2,064 nets and 1,805 cells, traced from
  the bus ports through port buffers and both register stages) are marked
  dont-touch and left out of the neighbouring nets that are routed again.
- A clock leaf whose registers arrive over 35 ps after the mean of their
  clock, and that lies over 80 um from its parent, is driven from a new
  buffer of its own master placed beside an earlier ancestor.
- The repair aims 10 ps above the setup margin and 5 ps above the hold
  margin.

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
drove the leaf from beside ``clkbuf_1_0_0_clk_regs`` (701.9 ps expected)
and changed 34 cells. It was still in detailed routing when this record was
written, so neither trial has a sign-off run, and the flow keeps passing the
routed database on by default.

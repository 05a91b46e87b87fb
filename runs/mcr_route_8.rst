mcr_route_8: the tree with the store clocks ahead, taken to global routing
==========================================================================

This run took the placed top of ``mcr_cts_3`` through ``make top-cts`` again
and ``make top-grt`` (four threads up to the tree, eight from global
routing), with ``MCR_LANE_OFF_TRACK=1`` for the lane of ``mcr_lane_scan_2``.
Two changes to ``clock_repair.tcl`` ran here first:

- Each store clock buffer is fed from the tree net that brings its pin
  20 ps ahead of the registers' mean, tried four nets at a time, instead of
  from the nearest leaf.
- The port registers are only reported. Driving each port register more
  than 30 ps off the mean from a buffer of its own was tried first and
  stopped after eight registers: the flow's session read 288 of 842 port
  registers more than 46.9 ps off its mean, each trial took half a minute,
  and a one-corner reading of the ``mcr_cts_3`` tree found one.

``scan_reorder.tcl`` stopped the first attempt (FLW-9303), because it took
the chain order from ``scan_chains.json``, which the tree stage of
``mcr_cts_3`` had already rewritten. It now walks each chain in the netlist
from its scan input and checks the flops against the file.

Clock tree
----------

::

    clock_repair: 3667 registers on clk at a mean of 457.5 ps, lane latency 298.2 ps, lane pins wanted at 159.2 ps
    clock_repair: 842 port registers, 288 more than 46.9 ps off the mean in this session
    clock_repair: u_disp_store.g_bank\[7\].u_sram.g_128.u_macro/wclk on clkbuf_store_0 from clknet_leaf_3_clk, 445.5 ps
    scan_reorder: 16 chains, shift paths into a later leaf 992 before and 1 after, chain wire 10187 to 16176 um, 9 buffers dropped
    worst slack max -76.94
    worst slack min -88.65
    [INFO RSZ-0032] Inserted 1071 hold buffers.
    worst slack max 12.88
    worst slack min 10.01

No hold buffer chain ends on a store input any more (230 in ``mcr_cts_3``).
The chains left end on flop data inputs (266), output port buffers (162)
and gates behind the fill and command ports (about 300): paths from and to
port registers whose clocks this session reads far from the mean that the
port budgets count from.

============================================ ================ ================
figure                                       ``mcr_cts_3``    ``mcr_route_8``
============================================ ================ ================
hold buffers                                 1,171            1,071
hold buffer chains on store inputs           230              0
utilization after the tree                   53.96%           53.84%
port registers over 46.9 ps (slow / fast)    1 / 1            34 / 1
worst port register (slow / fast)            +75.5 / +67.0 ps +64.8 / +62.6 ps
============================================ ================ ================

The port register figures are a one-corner reading by a script outside
the flow: the registers within four buffer levels of a port, against the
mean of all registers on ``clk``, with the functional constraints and
placement parasitics. Its
mean was 531.5 ps on the ``mcr_cts_3`` tree, where the flow's session read
457.5 ps, and the two disagree on which port registers are off; neither is
the sign-off command's reading. The 16 store buffers now load upper nets of
the tree, which moved 33 more fill port registers past the limit at the
slow corner in that reading.

Global routing
--------------

Global routing converged with no overflow in 3 minutes 35 seconds::

    Total          4661050       1015475           21.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 630700 um

The flow's repair after global routing then went through 3,000 of 23,192
nets in ten minutes, which would have ended after the time set for this
work, so the run was stopped there, with no database written. The same tree
database was then routed globally in a session of its own (the flow's
layer derates, no pin access, the functional constraints at the slow
corner) to read the pass-through on global-route parasitics, before any
repair:

=============================================== ================ ================
figure, slow corner                             ``mcr_route_7``  ``mcr_route_8``
=============================================== ================ ================
slew at each bit's first cell, worst            347.5 ps         27.9 ps
bits over 320 ps at their first cell            10               0
slew at the loads of the input buffers, worst   not read         160.8 ps
slew at the south pins, worst                   not read         211.3 ps
pins over the slew limit, whole top             10 (routed)      152 (unrepaired)
=============================================== ================ ================

The ``mcr_route_7`` figures are the sign-off command's on the routed top.
Of the 152 pins over the limit in that session, five are scan inputs (up
to 546 ps, at the ends of the longer chain wires), two are the inputs of
the clock buffers of lanes 1 and 3 (up to 395 ps), which hang on long wires from upper
nets of the tree, and the rest are gate and buffer pins. The flow's repair
after global routing, which was not reached, mends signal slew but not the
clock nets.
That session also read -313.1 ps of setup and -56.7 ps of hold before
repair, which were not traced.

Not run: the flow's repair after global routing, detailed routing, the
final stages and the sign-off command. Own scripts on the tree database:
the floorplan check passes (53.84%), and the scan shift simulation passes
on its netlist (80 chains, 26,269 flops, the 64 tail flops included, 411
shift cycles).

mcr_lane_clock_3: the clock leaf moved on the routed lane, stopped
==================================================================

This run tried to remove the register clock slew miss of
``mcr_lane_clock_2`` (67.4 ps against 60 at the typical corner, six pins on
one leaf of a ``u_byte_select`` clock gate) by an ECO on the routed
database, in the final stage of the same build. ``final_repair.tcl``
gained a session with the typical Liberty and the routed parasitics that
lists every register clock pin over 55 ps. It found the same six pins as
the sign-off command, to 0.1 ps::

    final_repair: 6 of 4954 clock pins over 55 ps at the typical corner
    final_repair:   u_byte_select.out_fraction[15]$_DFF_P_/CLK 67.4 ps
    final_repair: leaf clknet_4_0__leaf_u_byte_select.clk_l9 of clkbuf_4_0__f_u_byte_select.clk_l9: 6 registers move to a nearer leaf of clknet_2_0_0_u_byte_select.clk_l9
    final_repair: 2 nets to route again

The six registers stand 21 to 22 um west of their leaf buffer, across a
bank pair, and 10 to 16 um from another leaf buffer of the same parent net.
They were moved to that buffer and the two leaf nets routed again. Swapping
the leaf and its parent buffer to SLVT, which keeps the routing, was read
first in a scratch session and gave only 1.4 ps (66.0 ps).

Detailed routing stopped in its first iteration on a pin of a net that the
ECO had not touched::

    [ERROR DRT-1231] Pin u_queue.g_entry\[3\].entry\[14\]$_DFF_P_/SE does not have access point
    final_repair: attempt 1 stopped at u_queue.g_entry\[3\].entry\[14\]$_DFF_P_/SE, wires of net5998 taken up

With the wires of that 58-pin scan enable net taken up, the router ran
again on its stored guides and kept 471 markers after its first and second
iterations (152 M1 and 267 M2 spacing markers), 15 minutes each. The
session had no routing layers set; with ``set_routing_layers`` added the
markers were the same. The run was stopped.

The regrouping moved to the tree stage instead (``clock_repair.tcl``): a
register more than 15 um from its leaf buffer goes to a nearer leaf buffer
of the same parent net. On the ``mcr_lane_clock_2`` tree it moves 57
registers. ``final_repair.tcl`` keeps the typical clock slew report and no
longer moves clock sinks. Its slew repair branch, which has the layers set
and the retry on DRT-1231, has still not run on a lane that needed it.

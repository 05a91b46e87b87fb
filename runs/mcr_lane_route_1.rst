mcr_lane_route_1: first clock tree, banks on a register leaf
=============================================================

This run took ``3_place.odb`` of ``mcr_lane_place_5`` into ``make lane-cts``.
The flow files had changed, so the checksum stamps ran synthesis, floorplan
and placement again first. They gave the same figures as before (37,330
cells, 3,143 taps, 52.9%, +137.4 ps). Before the tree, ``clock_prepare.tcl``
took the 32 bank clock pins (``rclk`` and ``wclk`` of 16 banks) off ``clk``,
and the tree builder then built a tree of its own for the 65 clock gates
and one for the 1,152 ungated registers::

    clock_prepare: 32 bank clock pins taken off clk
    [INFO CTS-0011]  Clock net "clk" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1152 sinks.

After the tree, the repair hook hung each bank on the register leaf nearest
its pins. Six north banks landed on one leaf, and hold repair then stopped
at its buffer limit::

    17  317.66  377.96  135.90  452.63 ^ clkbuf_leaf_80_clk_regs/Y (BUFx12_ASAP7_75t_L)
                382.40  125.51  578.14 ^ u_banks.g_phase[0].g_bank[7].u_sram.g_128.u_macro/rclk
    worst slack min -227.37
    [INFO RSZ-0032] Inserted 8331 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A bank clock pin loads 25 fF (0.025 pF in the bank's Liberty), so twelve
pins put 318 fF and a 378 ps slew on one BUFx12. The banks were clocked up
to 275 ps after the registers that feed them, and every bank input then
missed its 50 ps hold time by up to 227 ps.

The fix gives each bank clock pin a BUFx12 of its own, placed at the pin
edge and fed from a leaf of the ungated tree. With the bank one buffer
below the registers' leaves, the bank inputs still missed hold by 85 ps at
the fast corner, because the bank's hold time does not scale with the
corner while the launching register's clock-to-output does. The bank is
therefore clocked early: each pin's buffer is fed from the leaf whose
arrival, plus a buffer and its wire, comes nearest to 60 ps ahead of the
registers' mean at the fast corner (``LANE_BANK_CLOCK_EARLY``). The bank's
218 ps read delay covers the hold time of its outputs. Taps are restricted
to leaves and to two banks each, since a tap higher up slowed every
register below it. Trial trees without repair (placement parasitics):

============================== ============ ============ ============
banks hung on                  setup, slow  hold, slow   hold, fast
============================== ============ ============ ============
one register leaf, shared      -128.8       -227.4       -182.5
own buffer, register depth     -3.5         -86.9        -85.2
own buffer, 60 ps early        +2.1         -77.5        -51.2
============================== ============ ============ ============

In the last tree the bank inputs miss hold by at most 21 ps at the fast
corner. The worst hold miss is now at the input port registers
(``cell_x_l1``, ``fill_data_in``), whose leaves of ``clk_regs`` come about
75 ps after the mean at the slow corner, behind the chain of delay
buffers that the tree builder put ahead of ``clk_regs`` to balance it
against the clock gates' trees. Passing ``-delay_buffer_derate 0.5`` to the
tree builder changed nothing in this tree. The port register skew stays
open, and the repair covers it with hold buffers (``mcr_lane_route_2``).

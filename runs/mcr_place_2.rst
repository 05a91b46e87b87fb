mcr_place_2: legalization around the west arm
=============================================

These runs took the top RTL (``rtl/top``) with the lanes as black boxes,
against the stand-in lane views. Each stopped in detailed placement::

    [ERROR DPL-0036] Detailed placement failed.

The legalizer listed the cells that it could not place (DPL-0035). Each fix
below moved the failure, and the table gives the count at each run.

1. The core ran 1.08 um from the die edge, and the west pins spread over
   24 um of the edge, beside the lanes as well as the channel. Global
   placement put 328 port buffers in the strip between the core edge and the
   lanes, which has no rows. The core now ends at the lane outlines, and the
   west and east pins lie within the channel mouth (437 M4 and M6 tracks for
   370 west pins).

2. Repair then put 73 repeaters on the long west nets, inside the hard
   blockage of the west arm. A 6 um pocket at the west end for the port
   buffers filled with port registers as well (135 cells failed).

3. Without the pocket, and with BUFx12f port buffers at the spine end of the
   arm, 57 repeaters and 50 other cells were still left in the arm (110
   failed). Their nets run from the pins across the arm.

4. The legalizer may now move a cell up to 3000 sites and 200 rows, so the
   repeaters leave the arm for its spine end.

======= ======================================= ============
run     change                                  cells failed
======= ======================================= ============
1       first run with the top RTL              328
2       core at the lane outlines, pins in      81
        the channel mouth
3       pocket for the port buffers             135
4       no pocket, BUFx12f port buffers         110
5       legalizer displacement 160 um           0
======= ======================================= ============

A repeater moved to the spine end no longer serves its net, so the slew and
timing of the west nets must be judged after the move (see mcr_place_3). The
alternative, a partial blockage that admits repeaters in the arm, would count
the arm as placeable area and is not used.

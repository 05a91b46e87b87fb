Carmona-MCR interface specification
===================================

This document gives what you see at every port of ``mcr`` and ``mcr_lane``,
and at their architectural registers, in enough detail to verify the block
from. Function, formats and arithmetic are in the specification. Where two
requests can meet on one address or resource, the outcome is given below, or
the order is stated to be free.

Top-level ports
---------------

Every top-level port is registered inside the block. The valid/ready
interfaces (command stream, AR channel, output stream) each have a two-entry
register slice at their pins, in which the incoming ready or valid reaches only
the slice's load enables.

================================ ===== ========= ========================================
port                             dir   clock     meaning
================================ ===== ========= ========================================
``clk``                          in    --        core clock, 0.9375 ns
``bus_clk``                      in    --        pass-through clock, 1.0 ns
``rst_n``                        in    async     core reset, active low
``bus_rst_n``                    in    async     pass-through reset, active low
``cmd_data[31:0]``               in    clk       command word
``cmd_last``                     in    clk       last word of a packet
``cmd_valid``                    in    clk       word offered
``cmd_ready``                    out   clk       word accepted when also valid
``axi_arvalid``                  out   clk       AXI4 read address valid
``axi_arready``                  in    clk       AXI4 read address ready
``axi_araddr[39:0]``             out   clk       brick address, a multiple of 512
``axi_arlen[7:0]``               out   clk       15
``axi_arsize[2:0]``              out   clk       5 (32 bytes)
``axi_arburst[1:0]``             out   clk       1 (INCR)
``axi_arid[3:0]``                out   clk       0
``axi_arlock``                   out   clk       0
``axi_arcache[3:0]``             out   clk       4'b0011
``axi_arprot[2:0]``              out   clk       0
``axi_rvalid``                   in    clk       AXI4 read data valid
``axi_rready``                   out   clk       1 while the fill master is out of reset
``axi_rdata[255:0]``             in    clk       32 voxels of a brick
``axi_rresp[1:0]``               in    clk       0 or 1 good, 2 or 3 error
``axi_rlast``                    in    clk       last beat of a burst
``axi_rid[3:0]``                 in    clk       must be 0
``out_tdata[31:0]``              out   clk       four samples, lane n in bits 8n+7:8n
``out_tvalid``                   out   clk       beat offered
``out_tready``                   in    clk       beat accepted when also valid
``out_tlast``                    out   clk       beat 1023 of a tile, defined only with ``out_tvalid``
``bus_in_data[255:0]``           in    bus_clk   pass-through data
``bus_in_valid``                 in    bus_clk   pass-through valid
``bus_out_data[255:0]``          out   bus_clk   data two ``bus_clk`` edges later
``bus_out_valid``                out   bus_clk   valid two ``bus_clk`` edges later
``status_cmd_error``             out   clk       sticky, a packet was discarded (below)
``status_fill_error``            out   clk       sticky, a fill beat was bad or stray (below)
``scan_en``                      in    --        scan shift enable, 0 in ``func``
``scan_in[79:0]``                in    --        chains 16n to 16n+15 are lane n's, 64 to 79 the top's
``scan_out[79:0]``               out   --        tied to 0 until scan insertion
================================ ===== ========= ========================================

``status_cmd_error`` is 1 from the first ``clk`` edge after the port takes the
word that shows the packet bad (for a bad base or exponent, the descriptor's
last word), later only while the decoder still holds earlier words.
``status_fill_error`` is 1 from the first ``clk`` edge after the port takes
the bad or stray beat.

Lane ports
----------

Every lane port is registered inside the lane, on both sides of the boundary,
except ``scan_en`` and ``scan_in``, which reach clock-gate test enables and
chain heads directly.
The table counts cycles at the lane's ports.

================================ ===== ================================================
port                             dir   meaning
================================ ===== ================================================
``clk``                          in    core clock
``rst``                          in    registered core reset, active high
``scan_en``                      in    scan shift enable
``scan_in[15:0]``                in    scan chain inputs
``scan_out[15:0]``               out   scan chain outputs, 0 until insertion
``lane_index[1:0]``              in    tied at the top: voxel n of each group, and lx
``vol_exp[8:0]``                 in    {ez, ey, ex}, static between invalidations
``bc_valid``                     in    a group is broadcast
``bc_ctrl[479:0]``               in    eight control points, corner k at 60k+59:60k
``bc_cell_x[5:0]``               in    x >> 2 of the group's voxel 0 (volume coordinate)
``bc_y[7:0]``                    in    y of the group (volume coordinate)
``bc_z[7:0]``                    in    z of the group (volume coordinate)
``bc_weight[7:0]``               in    temporal weight of the group's tile
``bc_credit``                    out   one pulse for each input queue entry freed
``fill_valid``                   in    a fill beat is broadcast
``fill_data[255:0]``             in    the beat's 32 voxels
``fill_beat[3:0]``               in    beat number
``fill_phase``                   in    phase of the brick
``fill_brick[14:0]``             in    {bz, by, bx} of the brick
``fill_last``                    in    beat 15
``invalidate``                   in    set every slot INVALID
``req_valid``                    out   a brick request
``req_phase``                    out   its phase
``req_brick[14:0]``              out   its {bz, by, bx}
``req_credit``                   in    one pulse for each request that the arbiter takes
``smp_valid``                    out   a blended sample
``smp_data[7:0]``                out   the sample
``smp_credit``                   in    one pulse for each collector entry freed
``lane_idle``                    out   no sample in L1 to L7, the queue or the replay buffer
================================ ===== ================================================

After ``rst`` the lane holds ``LANE_QUEUE_DEPTH`` credits toward the
sequencer (the sequencer counts them, the lane does not return them),
``COLLECTOR_DEPTH`` collector credits and ``REQUEST_CREDITS`` request credits.
The lane sends a request or a sample only while it holds a credit for it. The
hit latency from ``bc_valid`` to the matching ``smp_valid`` is 16 cycles
while the lane is not stalled (by a miss, an installed fill beat or the
collector credits).
``lane_idle`` is registered, and is never high while a sample whose queue
credit has already been returned is in L5 to L7 or the replay buffer.

Architectural registers
-----------------------

=============================== ======== ==============================================
register                        reset    meaning
=============================== ======== ==============================================
pending volume set              0        bases and exponents for the next complete tile
pending weight                  0        weight for the next complete tile
volume change flag              0        an accepted volume descriptor is pending
half complete (two)             0        a half of the store holds a complete tile
half binding (two)              --       volume, weight, origin and change flag of a half
current volume                  0        bases and exponents in use
slot state (per lane, phase)    INVALID  INVALID, PENDING or VALID
slot tag (per lane, phase)      --       brick coordinate
status_cmd_error                0        sticky
status_fill_error               0        sticky
=============================== ======== ==============================================

Shared resources and their order
--------------------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
two lanes miss on one brick                      the arbiter fetches it once while it holds
                                                 it; a request taken after the last beat is
                                                 a new fetch; every lane installs the fill
two lanes request in one cycle                   round-robin; the order of AR bursts is free
a request for a brick whose fill is in flight    dropped; a lane that missed the first beat
                                                 skips the fill and requests again after it
a fill beat that a lane installs                 base revision: the lane's bank reads stall
                                                 in the cycle in which the beat is written;
                                                 the sample reads afterwards; ECO revision:
                                                 they stall only when the beat's slot is one
                                                 that a corner of the beat's phase reads in
                                                 that cycle, which a register decides in the
                                                 cycle before from the held sample in L7; the
                                                 pin rule never allows it
a fill claims a slot that L7 hits in that cycle  the lookup sees the slot as not VALID; the
                                                 sample replays and fetches its brick again
a fill finds every slot pinned or PENDING        skipped in that lane, counted as completed
read and write of one store macro in a cycle     never: the write waits for an idle bank
read and write of one store word in a cycle      never, since the macro is never shared
read and write of one lane bank in a cycle       never in the base revision (read stalls);
                                                 in the ECO revision only at different slots
read and write of one lane bank word in a cycle  never in either revision
a buffer swap while a descriptor arrives         the descriptor fills the idle half; a tile
                                                 header waits until the idle half is free
a volume change                                  drain, invalidate, then the new tile; output
                                                 order is unchanged
an equal volume descriptor sent again            a volume change like any other
a weight change                                  travels with its tile; no drain
a request that waits in the arbiter after its    fetched; a burst can fetch a brick that
tile has been delivered                          only an earlier tile of the current volume
                                                 needed
================================================ =============================================

Resets
------

=================== ============== ===================================================
reset               minimum length what it clears
=================== ============== ===================================================
``rst_n``           8 ``clk``      every control register of the top and the lanes,
                    cycles         the command decoder's framing, slot states, credits,
                                   queues, the arbiter, the fill master and
                                   ``status_*``; not the SRAM contents
``bus_rst_n``       4 ``bus_clk``  ``bus_pipe``'s valid bits
                    cycles
=================== ============== ===================================================

Each reset alone. ``rst_n`` does not touch ``bus_pipe``, and ``bus_rst_n``
does not touch the core. A pass-through word in flight during ``rst_n`` still
arrives. Core traffic in flight during ``bus_rst_n`` is not disturbed.

Port behaviour in reset. ``axi_arvalid`` and ``axi_rready`` fall as soon as
``rst_n`` asserts, since the memory is reset by the same signal. ``cmd_ready``
falls at the second ``clk`` edge after ``rst_n`` falls and ``out_tvalid`` at
the third, never between edges, so that a neighbour that keeps running sees
them change only on ``clk``. The word taken at the second edge is the last
one taken, and it is lost with the reset.
``bus_out_valid`` falls at the third ``bus_clk`` edge after ``bus_rst_n``
falls and stays 0 until the first valid word after the release has passed
both stages.

First cycle after reset. ``axi_rready`` and ``cmd_ready`` rise at the fifth
``clk`` edge after ``rst_n`` rises. A word offered in the cycle that follows
is taken as a header. A beat that the memory offers earlier is taken in that
cycle and, since no burst is outstanding, dropped as a stray beat.
``bus_in_valid`` is sampled from the fifth ``bus_clk`` edge after
``bus_rst_n`` rises. A word offered earlier is dropped. The lanes register
``rst`` once more, so they leave reset one cycle after the top's units, before
any group can reach them. ``status_cmd_error`` and ``status_fill_error`` are
0 when ``rst_n`` rises and stay 0 until a new error.

Lane reset. The lane's ``rst`` comes from the top's synchronized core reset
through one more register, so at the minimum ``rst_n`` length it is high for
10 ``clk`` cycles. ``bc_credit``, ``req_valid`` and ``smp_valid`` are 0, and
``lane_idle`` is 1, from the second edge at which ``rst`` is high.

Stray fill beats. A burst is outstanding from its AR handshake to its last
beat. An R beat that arrives when no burst is outstanding is dropped and sets
``status_fill_error``.

Both resets together, or in any order, leave each domain as its own reset does.

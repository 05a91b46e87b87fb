Carmona-MCR design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan found R13 to R17, and R18 to R20 come from the first synthesis and
placement runs. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 0 misses while lanes 1 to 3 hit. Its stall reaches the sequencer
       two cycles late, so lanes 1 to 3 take a group that lane 0 never sees,
       and every later output beat mixes voxel groups.
     - high
     - The sequencer issues a group only when all four lanes hold a credit.
       Each lane has an input queue after L3 whose free entries are the
       credits, and the collector returns credits too.
     - ``lane_miss``; pipeline model
   * - R2
     - At 8 slots, a waiting sample that needs 8 bricks and a younger sample
       pin all slots, so the last fills find no victim and are requested
       again without end.
     - high
     - Only the oldest waiting sample and the L6 sample pin slots. A fill for
       a brick that the oldest sample misses stays pinned until its next
       lookup. A fill with no victim is skipped and counts as completed
       (R16).
     - pipeline model at 8 slots; ``deadlock``
   * - R3
     - The decoder applies a new volume and weight about 260 cycles before the
       tile they belong to, and bricks of the old volume still hit after it.
     - high
     - Volume, weight and origin are bound to the tile and applied at its
       swap. A volume change drains the lanes and the arbiter, then
       invalidates every slot.
     - ``volume_change``; message model
   * - R4
     - The next tile's control points are written into the store macros that
       the sequencer reads in the same cycle.
     - high
     - The sequencer keeps the shared x face in a register and reads only the
       four banks of the new face. The decoder writes only into a bank that
       is idle in that cycle. The macro model flags any read in a cycle in
       which the same macro is written.
     - ``workload`` (at least 3.96 samples per cycle with the base model)
   * - R5
     - On a one-brick grid a source clamped to z = 7.0 has its upper
       neighbour at z = 8, outside the grid, so the fill master reads past
       the volume.
     - medium
     - The upper neighbour is min(base + 1, N - 1), which is exact because
       its weight is then 0.
     - ``one_brick``
   * - R6
     - With the sink's ready reaching only a register, a beat is lost or sent
       twice when ready drops for one cycle. On AR a burst is issued twice.
     - high
     - Two-entry register slices at the pins of each valid/ready interface,
       in which the incoming ready reaches only load enables.
     - ``handshake``
   * - R7
     - A reset in mid-packet, or a header with a wrong length, misframes every
       later packet. A handshake can also complete after ``rst_n`` asserts.
     - high
     - ``cmd_last`` frames packets, a mismatch sets ``status_cmd_error`` and
       discards through ``cmd_last``. The handshake outputs are cleared by
       the reset (see R15 for how).
     - ``framing``, ``resets``
   * - R8
     - The lane's logic band gives about 450 pin slots against about 820
       ports.
     - high
     - Pins spread over at least 60 um of the spine-facing edge, with the
       bank rows set back behind a port-register strip.
     - lane placement run; floorplan check
   * - R9
     - With the store macros in 2 x 2 groups beside the north lanes' pins, a
       cut across a 30 um spine needs about 1,300 vertical wires against
       1,463 tracks.
     - high
     - Each group of four store macros is one row at a spine end, level with
       the lanes' outer bank rows. The spine is about 45 um wide, and the
       pass-through crosses the east lanes on M7.
     - top placement run and its congestion map; track counts in the
       floorplan document
   * - R10
     - The 72 macros draw 144 mW, and the top would drop about 4% from one
       feed point per bump.
     - high
     - The 2% limit is split 0.4% in a lane and 1.6% at the top, the top is
       fed from straps under 16 um pads on a 50 um pitch, and the M7 to M9
       straps are sized from the workload's power.
     - ``ir`` at both levels: lane 0.31% (``mcr_lane_scan_2``), top 1.27%
       (VDD) and 1.47% (VSS) at 680 mW (``mcr_route_5``)
   * - R11
     - The top's own cells fill 9% to 15% of the area outside lanes and
       macros, far below 54%.
     - medium
     - The die is shrunk to the lane arrangement, and utilization is
       measured over the placeable area.
     - utilization script on the placed top
   * - R12
     - Under the pin rule no fill targets a slot that a corner reads, so the
       ECO's stall condition is never true and a mutant inside it changes no
       output.
     - medium
     - None to the requirement. The ECO is built as an interlock, and its
       gain is the fill-beat stalls that it removes from lanes that keep
       hitting. A surviving mutant inside it is listed with this reason.
     - pipeline model (ECO revision); ECO bench run (not built yet)
   * - R13
     - The first beat of a fill claims slot 5 in the cycle in which a sample
       in L5 hits slot 5. The sample pins the slot only from L6, too late,
       and then reads the new brick's voxels as the old one's.
     - high
     - In the claim cycle the L5 lookup treats the claimed slot as not VALID,
       so the sample misses and replays. The oldest waiting sample keeps its
       pins through its own lookup cycle.
     - ``collision``; pipeline model (fails without the mask)
   * - R14
     - The host rewrites its phase buffers and sends the same volume
       descriptor again. A decoder that compares values keeps the old bricks
       VALID and mixes old and new voxels in one tile.
     - medium
     - Every accepted volume descriptor is a volume change, even when its
       values equal the current ones.
     - ``volume_change`` (memory rewritten at the same bases)
   * - R15
     - ``cmd_ready`` and ``out_tvalid`` cleared asynchronously by ``rst_n``
       change inside the setup window of a neighbour that keeps running.
     - medium
     - ``cmd_ready``, ``out_tvalid`` and ``bus_out_valid`` are cleared by a
       reset that asserts and releases on their own clock. Only
       ``axi_arvalid`` and ``axi_rready``, whose partner shares the reset,
       are gated asynchronously.
     - ``resets`` (outputs sampled on both sides of every edge)
   * - R16
     - At 8 slots the L6 sample pins all eight slots while a fill for the
       oldest waiting sample arrives, which the plan says is always
       installed. It would overwrite a slot that the L6 sample has still to
       read.
     - high
     - A fill that finds no victim is skipped, whoever needs it, and counts
       as a completed fill, so the sample is looked up again and requests
       the brick again.
     - pipeline model (fails without the skip); ``deadlock``
   * - R17
     - A volume base that is not a multiple of 512 makes brick bursts cross a
       4 KB boundary and shifts voxels within the beats.
     - medium
     - Both bases must be multiples of 512. A volume descriptor with any of
       address bits 8:0 set is discarded and sets ``status_cmd_error``.
     - ``framing``
   * - R18
     - With ``BRICK_SLOTS`` = 8, which is nearer the 25,000-cell estimate
       (30,254 cells against 34,842 at 16, before buffering), the bench runs
       ``lane_miss``, ``faces`` and ``reuse`` make no progress after 30,000
       cycles with no burst outstanding.
     - high
     - None yet. ``BRICK_SLOTS`` stays at 16, where every run passes. The
       8-slot stall is open and must be found in the pipeline model before 8
       slots can be chosen.
     - the bench at 8 slots (a package copy outside the repository)
   * - R19
     - The tag compare, slot select and bank address of the stage plan missed
       the clock by about 190 ps in one cycle before placement.
     - medium
     - The compare is registered one stage earlier (L6) and refreshed after
       every claim. The lookup handles all corners of a neighbourhood at once,
       one neighbourhood per cycle, but it spans two stages, which departs from
       the requirement that it complete in one cycle. Open for the
       requirement's owner.
     - every bench run; lane placement runs
   * - R20
     - Lanes placed with their pins on M4 and M6 cannot be mirrored north to
       south on the top's tracks (MPL-0005), and a centred pin span of 66 um
       overlaps the 33.6 um store rows by about 17.5 um.
     - medium
     - None yet. All lanes are placed R0 or MY, so the south lanes' phase 0
       rows face the channel, and the store rows sit beside the ends of the
       lane pin spans behind 9.25 um pin strips.
     - top placement runs
   * - R21
     - The tree builder puts the lanes and the top's clock gates on one tree
       and delays the ungated registers by 14 buffers (about 340 ps at the
       slow corner) to meet the lanes' insertion delay, so the gated branches
       clock well before the ungated registers.
     - medium
     - None yet. Hold repair covers the skew with 3,998 buffers, 51.6% of
       the placeable area after the tree. Two ways of joining the gates to
       the register tree were tried on the lane and dropped: the tree
       builder's ``-no_insertion_delay`` left the gated registers up to
       80 ps late (5,694 hold buffers), and hanging each gate by script on
       the register tree net that fits its own delay missed by up to 60 ps,
       since the gates of 300 registers need taps within 40 ps of the port
       (5,384). The lane's gates keep their own tree.
     - ``mcr_cts_1``, ``mcr_lane_clock_1``
   * - R22
     - The lane's clock tree leaves 1,535 endpoints short of hold even before
       scan, and chains stitched by location after global placement cross
       from one leaf of the tree to another, which adds shift paths between
       skewed leaves.
     - medium
     - The chains are stitched again by clock leaf once the tree is built
       (``flow/scripts/scan_order.tcl``), from the latest leaf to the
       earliest. The banks take their taps from any net of the ungated tree,
       so they are clocked 60 ps early again, and a buffer beside the clock
       pin drives the tree. At the tree, shift endpoints across leaves fell
       from 1,729 to 136, bank endpoints from 397 to 0, and hold buffers from
       5,276 to 3,060 on the same outline (2,883 on the new one, 3,555 in
       the routed lane against 6,005 before). Most of the rest serve the
       inputs (2,637 of the 3,555), set by the minimum input delay of 0
       from the registers' mean, so the row stays open for them.
     - ``mcr_lane_clock_1``, ``mcr_lane_clock_2``
   * - R23
     - Scan flops and the clock tree add 21% to the lane's placed cell area,
       so a lane sized on its placed cells finishes at 64%.
     - medium
     - The lane outline is sized on the cell area after the clock tree,
       now 140.778 x 106.38 um. The top's die of 342.356 x 237.4 um was
       derived from the earlier 146.178 x 110.7 um lane. A placed lane is
       held to 47.9%.
     - ``mcr_lane_scan_1``, ``mcr_lane_clock_1``, own floorplan check

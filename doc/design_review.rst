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
     - pipeline model at 8 slots; ``deadlock``; ``collision`` (a bank
       read held by the output over 24 fills of each phase)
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
       measured over the placeable area. The spine is as narrow as a store
       row, and its pin strips are sized from the cell area after the clock
       tree, so that the top stands at 54% after the tree; the track counts
       call for strips of at least 10.5 um, and the area gives 14.1 um.
     - ``mcr_cts_4``: 50.90% placed, 54.17% after the tree (own utilization
       script); floorplan check on the placed top
   * - R12
     - Under the pin rule no fill targets a slot that a corner reads, so the
       ECO's stall condition is never true and a mutant inside it changes no
       output.
     - medium
     - None to the requirement. The ECO is built as an interlock, and its
       gain is the fill-beat stalls that it removes from lanes that keep
       hitting. A surviving mutant inside it is listed with this reason.
     - pipeline model (ECO revision); ECO bench figures (``make eco-bench``,
       run ``mcr_lane_eco_1``)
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
     - Not a stall: every run ends once the bench's limits are widened, and
       the lanes keep hitting. The cache thrashes. A row that runs along a
       brick face in y and in z uses 12 bricks per phase, every lane installs
       every fill, and the round-robin order evicts what the next row needs
       first, so eight slots fetch 4 to 11 times the bursts of sixteen. No
       install or victim rule tried kept the workload at 3.96 samples per
       cycle and the faces runs in their limits. The pipeline model, given
       fills of other lanes' bricks, also finds at 8 slots a case in which
       the oldest waiting sample's last brick is skipped again after every
       lookup, because a foreign fill takes the one free slot just ahead of
       it. ``BRICK_SLOTS`` stays 16 (specification, section Slot count).
     - ``mcr_lane_slots_8``; ``reuse`` (no brick fetched twice at 16);
       pipeline model runs ``pipeline_skip_repeat``
   * - R19
     - The tag compare, slot select and bank address of the stage plan missed
       the clock by about 190 ps in one cycle before placement.
     - medium
     - The lookup completes in L7 and ends in the bank address register,
       which the macros read a cycle later, so the wire to the banks, their
       address setup and derate leave the stage. The slot claimed at a first
       beat is masked out of the VALID bits from registers, so the claim adds
       no level.
       +52.6 ps at the slow corner on the placed lane with scan, OCV and
       uncertainty.
     - every bench run; ``mcr_lane_lookup_1`` to ``mcr_lane_lookup_3``
   * - R20
     - Lanes placed with their pins on M4 and M6 cannot be mirrored north to
       south on the top's tracks (MPL-0005), and a centred pin span of 66 um
       overlaps the 33.6 um store rows by about 17.5 um.
     - medium
     - The top uses tracks with M6 at the M4 offset, on which a lane built
       on the same tracks can be flipped, and the macro placement puts each
       mirrored lane at the nearest origin that keeps its M4 and M6 pins on
       track. The south lanes are R180 and MX, so
       every phase 0 row faces the die edge. The lanes stand a band (12.42
       um) inside the north and south edges, so the store rows at the spine
       ends clear every pin span. A lane built on the platform's tracks has
       no such origin; the flow then stops, or places it with its M6 pins
       off track for a trial.
     - ``mcr_cts_4`` (own tracks; the lane of ``mcr_lane_scan_2``, built on
       the platform's, placed with its M6 pins off track, FLW-804 without
       the override); floorplan check (orientations); a lane on the own
       tracks is not yet placed
   * - R21
     - The tree builder puts the lanes and the top's clock gates on one tree
       and delays the ungated registers by 14 buffers (about 340 ps at the
       slow corner) to meet the lanes' insertion delay, so the gated branches
       clock well before the ungated registers.
     - medium
     - Top: the lanes' clock pins leave the net before the tree is built,
       and the tree builder balances the gated branches against the
       registers. Each lane is then driven from the tree net that brings it
       nearest the registers' mean less the latency of its timing view, the
       store clocks 20 ps ahead of the mean, and the top's chains are ordered
       by the tree's leaves. Hold buffers fell from 3,998 to between 484 and
       1,171 over four runs (956 in the last); most of those left sit on port
       paths. Open: port skew (the core reset synchronizer, +57.0 ps at the
       slow corner in a one-corner reading). Lane: two ways of joining the
       gates to the register tree were tried and dropped: the tree builder's
       ``-no_insertion_delay`` left the gated registers up to 80 ps late
       (5,694 hold buffers), and hanging each gate by script on the register
       tree net that fits its own delay missed by up to 60 ps (5,384). The
       lane's gates keep their own tree.
     - ``mcr_cts_2`` to ``mcr_cts_4``, ``mcr_route_8``, ``mcr_lane_clock_1``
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

Review of the revision
----------------------

The first full pass led to one RTL change (the lookup in one stage, R19), a
trial of eight slots (R18) and a new outline. A reading of the revised plan
against the floorplan as built found V1 to V5 below, and a reviewer who had
only the requirements and the changed specification found V6 to V11. V12
comes from the bench runs of the ECO revision, and V13 from its routed
sign-off. V14 comes from a review of the registered ECO stall against the
requirements and the changed specification alone (section Review of the
registered ECO stall). V15 comes from bench traffic outside the sign-off
list, with one idle cycle before every fill burst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - An 8-slot lane that kept its 146 um width would be about 11 um
       shorter, and the die about 1.55:1. Regaining 1.4:1 by height alone
       would leave the top near 25% utilization, and by taller lanes the lane
       near 43%.
     - high
     - Moot at 16 slots, which keep the lane's bank rows. The lane's width
       and height are still derived together from its cell area after the
       tree, and the die's rectangle from the lanes and the top's own area
       (floorplan document).
     - own floorplan check on both routed levels
   * - V2
     - With the platform's tracks (M4 at 12 + 48k nm, M6 at 16 + 64k nm), a
       lane mirrored north to south keeps its M4 pins on track only with its
       top edge at 24 nm modulo 48 nm, and its M6 pins only at 32 nm modulo
       64 nm. No edge meets both, so such a lane can't be placed (MPL-0005).
     - medium
     - Both levels make their own tracks with M6 at the M4 offset of 12 nm,
       so a mirrored lane's top edge at 24 nm modulo 192 nm puts both layers
       on track.
     - top macro placement with all four lanes mirrored
   * - V3
     - If the lookup drove the macros directly, the slot that each corner
       reads would exist only at the encoder's output. The ECO's compare with
       the fill's slot would then add about 250 ps to the stage, or, if
       registered, act after the macro had captured the colliding read.
     - medium
     - The lookup ends in the bank address register, so the ECO compares two
       register outputs in the read cycle. Room for its cells is kept beside
       the bank address and read-enable registers.
     - ECO revision timing at sign-off
   * - V4
     - Halving the slots alone recovers about 60 to 120 ps of the 190 ps
       that the first one-stage form missed. The address wire to eight
       macros across the lane, their 50 ps address setup and their 10%
       derate would stay in the stage.
     - medium
     - The bank address is registered at the end of the lookup, and the
       claim mask comes from registers. At 16 slots the stage meets the clock
       on the placed lane.
     - ``mcr_lane_lookup_3``; lane sign-off timing
   * - V5
     - The pass-through's first stage is in the channel, so an input bit
       whose pin lies over the north-east lane crosses about 100 um of it
       before its first cell; no rule on wire length can hold there, and 10
       bits missed the slew limit at 347.5 ps against 320.
     - low
     - The rule is the slew at the first cell under the BUFx2 driver of the
       constraints. A band of rows along the north edge above the east lanes
       holds one input buffer per bit beside its pin.
     - top sign-off electrical check
   * - V6
     - A first draft of the revision held the lookup and the bank read for
       one cycle at every fill's first beat, in every lane, to keep the claim
       out of the stage. A lane that trails the others sets the output rate,
       so each fill cost the block a cycle (3.75 samples per cycle with the
       fill port busy), and the ECO lane would still stall on fills that
       target no slot it reads, which requirement 8 excludes. Removing the
       hold in the ECO would reopen the claim race, beyond 300 cells.
     - high
     - The hold is gone. At every first beat the lookup treats the
       registered victim of the fill's phase as not VALID, installed or not,
       so the mask comes from registers and is applied before the tag
       compare ends. A check a cycle ahead from the port's brick was tried
       first and missed the input budget by 87.5 ps (``mcr_lane_lookup_2``).
     - every bench run (cycle counts equal to the two-stage lookup's);
       ``collision``, whose claim window puts a first beat on the lookup of
       the victim's old brick, fails without the mask on wrong samples and
       on its own check that the mask was met
   * - V7
     - Under the pin rule the ECO's compare of the installed slot with the
       slots that corners read can never be true, so its cells are constant
       and a mutant that ties its stall low survives.
     - medium
     - None to the requirement (R12). The ECO is built as an interlock, its
       gain is the fill-beat stalls that it removes, and its specification
       says that the compare never fires under the pin rule.
     - ECO revision bench figures; pipeline model of the ECO revision;
       ``lane_collision_tb``, whose beats outside the broadcast order make
       the stall fire, so a stall tied low fails it
   * - V8
     - The clock edge at which a fill beat is written was not stated. Read as
       one cycle late, beat 15 would be written at the edge of the first
       read after the stall.
     - medium
     - Shown not to fail: the lane registers each installed beat and
       presents it in the next cycle (``write_valid``), which is the cycle
       that the read stall covers, and beat 0's slot comes from the
       registered victim. The specification now states the write edge.
     - every bench run with the base macro model, which returns X for a read
       in a cycle in which the macro is written
   * - V9
     - The pinned sample was named as the one in the bank read (L8) while
       its slots are held by the L7 register's hit vector. Read from the
       macro-output position, a sample that hit slot v could lose it to a
       claim in the cycle after its lookup.
     - medium
     - Shown not to fail: the L7 sample pins its slots until its read is
       presented, and the victim for a claim is chosen a cycle ahead with the
       pins of the sample being looked up. The Pins rule now names the
       register.
     - ``collision``; pipeline model
   * - V10
     - During an output-credit stall a sample's read data waits at the macro
       outputs while its slot is no longer pinned, and a write to that word
       could change it if the macro's output followed writes.
     - low
     - The macro's read data register holds until its next read enable; the
       specification states that this rests on the project's macro model,
       since the SRAM's own view has no such statement.
     - ``handshake`` (random ``out_tready``)
   * - V11
     - The interface said that every fill beat stalls the base lane and gave
       the hit latency without its condition.
     - low
     - The interface now says installed beats, and 16 cycles while the lane
       is not stalled.
     - document
   * - V12
     - The ECO revision looks a waiting sample up again after every fill's
       last beat, also while the next fill is written. The base holds that
       lookup until a cycle without an installed beat, so it retries once
       for a train of fills. Every retry that misses loads the lane's
       request list again with bricks that the arbiter already holds. While
       the arbiter holds ``MAX_OUTSTANDING`` bricks, such a request can wait
       past the last beat of its brick, which is then fetched again. With
       the same commands, ``collision`` took 11.0% more cycles in the ECO
       and 3,921 bursts against 3,202. Of those bursts, 1,109 fetched a
       brick that the requesting lane held (581 in the base). In the claim
       window 8,789 of the ECO's 9,902 misses were retries (2,591 of 3,505).
     - medium
     - None in the ECO. Its stall never fires, and its gain (2.0% in the
       first tile, 7.2% fewer cycles in ``lane_miss``) comes from the same
       early retries. A lane that also held its reads at every installed
       beat while a sample waits lost all of it, with the base's cycles in
       both of those runs. Loading the request list only at lookups without
       an installed beat removed the refetches (``collision`` in 84,852
       cycles against the base's 90,581) but kept little of the gain
       (2.7001 samples per cycle in the first tile against 2.6930). That
       change is in the request path, outside the stall cone that the
       layout ECO copies, so it waits for the arbiter or a later RTL
       change.
     - ``collision``, ``reuse`` and ``lane_miss`` with the same commands in
       both revisions (``mcr_lane_eco_bench_3``)
   * - V13
     - The ECO's collision compare starts from registers, as case 3 of the
       review of the plan asked, but its result is the lane's read stall,
       and the stall holds the lookup in the same cycle. The stall
       therefore reaches the victim choice of the one-stage lookup, where
       86 ps are left after a flop, and the compare of eight slot fields
       with the installed slot takes 310 ps through seven new cells. The
       routed ECO lane misses setup at the slow corner by 223.7 ps on 75
       endpoints (``u_cache.read_address[52]`` to ``u_cache.victim[12]``).
     - high
     - The stall is a register (``fill_collision``), set a cycle ahead while
       the beat waits in the port registers: a later beat of an installed
       fill, a sample in L7 that hit and is held, and the fill's slot equal
       to a corner's slot in the beat's phase. A lookup that advances needs
       no compare, since the slot of the next beat is masked or PENDING. The
       register drives the stall gates that ``write_valid`` drove, and its
       input comes from registers alone (141 cells). A replay of a colliding
       read was not taken, because it would need the read words or address
       held for a cycle beyond the cell limit.
     - ``lane_collision_tb`` (the stall fires on beats sent again while
       L7 holds a sample that reads their slot); ``mcr_lane_eco_3``, signed
       off with +4.3 ps of setup at SS, the stall register to
       ``victim[12]`` at +190.0 ps against +193.3 ps from ``write_valid``
       on the base lane
   * - V14
     - The registered stall compares only the sample held in L7. A later
       beat sent outside the broadcast order, after its fill's last beat,
       is written into a slot that is VALID again, and a lookup that
       advances in the cycle before could read that slot in the write
       cycle without a stall.
     - low
     - None in the ECO. The fill broadcast sends the beats of one fill in
       order after its first beat, so such a beat never reaches a lane, and
       the specification states the case. Comparing the new lookup result
       too would need the lookup's hit and match vectors, which are not
       register outputs and would put the compare back into the lookup.
     - ``lane_collision_tb`` sends its beats only while L7 is held; the
       specification (ECO revision)
   * - V15
     - With one idle cycle on the read data channel before every fill
       burst, the lookup of a waiting sample after a fill's last beat
       (``fill_finished``, then ``replay_retry``) falls in the cycle of the
       next fill's first beat. The lookup then treats the registered victim
       of the fill's phase as not VALID, although every lane holds the brick
       and nothing is claimed. That victim is a VALID slot with a brick that
       the sample needs. The sample does not pin it, because its hit pins
       (``replay_hit_slots``) come from its previous lookup, which was masked
       the same way, and with no claim the round-robin pointer stays put. So
       every retry misses the same brick and requests it again. A lane alone
       escapes, since its request is dropped while that brick is in flight,
       but two lanes in this state request each other's next fill, and the
       fill port fetches their two bricks in turn, one every 17 cycles.
       Their samples never leave, so the collector sends no beat. In
       ``livelock`` on seed 17, lanes 0 and 1 wait in tile 1 on bricks 34
       and 52 of phase 1, each in the slot that is its lane's victim, and
       the run stops after 352 bursts and 6,000 cycles without a beat. With
       the bench's idle limit widened, the claim layout went 56,376 cycles
       without a beat and fetched two bricks 3,316 times. This is not the
       mechanism of R18. No brick is evicted, as in the thrash at 8 slots,
       and no fill is skipped, as in the pipeline model's skip case, with
       which it shares only a foreign fill kept in step with every retry.
       It happens at 16 slots.
     - high
     - The RTL freeze was re-opened for it (specification, first
       section). The oldest waiting sample also pins every VALID slot that
       holds one of its bricks (``found_slots``) in the cycles between its
       lookups, as the choice in a lookup cycle already does, so the masked
       victim is never one of its bricks and its retry hits (specification,
       Brick cache, Pins). This adds 86 cells at synthesis
       (``lane_brick_cache`` 7,332 to 7,418, no flop). In a copy of the lane
       before the change, ``livelock`` passed on 30 of 30 seeds (5 of 30
       stalled without it) and the twelve sign-off bench runs passed.
       ``collision`` takes 176,562 cycles on its seed against 166,151,
       within the spread of seeds 1 to 6 (160,469 to 173,469 with the fix,
       162,487 to 171,016 without). The other eleven runs keep their cycle
       counts. The ECO patch applies to the changed RTL and carries the
       change too; on the former RTL the ECO revision stalled on 6 of 30
       seeds of ``livelock``, and with the change it passed all 30. With the
       new pin, a waiting flag of the victim choice that is wrong in a cycle
       still pins the bricks of the sample going into L7 (``found_slots``),
       so the top's mutant 102 now survives (README).
     - ``make livelock-case`` (three seeds, in CI; the sign-off's bench
       list holds at most twelve runs, all taken); pipeline model runs
       ``pipeline_mask_repeat`` and ``pipeline_found_pins``

Review of the registered ECO stall
----------------------------------

The reviewer had requirement 8 and the specification's sections Brick cache
and ECO revision, and worked each case from the port registers through the
write cycle. Cycle t is the cycle in which a beat waits in the lane's port
registers, and the beat is written in cycle t+1.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - case
     - cycles
     - outcome
   * - A later beat to slot s while the lookup is free
     - In t the lookup advances, so the register stays clear. In t+1 L7
       holds the new result, and that lookup saw s as PENDING. If the beat
       is the first one, the lookup in t saw the victim as not VALID.
     - No stall, and no read of slot s in t+1. The sample read in t
       is captured at the edge before the write.
   * - The same with the lookup held by the collector credits
     - In t the held sample in L7 reads slots that it pinned before the
       claim of s, or that a lookup after the claim found VALID, so none is
       s. The register stays clear, and in t+1 the read (if the credits
       return) and the write go to different slots.
     - No stall. With beats sent again outside the broadcast order (the
       testbench), the register is set and holds the read in t+1 although
       the credits have returned.
   * - Back-to-back beats of one fill meeting the held sample
     - With the register set in t+1, the lookup is held in t+1, so the
       compare of t+1 again uses the held addresses and sets the register
       for t+2. After the last beat the port holds no beat and the register
       clears, so the sample reads in the first cycle after the train.
     - One stall cycle for each beat, and the read follows the last write.
       ``lane_collision_tb`` shows 15 beats held, no read among them.
   * - A fill's last beat and the next lookup
     - The slot becomes VALID two edges after the last beat waits in the
       port registers, one edge after it is written, so the first sample
       that can read it is presented a cycle after the write.
     - No stall needed.

The review found that the specification claimed the registered stall equal
to the first form in every case. That holds only while fills are broadcast
in order, and the text now says so. A beat outside that order while the
lookup advances is V14. The first beat is left out of the compare because
its victim is chosen with the pins of the sample in L7, which is the pin rule
that V7 and R12 already rest on.

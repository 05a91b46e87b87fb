Brick cache protocol models
===========================

The brick cache protocol of the lane (specification, sections Units of the top
level and Lane partition) is checked in two Murphi models before and beside
the RTL. The message model follows bricks between the lanes, the miss arbiter
and the fill port, across a volume change. The pipeline model follows one lane
cycle by cycle from L4 to L6, with its tag table, pins, replay buffer and
stalls, at ``BRICK_SLOTS`` = 8. Both are checked with rumur, which enumerates
every reachable state and reports a shortest trace to any failure.

Running the models
------------------

You run every model from the repository root::

    make model                                # or make -f formal/model.mk model
    make -f formal/model.mk model-mutants

``model`` checks the fixed models and fails if any of them fails or runs past
its time limit (``MODEL_TIMEOUT``, 300 s for each run). ``model-mutants``
checks the models with a fix removed and fails unless each one fails with an
error trace. The verifiers, their C sources and their logs are written to
``build/model/``. Each verifier uses ``MODEL_THREADS`` threads (4). If rumur
is missing, install it with ``apt-get install -y rumur``.

A run is selected by overriding the constants at the top of a model, so one
source holds the fixed design and every mutant. ``formal/run_model.sh`` copies
the model into ``build/model/``, sets the constants, generates the verifier
with ``rumur --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16 ... -lpthread`` and runs it.

Message model
-------------

``formal/cache_messages.m`` contains two lanes, the miss arbiter, the fill
master with its memory, the fill broadcast and the sequencer's volume change.

=========================== ===================================================
part                        what is modelled
=========================== ===================================================
lane                        one waiting sample, its lookup, pins of its hit
                            and installed slots, requests against
                            ``REQUEST_CREDITS``, the slot table with tag,
                            state, owner and data, the round-robin victim
                            pointer, the fill tracker
miss arbiter                per-lane request queues taken round-robin, one a
                            step, merge of a request for a held brick, a FIFO
                            of at most ``MAX_OUTSTANDING`` held bricks
fill master and memory      AR bursts in order of the FIFO, R beats in order,
                            data tagged with the brick and the volume it was
                            read from
fill broadcast              each beat reaches both lanes in one step
sequencer                   a volume descriptor stops new samples, waits until
                            the lanes are idle and the arbiter is empty, then
                            invalidates every slot and moves to the new volume
=========================== ===================================================

Two lanes are the smallest number at which requests collide. Every conflict in
the arbiter and the broadcast is between two requesters: two lanes that miss
on one brick, a request for a brick whose fill is in flight, two requests in
one step. A third lane only repeats these pairings, and the broadcast treats
every lane alike. The phase is folded into the brick number, since the
arbiter and the fill port treat (phase, brick) as one key.

The model has one slot in each lane, two bricks, two request credits in each
lane, two outstanding bricks and fills of two beats. Each sample needs one
brick.

The model fails on an unexpected message: a first beat while a lane still
tracks a fill, a later beat with no first beat, beats out of order, a credit
returned to a full lane, or an invalidate during a fill. It also checks these
properties:

* ownership: a beat writes a slot only if the slot is PENDING and was claimed
  by that burst, and every PENDING slot is owned by the burst at the head of
  the arbiter's FIFO, for the slot's brick;
* data: a VALID slot holds every beat of the brick that its tag names, read
  from the current volume, and a sample that hits reads exactly that;
* merge: the arbiter never holds one brick twice;
* progress: from every reachable state, a state can be reached in which no
  lane has a waiting sample (rumur ``liveness``), together with rumur's check
  for a state with no enabled rule.

Pipeline model
--------------

``formal/lookup_pipeline.m`` is one lane at ``BRICK_SLOTS`` = 8 and one
phase. One rule is one clock cycle, and it takes the cycle's inputs as choices:
a fill beat or none, a broadcast against a credit, and collector back-pressure
on the L6 sample. The model contains:

* the input queue with its credits, L4, the L5 register and the two-entry
  replay buffer, with the registered stall that holds L4 and the queue while
  the replay buffer holds a sample;
* the slot table (state, tag, data), the round-robin victim pointer, and the
  pins of the L6 sample, of the oldest waiting sample's hit slots and of the
  slots installed for it;
* the victim choice at the first beat, the skip of a fill with no victim
  (looked up again as a completed fill), the masking of the claimed slot in
  the L5 lookup of the claim cycle;
* the stall rule of both revisions, chosen by ``ECO``. The base revision
  holds L5 and L6 on every installed beat. The ECO revision holds them only
  when the beat writes a slot that the L6 sample reads.

It checks these properties:

* no slot is written while the L6 sample still has to read it, nor in the
  cycle in which a sample hits it and moves on to L6;
* every sample reads, in L6, a complete copy of the brick that its tag named;
* samples leave L6 in the order in which they entered the queue;
* the input queue never overflows and the credits match its free entries;
* a fill for a brick that the oldest waiting sample misses is never skipped
  while L6 is empty, because that sample pins at most 7 slots and nothing else
  pins (this bounds the wait that the pin rule promises);
* from every reachable state, a state can be reached in which no sample waits
  in the replay buffer (rumur ``liveness``);
* in the ECO revision, the ECO stall condition is never true.

Bricks are numbered from 0 to 8, one more than the slots, so that a full
table must evict. A sample needs exactly ``SAMPLE_BRICKS`` bricks. One brick
shows the claim-cycle collision, two show hit pins beside installed pins, and
eight (every brick but one) are needed for the L6 sample to pin all 8 slots.
Brick numbers carry no meaning, so after every step the model renames them in
order of first use (slot tags first). This does the work of a scalarset. An
early version with a scalarset and rumur's own symmetry reduction explored
under 200 states a second, against about 14,000 with the renaming.

Results
-------

The figures below are from rumur v2025.02.02, run on this machine with 4
threads while other jobs ran beside it. The time includes the liveness pass,
which runs on one thread.

============================ ====================================== ============ ========
run                          constants set                          states       time (s)
============================ ====================================== ============ ========
``messages``                 file values                            4,265,296    95
``pipeline_base_1``          ``SAMPLE_BRICKS`` = 1                  239,085      58
``pipeline_base_2``          ``SAMPLE_BRICKS`` = 2,                 2,903,942    212
                             ``QUEUE_DEPTH`` = 1, no liveness
``pipeline_base_8``          ``SAMPLE_BRICKS`` = 8                  122,267      47
``pipeline_eco_1``           ``SAMPLE_BRICKS`` = 1, ``ECO``         212,281      48
``pipeline_eco_8``           ``SAMPLE_BRICKS`` = 8, ``ECO``         64,560       24
``pipeline_base_1_unmasked`` ``SAMPLE_BRICKS`` = 1, no claim mask   239,085      55
============================ ====================================== ============ ========

The whole ``make model`` took 9 min 44 s of wall time, with generation and
compilation. The four mutants took 35 s together.

Every fixed run found no error. The ECO stall condition was never true in the
ECO runs, which agrees with the design review (R12): under the pin rule no
fill writes a slot that a corner reads. The ECO stall is an interlock that
normal operation does not reach, and its gain is the beat stalls that it
removes from the other lanes.

The base revision also passes with the claimed-victim mask removed
(``pipeline_base_1_unmasked``). Its installed first beat holds L5, so a sample
that hit the claimed slot repeats its lookup in the next cycle and misses.
The mask is needed only in the ECO revision.

Counterexamples
---------------

Each mutant below removes one fix that the specification states. Each trace is
the one that rumur reported from its breadth-first search. The threads share
the search, so the trace and its length (20 to 30 steps here) can change from
run to run. The pipeline model renames its bricks after every step, so follow
a trace by its slots rather than by its brick numbers. Each is also a
testbench case to add, because the RTL can break the same rule.

Claimed victim not masked (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_eco_unmasked`` (``ECO``, ``MASK_CLAIMED_VICTIM`` = false, one
brick per sample) fails with "slot written in the cycle in which a sample hit
it". Fills install eight bricks in slots 0 to 7 while the sample ahead is held
in L6, and the victim pointer comes round to slot 0. The next sample needs the
brick in slot 0 and reaches its lookup in the cycle in which the sample ahead
leaves L6. In that cycle the first beat of a ninth brick claims slot 0, which
nothing pins. The lookup still sees slot 0 VALID, and the sample moves to L6
with slot 0. The ECO revision does not stall, so the sample would read a slot
that now holds part of the ninth brick.

The fix is the mask that the specification states (section Brick cache): in
the claim cycle the lookup treats the claimed slot as not VALID, so the sample
misses and replays. Add a testbench case on the ECO lane with a full cache,
the victim pointer on the slot of the brick that the next sample hits, and a
fill for a new brick timed so that its first beat meets that sample's lookup.
Check that the sample replays and that its output matches the reference model.

Fill always installed for the oldest waiting sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_forced_install`` (``SKIP_WHEN_NO_VICTIM`` = false, eight bricks
per sample) fails with "slot written while the L6 sample has still to read
it". A sample that needs eight of the nine bricks fills every slot and moves
to L6, where collector back-pressure holds it, so it pins all 8 slots. The
next sample misses the ninth brick and becomes the oldest waiting sample. The
first beat of the ninth brick finds no victim, and the forced install claims a
slot under the L6 sample.

This is the rule that the architecture document gave (section Brick cache
rules: "a fill for a brick that the oldest waiting sample misses is always
installed"). The specification replaces it: a fill that finds no victim is
skipped in that lane, even for the oldest waiting sample, and counts as a
completed fill, so the sample is looked up again and requests the brick again
once the L6 sample has gone. Add a testbench case at ``BRICK_SLOTS`` = 8: a
sample whose sixteen corners fall in eight bricks of one phase, held in L6 by
``out_tready`` low, followed by a sample that misses a ninth brick of that
phase. Check that the lane skips the fill, that no sample reads a changed
slot, and that the second sample is served after ``out_tready`` returns.

Younger replay entry pins its hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_younger_pins`` (``PIN_YOUNGER_REPLAY`` = true, eight bricks per
sample) fails with "fill for the oldest waiting sample skipped with L6 empty".
This is the deadlock of the design review (R2). The oldest waiting sample hits
7 slots and misses the ninth brick, and the younger entry behind it, looked up
when it was parked, pins its own hits. Together they pin every slot, so the
fill of the ninth brick is skipped, requested again and skipped again without
end.

The fix is the pin rule of the specification: only the oldest waiting sample
and the L6 sample pin slots, and a younger replay entry pins nothing. The
testbench case is the one of the design review: a zero displacement field on
the first tile, and a tile with every offset at +0.5 voxel, both at
``BRICK_SLOTS`` = 8. Each must finish with every sample correct.

Volume change without waiting for the arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``messages_no_arbiter_drain`` (``WAIT_FOR_ARBITER`` = false) fails the
data invariant. A lane requests a brick while the brick's burst is in flight.
The request is still queued when the burst finishes and every sample has been
served, so the arbiter no longer holds the brick and sends a second burst
from the old volume. A volume descriptor arrives, every lane is idle, and the
slots are invalidated. The old burst's beats then install a VALID slot with
the previous volume's data.

The fix is in the specification (section Grid sequencer): the sequencer waits
until the arbiter is empty, as well as every lane idle, before it pulses
``invalidate``. Add a testbench case in which two lanes miss one brick in
consecutive cycles, the second request reaches the arbiter after the fill has
finished, and a volume descriptor for the next tile rewrites the memory behind
the same base. Check that no AR burst of the old volume is issued after
``invalidate`` and that every sample matches the reference model.

Decisions in the models
-----------------------

The documents leave these points open. The models take the choice listed, and
the RTL and testbench should take the same one or report the difference.

* A lane looks its oldest waiting sample up again after the last beat of every
  fill it sees, whether installed, ignored or skipped, and when the L6 sample
  leaves. The pipeline model also looks it up at a skip. A re-request sent at
  the skip alone is dropped by the arbiter, because the brick is still in
  flight, so the lookup after the last beat is needed.
* The arbiter takes no request while it holds ``MAX_OUTSTANDING`` bricks, even
  one that it would merge.
* A sample in L5 that hits while L6 is held stays in L5 and repeats its lookup
  in every cycle until it moves on. Its hits are pinned only once it is in L6.
* The follower of a missed sample is parked in the replay buffer without a
  lookup and is looked up first when it becomes the oldest.
* A slot installed for the oldest waiting sample stays pinned from the first
  beat until that sample's next lookup, including a lookup in the claim cycle.
  The pin then becomes a hit pin or is cleared.
* Fills are two beats (first and last). A longer fill only lengthens the
  PENDING time, which the free choice of beat timing already covers.

What the models leave out
-------------------------

* The message model has one slot per lane, two bricks and samples of one
  brick. With two slots and three bricks it passed 49 million states in 300 s
  without finishing, so it was cut down. Hit pins
  and samples of two bricks are covered by the pipeline model instead.
* The pipeline model has one phase, and the other phase's installed beats
  appear only as extra stall cycles. It has two fill beats, a queue of two
  entries, and no timing of L1 to L3 or of L7 to L13 (the collector is a
  free back-pressure input on L6).
* The ECO revision is checked with one and with eight bricks per sample, not
  with two.
* The run with two bricks per sample has a queue of one entry and no liveness
  pass. With a queue of two it passed 4,390,204 states in 345 s without the
  liveness pass, which is over the limit for ``make model``.
* Liveness is checked as "a good state can always be reached". A livelock that
  a fair environment could leave, for example fills that keep evicting a
  brick that a sample has not pinned, is not reported.
* Requests in the pipeline model are not sent. Fills of any brick arrive at
  any time, which includes every order that the arbiter could produce.

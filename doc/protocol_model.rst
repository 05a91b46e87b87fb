Brick cache protocol models
===========================

The brick cache protocol of the lane (specification, sections Units of the top
level and Lane partition) is checked in two Murphi models before and beside
the RTL. The message model follows bricks between the lanes, the miss arbiter
and the fill port, across a volume change. The pipeline model follows one lane
cycle by cycle from L5 to L7, with its tag table, pins, replay buffer and
stalls, at ``BRICK_SLOTS`` = 8. Both are checked with rumur, which enumerates
every reachable state and reports a shortest trace to any failure.

Running the models
------------------

You run every model from the repository root::

    make model                                # or make -f formal/model.mk model
    make -f formal/model.mk model-mutants

``model`` checks the fixed models and fails if any of them fails or runs past
its time limit (``MODEL_TIMEOUT``, 300 s for each run). Its last two runs
record an open finding (section Progress at 8 slots) and must fail until the
lane changes. ``model-mutants`` checks the models with a fix removed and fails
unless each one fails with an error trace. A run that must fail names the text
of the check that must fail, and a failure of any other check counts as an
error. The verifiers, their C sources and their logs are written to
``build/model/`` (set ``MODEL_DIR`` to move them). Each verifier uses
``MODEL_THREADS`` threads (4). If rumur is missing, install it with
``apt-get install -y rumur``.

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
on the L7 sample. The model contains:

* the input queue with its credits, L5, the L6 register and the two-entry
  replay buffer, with the registered stall that holds L5 and the queue while
  the replay buffer holds a sample;
* the slot table (state, tag, data), the round-robin victim pointer, and the
  pins of the L7 sample, of the oldest waiting sample's hit slots and of the
  slots installed for it;
* the lookup of the L6 sample, or of the oldest waiting sample, into L7 in one
  cycle, against the tags and VALID bits as they are in that cycle;
* the victim choice and the claim at the first beat, and the skip of a fill
  with no victim, which is looked up again as a completed fill;
* the bank write of each beat in the cycle after the beat, as the RTL
  registers it, so the claim cycle holds no write of its own fill. The model
  folds the beats after the first into one write, which makes the slot VALID.
  The next fill's first beat can arrive in the cycle of that write, while the
  slot is still PENDING;
* the hold of the lookup and of the bank read in the cycle of every first beat,
  whether the lane installs the fill or not (``HOLD_AT_FIRST_BEAT``);
* the stall rule of both revisions, chosen by ``ECO``. The base revision
  holds the lookup and the bank read on every installed beat. The ECO
  revision holds them only when the beat writes a slot that the L7 sample
  reads. Both hold at every first beat.

It checks these properties:

* no slot is written while the L7 sample still has to read it;
* every sample reads, from L7, a complete copy of the brick that its tag
  named;
* samples leave L7 in the order in which they entered the queue;
* the input queue never overflows and the credits match its free entries;
* a fill for a brick that the oldest waiting sample misses is skipped only
  while the L7 sample holds slots, or in the cycle in which the previous fill
  writes its last beat into the one slot that the waiting sample does not pin
  (section Progress at 8 slots);
* the oldest waiting sample keeps every brick that it has found or that was
  installed for it, in a PENDING or VALID slot with that tag, until it hits.
  The model keeps these bricks in a set of their own, so the check does not
  rest on the pins that it checks;
* from every reachable state, a state can be reached in which no sample waits
  in the replay buffer (rumur ``liveness``);
* in the ECO revision, the ECO stall condition is never true.

Bricks are numbered from 0 to ``BRICKS`` - 1. The default of 9 is one more than
the slots, so that a full table must evict. A sample needs exactly
``SAMPLE_BRICKS`` bricks. One brick shows the claim-cycle collision, two show
hit pins beside installed pins, and eight are needed for the L7 sample to pin
all 8 slots. With eight bricks a sample and 9 bricks in all, only one brick
lies outside the waiting sample, so once the table holds it no fill can bring
a brick that the lane does not need. The runs named ``foreign`` set ``BRICKS`` = 10 to add such fills.
They stand for the other lanes' misses, since every lane installs every fill.

Brick numbers carry no meaning, so after every step the model renames them in
order of first use (slot tags first). This does the work of a scalarset. An
early version with a scalarset and rumur's own symmetry reduction explored
under 200 states a second, against about 14,000 with the renaming. For the
same reason a fill of a brick that the lane holds, which only changes the fill
mode, is offered for the lowest held brick alone.

Results
-------

The figures below are from rumur v2025.02.02, run on this machine with 4
threads. The time is the wall time of the verifier and includes the liveness
pass, which runs on one thread.

============================ ====================================== ============ ========
run                          constants set                          states       time (s)
============================ ====================================== ============ ========
``messages``                 file values                            4,265,296    80
``pipeline_base_1``          ``SAMPLE_BRICKS`` = 1                  97,163       51
``pipeline_base_2``          ``SAMPLE_BRICKS`` = 2,                 1,099,266    151
                             ``QUEUE_DEPTH`` = 1, no liveness
``pipeline_base_8``          ``SAMPLE_BRICKS`` = 8                  69,411       47
``pipeline_base_8_foreign``  ``SAMPLE_BRICKS`` = 8, ``BRICKS`` =    316,464      43
                             10, no liveness
``pipeline_eco_1``           ``SAMPLE_BRICKS`` = 1, ``ECO``         89,413       40
``pipeline_eco_8``           ``SAMPLE_BRICKS`` = 8, ``ECO``         61,047       39
``pipeline_eco_8_foreign``   ``SAMPLE_BRICKS`` = 8, ``BRICKS`` =    272,599      39
                             10, ``ECO``, no liveness
============================ ====================================== ============ ========

The whole ``make model`` took 9 min 9 s of wall time, with generation,
compilation and the two runs of the open finding (4 s and 11 s). The six
mutants took 59 s together.

Every fixed run found no error. The two ``foreign`` runs also pass with their
liveness pass (257 s and 234 s), which is left out of ``make model`` to keep
each run well inside the limit. The ECO stall condition was never true in the
ECO runs, which agrees with the design review (R12): under the pin rule no
fill writes a slot that a corner reads. The ECO stall is an interlock that
normal operation does not reach, and its gain is the beat stalls that it
removes from the other lanes.

Both revisions need the hold at the first beat. The claim takes effect at the
end of the first beat's cycle and the first write comes a cycle later, so the
stall of an installed beat always comes too late to protect a lookup in the
claim cycle. The hold costs one lookup cycle for every fill broadcast, in
every lane, including a lane that ignores or skips the fill. In the ECO
revision it is the only stall that a fill puts on a lane that keeps hitting.

Progress at 8 slots
-------------------

At ``BRICK_SLOTS`` = 8 the bench runs ``lane_miss``, ``faces`` and ``reuse``
stop at their idle limit of 30,000 cycles (design review, R18). With the
bench's limits widened in a copy outside the repository, every run finishes at
8 slots, and ``reuse`` fails only its own check, which expects 16 slots. The
bursts show that the lane fetches the same bricks many times over:

============== ================ ===============
run            bursts, 16 slots bursts, 8 slots
============== ================ ===============
``lane_miss``  213              1,684
``deadlock``   108              738
``collision``  118              1,134
============== ================ ===============

``lane_miss`` takes 39,114 cycles at 8 slots against 7,703 at 16. A row of a
tile that runs along two brick faces at once needs 12 bricks of each phase
(three in x, two in y and two in z), which is more than 8 slots hold. Every
lane installs every fill, so each lane's slots also hold the other lanes'
bricks. The younger samples pin nothing, and their bricks are evicted before
their turn.

The ``foreign`` runs add the other lanes' fills to the pipeline model, and
the replay buffer already holds a younger sample beside the oldest. They find
no deadlock and no lost brick. The check on the kept bricks shows that fills
cannot evict a brick that the oldest waiting sample has found, so every
installed fill of a brick that it misses brings it one brick nearer to its hit.

The model does find a livelock. A fill that the oldest waiting sample needs
can be skipped with L7 empty, and skipped again after every lookup.
``pipeline_skip_repeat`` (base revision) and ``pipeline_eco_skip_repeat``
(ECO revision) record it with ``CHECK_SKIP_REPEAT``, which fails when such a
skip follows a lookup of the same sample that came after an earlier one. The
base trace, in slots, is:

#. A sample that needs eight of the ten bricks misses and becomes the oldest
   waiting sample.
#. Fills, most of them back to back, bring seven of its bricks into slots 0
   to 6, which it pins.
#. A fill of a brick that it does not need, from another lane's miss, claims
   slot 7, the only slot that it does not pin.
#. The first beat of its eighth brick arrives in the cycle in which slot 7's
   last beat is written. Slot 7 is still PENDING and slots 0 to 6 are pinned,
   so the fill is skipped, with L7 empty.
#. After that fill's last beat the sample is looked up. It hits slots 0 to 6,
   misses the eighth brick and requests it again.
#. Another fill of a brick that it does not need claims slot 7, and the eighth
   brick again arrives in the cycle of that fill's last write and is skipped.

From step 6 on, every round of steps 5 and 6 ends in the same state, apart
from the names of the bricks, so the rounds can repeat without end. The sample is not served
for as long as the fill order keeps a fill that takes slot 7 directly ahead of
each refetch of its eighth brick. The cause is the registered bank write: the
previous fill's slot stays PENDING through the cycle of its last write, which
is also the earliest cycle for the next first beat. The pin rule counted on
one free slot for the waiting sample, which needs at most 8 bricks of a phase
and so pins at most 7 slots. The slot of the fill just ahead is that free
slot.

The case needs a sample that needs 8 bricks of one phase, at a brick corner
on all three axes, and it cannot occur at 16 slots, where at least 8 slots
are neither pinned nor PENDING. Nothing in the lane or the arbiter bounds the
number of rounds, and each round costs one more burst of the same brick.
Whether the bench meets this fill order, and how often, has not been
measured. The fix is open for the owner of the lane RTL, and the two runs
must pass once the lane has one. Add a testbench case at
``BRICK_SLOTS`` = 8 with a sample at a brick corner on all three axes whose
eighth brick is fetched directly behind a fill of a brick that it does not
need. The lane as it stands skips that fill, and a fixed lane must install
it.

Refetch volume is outside what the model measures. The model counts no bursts
and no cycles, fills arrive without being requested, and a brick can be
evicted and fetched again any number of times without failing a check. Only
the bench can show how much of the loss at 8 slots the skip above causes and
how much is plain thrashing.

Counterexamples
---------------

Each mutant below removes one fix that the specification states. Each trace is
the one that rumur reported from its breadth-first search. The threads share
the search, so the trace and its length (12 to 18 steps here) can change from
run to run. The pipeline model renames its bricks after every step, so follow
a trace by its slots rather than by its brick numbers. Each is also a
testbench case to add, because the RTL can break the same rule.

=============================== ========================================= ========= ===== ========
run                             check that fails                          states    steps time (s)
=============================== ========================================= ========= ===== ========
``pipeline_base_unheld``        sample read a brick other than the one    15,958    12    1
                                its tag named
``pipeline_eco_unheld``         the same                                  13,859    13    1
``pipeline_forced_install``     the oldest waiting sample keeps every     14,434    13    1
                                brick it has found
``pipeline_younger_pins``       fill for the oldest waiting sample        281,734   15    24
                                skipped with L7 empty
``pipeline_fill_pins_dropped``  the oldest waiting sample keeps every     27,035    14    2
                                brick it has found
``messages_no_arbiter_drain``   a VALID slot holds the brick of its tag,  2,658     18    0
                                of the current volume
=============================== ========================================= ========= ===== ========

The states are those explored up to the failure, and the time is that of the
verifier alone.

Lookup not held at the first beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``pipeline_base_unheld`` and ``pipeline_eco_unheld``
(``HOLD_AT_FIRST_BEAT`` = false, one brick a sample) fail with "sample read a
brick other than the one its tag named" in both revisions. Nothing masks the
claimed slot. Fills install eight bricks in slots 0 to 7 and the victim
pointer comes round to slot 0. The next sample needs the brick in slot 0 and
reaches its lookup in the cycle in which the first beat of a ninth brick
claims slot 0. The lookup still sees slot 0 VALID with its old tag, and the
sample moves to L7 with slot 0. Its beats are written from the next cycle on,
so the sample reads a slot that holds part of the ninth brick.

The fix is the hold in the RTL: ``fill_first``, registered at the lane's port,
stalls the lookup and the bank read in every first beat's cycle, so no lookup
takes place in a claim cycle. Add a testbench case with a full cache, the
victim pointer on the slot of the brick that the next sample hits, and a fill
for a new brick timed so that its first beat meets that sample's lookup.
Check that the sample waits for the hold, misses, replays and matches the
reference model.

Fill always installed for the oldest waiting sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_forced_install`` (``SKIP_WHEN_NO_VICTIM`` = false, eight bricks
a sample) fails with "the oldest waiting sample keeps every brick it has
found". A sample that needs eight of the nine bricks waits while back-to-back
fills install seven of them in slots 0 to 6, and a fill of the one brick that
it does not need claims slot 7. Its eighth brick arrives in the cycle of that
fill's last write and finds no victim. The forced install claims slot 0,
which holds a brick that the sample has already been given.

This is the rule that the architecture document gave (section Brick cache
rules: "a fill for a brick that the oldest waiting sample misses is always
installed"). The specification replaces it: a fill that finds no victim is
skipped in that lane, even for the oldest waiting sample, and counts as a
completed fill, so the sample is looked up again and requests the brick again.
The testbench case is the one of section Progress at 8 slots. Check also that
no sample reads a changed slot.

Younger replay entry pins its hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_younger_pins`` (``PIN_YOUNGER_REPLAY`` = true, eight bricks a
sample) fails with "fill for the oldest waiting sample skipped with L7 empty".
This is the deadlock of the design review (R2). The oldest waiting sample pins
its hits and an installed slot, and the younger entry behind it, looked up when
it was parked, pins its own hits. Together they pin every slot, so the fill of
the missing brick is skipped, requested again and skipped again without end.

The fix is the pin rule of the specification: only the oldest waiting sample
and the L7 sample pin slots, and a younger replay entry pins nothing. The
testbench case is the one of the design review: a zero displacement field on
the first tile, and a tile with every offset at +0.5 voxel, both at
``BRICK_SLOTS`` = 8. Each must finish with every sample correct.

Fill pin dropped while its slot is PENDING
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_fill_pins_dropped`` (``KEEP_PENDING_FILL_PINS`` = false, eight
bricks a sample) fails with "the oldest waiting sample keeps every brick it
has found". The oldest waiting sample is looked up while a fill for one of its
bricks is still PENDING in slot 2, and the mutant clears that fill's pin at
the lookup. The fill completes, back-to-back fills of its other bricks hold
every later lookup off, and the victim pointer comes round to slot 2. A fill
of a brick that the sample does not need claims slot 2, and the sample loses a
brick that was installed for it. Repeated, this is a livelock.

The fix is in the RTL (``replay_fill_pins``): a fill pin is kept through every
lookup that finds its slot still PENDING, and is given up only at the first
lookup after the fill's last beat. Add a testbench case in which a fill for
the oldest waiting sample's brick starts before the lookup that follows the
previous fill, with a stream of fills behind it.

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

The documents leave these points open, or the RTL settles them. The models
take the choice listed, and the RTL and testbench should take the same one or
report the difference.

* A lane looks its oldest waiting sample up again after the last beat of every
  fill it sees, whether installed, ignored or skipped, and looks a younger
  replay entry up when it becomes the oldest. The pipeline model, like the
  RTL, does not look the sample up when the L7 sample leaves or at a skip.
* The arbiter takes no request while it holds ``MAX_OUTSTANDING`` bricks, even
  one that it would merge.
* A sample in L6 that hits while L7 is held stays in L6 and repeats its lookup
  in every cycle until it moves on. Its hits are pinned only once it is in L7.
* A sample in L6 can miss, and enter the replay buffer, while the L7 sample is
  held by back-pressure. The RTL looks up only in a cycle in which L7
  advances, so there a waiting sample never meets a held L7 sample. The model
  covers more cases than the RTL here, among them the L7 case of the forced
  install.
* The follower of a missed sample is parked in the replay buffer without a
  lookup and is looked up first when it becomes the oldest.
* A slot installed for the oldest waiting sample stays pinned from the first
  beat until that sample's first lookup after the fill's last beat. The pin
  then becomes a hit pin or is cleared.
* Fills are a first beat and one write. A longer fill only lengthens the
  PENDING time, which the free choice of beat timing already covers.

What the models leave out
-------------------------

* The message model has one slot per lane, two bricks and samples of one
  brick. With two slots and three bricks it passed 49 million states in 300 s
  without finishing, so it was cut down. Hit pins and samples of two bricks
  are covered by the pipeline model instead. The message model has no claim
  cycle, since a lookup and a fill beat are separate steps in it.
* The pipeline model has one phase, and the other phase's beats appear only as
  extra stall cycles. It has a queue of two entries and no timing of L1 to L4
  or of L8 to L16 (the collector is a free back-pressure input on L7). The
  queue and L5 move on in a hold cycle, which the RTL holds with the lookup.
* A fill in the pipeline model writes once after its first beat, where the RTL
  writes 16 beats, the first of them in the cycle after the claim. The model
  also allows cycles between the claim and the write.
* The victim is chosen from the states of the claim cycle. The RTL chooses it
  a cycle ahead from the next states, which is meant to give the same slot.
  The model does not check that.
* Requests in the pipeline model are not sent. Fills of any brick arrive at
  any time, which includes every order that the arbiter could produce, and
  orders that it would not.
* The ``foreign`` runs have no liveness pass in ``make model``, and the run
  with two bricks a sample has a queue of one entry and no liveness pass. With
  a queue of two it passed 1,649,386 states in 260 s without the liveness
  pass, too near the limit for ``make model``.
* At most two bricks of the ten are free for other lanes' fills when a sample
  of eight bricks waits on a full table. The 12 bricks of a row along two
  brick faces cannot be followed at this size.
* Liveness is checked as "a good state can always be reached", and the free
  fills can always reach one. A livelock that a fair environment could leave
  is not reported by it, which is why the skip above is checked by an
  assertion.
* Refetch volume is not measured (section Progress at 8 slots).

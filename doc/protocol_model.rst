Brick cache protocol models
===========================

The brick cache protocol of the lane (specification, sections Units of the top
level and Lane partition) is checked in two Murphi models before and beside
the RTL. The message model follows bricks between the lanes, the miss arbiter
and the fill port, across a volume change. The pipeline model follows one lane
cycle by cycle from L5 to L7, with its tag table, pins, replay buffer and
stalls, at ``BRICK_SLOTS`` = 8, and in a bounded run at 16. Both are checked
with rumur, which enumerates every reachable state and reports a shortest
trace to any failure.

Running the models
------------------

You run every model from the repository root::

    make model                                # or make -f formal/model.mk model
    make -f formal/model.mk model-mutants

``model`` checks the fixed models and fails if any of them fails or runs past
its time limit (``MODEL_TIMEOUT``, 300 s for each run). Three of its runs
record open findings (sections Progress at 8 slots and Mask at a retry) and
must fail until the lane changes. The run at 16 slots stops at a depth of 13 steps and says so
in its result line (section Progress at 16 slots). ``model-mutants`` checks the models with a fix removed and fails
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
``cc -O2 -mcx16 ... -lpthread`` and runs it. A setting ``--bound=STEPS``
passes a depth limit to rumur.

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

``formal/lookup_pipeline.m`` is one lane at ``BRICK_SLOTS`` = 8 (``SLOTS``,
16 in ``pipeline_16``) and one phase. One rule is one clock cycle, and it takes the cycle's inputs as choices:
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
* the victim register. At the end of every cycle the next slot in round-robin
  order that is neither PENDING nor pinned is chosen from the next states and
  registered (``victim_found``, ``victim``);
* the claim of the registered victim at the first beat, and the skip of a fill
  with no victim, which is looked up again as a completed fill;
* the mask at every first beat (``MASK_FIRST_BEAT_VICTIM``). The lookup treats
  the registered victim as not VALID, whether the lane installs the fill or
  ignores it because it holds the brick. Nothing else holds at a first beat;
* the bank write of each beat in the cycle after the beat, as the RTL
  registers it, so the claim cycle holds no write of its own fill. The model
  folds the beats after the first into one write, which makes the slot VALID.
  The next fill's first beat can arrive in the cycle of that write, while the
  slot is still PENDING;
* the stall rule of both revisions, chosen by ``ECO``. The base revision
  holds the lookup and the bank read on every installed write. The ECO
  revision holds them only when the write is to a slot that the L7 sample
  reads.

It checks these properties:

* the registered victim is neither PENDING nor pinned when it is claimed;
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
Any other sample size picks a run of consecutive brick numbers, which the
run at 16 slots uses (section Progress at 16 slots).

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
``pipeline_base_1``          ``SAMPLE_BRICKS`` = 1                  99,058       53
``pipeline_base_2``          ``SAMPLE_BRICKS`` = 2,                 1,114,635    164
                             ``QUEUE_DEPTH`` = 1, no liveness
``pipeline_base_8``          ``SAMPLE_BRICKS`` = 8                  74,602       56
``pipeline_base_8_foreign``  ``SAMPLE_BRICKS`` = 8, ``BRICKS`` =    335,114      53
                             10, no liveness
``pipeline_eco_1``           ``SAMPLE_BRICKS`` = 1, ``ECO``         74,598       38
``pipeline_eco_8``           ``SAMPLE_BRICKS`` = 8, ``ECO``         36,667       29
``pipeline_eco_8_foreign``   ``SAMPLE_BRICKS`` = 8, ``BRICKS`` =    135,360      23
                             10, ``ECO``, no liveness
``pipeline_16``              ``SLOTS`` = 16, ``BRICKS`` = 18,       665,079      130
                             ``SAMPLE_BRICKS`` = 8, ``QUEUE_DEPTH``
                             = 1, full table at the start, depth
                             13, skip check, no liveness
============================ ====================================== ============ ========

The whole ``make model`` took 11 min 27 s of wall time, with generation,
compilation and the two runs of the open finding (2 s and 1 s for the
verifiers). ``model-mutants`` took 40 s. With the two runs of section Mask
at a retry added, ``make model`` took 14 min 17 s with 3 threads. The state count of a run with a
depth bound varies by a few thousand from run to run (662,759 in an earlier
run of ``pipeline_16``), because the threads reach the bound in different
orders.

Every fixed run found no error, and every registered victim was neither
PENDING nor pinned at its claim. The liveness pass of the two ``foreign``
runs is left out of ``make model`` to keep each run well inside the limit. It
passed in the form with the hold (257 s and 234 s) and was not run again
with the mask. The ECO stall condition was never true in the
ECO runs, which agrees with the design review (R12): under the pin rule no
fill writes a slot that a corner reads. The ECO stall is an interlock that
normal operation does not reach, and its gain is the beat stalls that it
removes from the other lanes.

Both revisions need the mask at the first beat. The claim takes effect at the
end of the first beat's cycle and the first write comes a cycle later, so the
stall of an installed write always comes too late to protect a lookup in the
claim cycle. The mask costs no cycle. Its cost is a replay of a sample that
hits the victim of a fill that the lane does not install, and that sample is
looked up again after the fill's last beat. An earlier form of the lane held
the lookup and the bank read in every first beat's cycle instead, which cost
one lookup cycle a fill in every lane, including a lane that ignored or
skipped the fill.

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
#. Fills, most of them back to back, bring seven of its bricks into slots 1
   to 7, which it pins.
#. A fill of a brick that it does not need, from another lane's miss, claims
   slot 0, the only slot that it does not pin.
#. The first beat of its eighth brick arrives in the cycle in which slot 0's
   last beat is written. Slot 0 is still PENDING and slots 1 to 7 are pinned,
   so no victim was registered and the fill is skipped, with L7 empty.
#. After that fill's last beat the sample is looked up. It hits slots 1 to 7,
   misses the eighth brick and requests it again. The lookup meets the first
   beat of another fill of a brick that it does not need, which claims slot 0.
#. The eighth brick again arrives in the cycle of that fill's last write and
   is skipped.

From step 6 on, every round of steps 5 and 6 ends in the same state, apart
from the names of the bricks, so the rounds can repeat without end. The sample is not served
for as long as the fill order keeps a fill that takes slot 0 directly ahead of
each refetch of its eighth brick. The cause is the registered bank write: the
previous fill's slot stays PENDING through the cycle of its last write, which
is also the earliest cycle for the next first beat. The pin rule counted on
one free slot for the waiting sample, which needs at most 8 bricks of a phase
and so pins at most 7 slots. The slot of the fill just ahead is that free
slot.

The case needs a sample that needs 8 bricks of one phase, at a brick corner
on all three axes, and it cannot occur at 16 slots (section Progress at 16
slots). Nothing in the lane or the arbiter bounds the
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

Progress at 16 slots
--------------------

At the design's ``BRICK_SLOTS`` = 16 the skip above cannot occur. With L7
empty, the oldest waiting sample pins at most 7 slots of a phase, since the
brick that it waits for is neither VALID nor PENDING anywhere, and in a first
beat's cycle at most one slot is PENDING. At least 8 slots are then
candidates, so every fill that the sample misses is installed. A skip
remains possible while L7 holds a sample of 8 other bricks (7 + 8 + 1 = 16),
which the check allows. No new sample enters L7 while the oldest waits, so
such a skip cannot repeat once the collector takes the L7 sample.

The model does not reach this size in full. From reset, with 18 bricks and
samples of eight, it explored about 7.3 million states in 300 s with the queue
still growing, and a depth bound of 18 did not finish in 300 s either.
``pipeline_16`` is therefore cut down in three ways:

* it starts from a full table of 16 distinct VALID bricks, so that no depth
  is spent on the fills that a cold lane needs;
* it stops at a depth of 13 steps (``--bound=13``), which covers a sample
  that enters through the queue, misses, and sees about eight fills, among
  them fills of other lanes' bricks. The run at depth 14 passed as well
  (1,285,618 states, 262 s), too near the limit for ``make model``;
* the queue holds one sample, and a sample of eight picks a run of eight
  consecutive brick numbers. Bricks are numbered in order of use, slot tags
  first, so the run covers the bricks of neighbouring slots and the new
  bricks above them, and not a sample whose bricks are scattered over the
  table.

It passes with the skip checks on (``CHECK_SKIP_REPEAT``), so within that
depth no fill that the oldest waiting sample misses is skipped again after a
lookup, and none is skipped with L7 empty outside the cycle of the previous
fill's last write.
``pipeline_16_unmasked`` is the same run without the mask and fails with a
wrong read (6 steps, 295 states), which shows that the cut-down run reaches
claims against a full table. The argument above, not the run, covers the
depths past 13. ``PIN_YOUNGER_REPLAY`` at 16 slots would need the younger
sample's 8 bricks pinned beside the oldest's 7, and that run did not fail
within 300 s at depth 14, so it is not part of ``model-mutants``.

Mask at a retry
---------------

The liveness check cannot show a livelock that a fair environment could
leave, and the model's fills are free, so a retry that misses again behind
the first-beat mask passed every run. ``CHECK_MASK_REPEAT`` fails when the
oldest waiting sample misses a brick whose only VALID slot is the masked
victim in two lookups in a row. ``pipeline_mask_repeat`` (one brick a
sample) fails on it in 12 steps (14,000 to 17,000 states, 1 s):

#. Fills install eight bricks, and the round-robin victim comes back to
   slot 0.
#. A sample that needs the brick in slot 0 is looked up in the cycle of a
   first beat of a brick that the lane already holds. The mask hides slot 0,
   so the sample misses and waits with no hit pin.
#. The lane ignores that fill, so nothing is claimed, the pointer stays and
   slot 0 is the victim again.
#. The fill's last beat is followed directly by the first beat of another
   held brick, and the sample's lookup after the last beat meets it. The
   mask hides slot 0 once more.

The RTL does the same when the read data channel leaves one idle cycle
before each burst, since a waiting sample is looked up two cycles after a
last beat at the lane's port. A lane alone gets out, because its own
request is dropped while its brick is in flight. Two lanes in this state
request each other's next fill, and the bench stops (design review V15).
Without the fix the check also fails in the ECO revision, with two bricks
a sample, and at 16 slots within the depth of 13.

``PIN_FOUND_BRICKS`` is the fix that the RTL takes, in which the oldest waiting sample
pins every VALID slot that holds one of its bricks in every cycle.
``pipeline_found_pins`` passes with it and the check, liveness included
(141,365 states, 78 s). The model picks a sample's bricks just before its
first lookup, so with the fix the victim is chosen again after each pick,
as the RTL knows the bricks from L5 on. With the fix and the check, these
runs outside ``make model`` passed too, with 3 threads:

=============================== ======================================= ========= ========
run                             constants set                           states    time (s)
=============================== ======================================= ========= ========
ECO, one brick                  ``SAMPLE_BRICKS`` = 1, ``ECO``          104,204   61
two bricks                      ``SAMPLE_BRICKS`` = 2, ``QUEUE_DEPTH``  1,550,151 295
                                = 1, no liveness
eight bricks                    ``SAMPLE_BRICKS`` = 8                   75,782    60
eight bricks, foreign fills     ``SAMPLE_BRICKS`` = 8, ``BRICKS`` =     388,199   79
                                10, no liveness
16 slots                        as ``pipeline_16``, skip check on       821,238   201
=============================== ======================================= ========= ========

The fix leaves the skip at 8 slots (section Progress at 8 slots) as it is.

Counterexamples
---------------

Each mutant below removes one fix that the specification states. Each trace is
the one that rumur reported from its breadth-first search. The threads share
the search, so the trace and its length (6 to 20 steps here) can change from
run to run. The pipeline model renames its bricks after every step, so follow
a trace by its slots rather than by its brick numbers. Each is also a
testbench case to add, because the RTL can break the same rule.

=============================== ========================================= ========= ===== ========
run                             check that fails                          states    steps time (s)
=============================== ========================================= ========= ===== ========
``pipeline_base_unmasked``      sample read a brick other than the one    15,254    15    1
                                its tag named
``pipeline_eco_unmasked``       the same                                  9,956     13    1
``pipeline_16_unmasked``        the same, at 16 slots (section Progress   295       6     0
                                at 16 slots)
``pipeline_forced_install``     the oldest waiting sample keeps every     11,832    12    1
                                brick it has found
``pipeline_younger_pins``       fill for the oldest waiting sample        17,560    14    1
                                skipped with L7 empty
``pipeline_fill_pins_dropped``  the oldest waiting sample keeps every     4,494     15    0
                                brick it has found
``messages_no_arbiter_drain``   a VALID slot holds the brick of its tag,  11,292    20    0
                                of the current volume
=============================== ========================================= ========= ===== ========

The states are those explored up to the failure, and the time is that of the
verifier alone.

Victim not masked at the first beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``pipeline_base_unmasked`` and ``pipeline_eco_unmasked``
(``MASK_FIRST_BEAT_VICTIM`` = false, one brick a sample) fail with "sample
read a brick other than the one its tag named" in both revisions. The lookup
neither holds nor masks at the first beat. Fills install eight bricks in
slots 0 to 7 and the registered victim comes round to slot 0. The next sample
needs the brick in slot 0 and reaches its lookup in the cycle in which the
first beat of a ninth brick claims slot 0. The lookup still sees slot 0 VALID
with its old tag, and the sample moves to L7 with slot 0. The beats are
written from the next cycle on, so the sample reads a slot that holds part of
the ninth brick.

The fix is the mask in the RTL (``lookup_valid``): in the cycle of
``fill_first``, registered at the lane's port, the lookup treats the
registered victim of the fill's phase as not VALID, so no sample leaves a
claim cycle with the claimed slot. Add a testbench case with a full cache,
the victim on the slot of the brick that the next sample hits, and a fill for
a new brick timed so that its first beat meets that sample's lookup. Check
that the sample misses, replays and matches the reference model. Repeat it
with a fill of a brick that the lane holds, which must cost the sample one
replay and no wrong data.

Fill always installed for the oldest waiting sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``pipeline_forced_install`` (``SKIP_WHEN_NO_VICTIM`` = false, eight bricks
a sample) fails with "the oldest waiting sample keeps every brick it has
found". A sample that needs eight of the nine bricks waits while back-to-back
fills install seven of them in slots 0 to 6, and a fill of the one brick that
it does not need claims slot 7. Its eighth brick arrives in the cycle of that
fill's last write, when no victim is registered. The forced install claims
slot 0, which holds a brick that was installed for the sample. Another run
reported a trace in which the forced install claims a slot that a sample from
L6 finds in the same cycle, which no mask covers since no victim is
registered.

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
bricks is still PENDING in slot 1, and the mutant clears that fill's pin at
the lookup. The fill completes, back-to-back fills of its other bricks hold
every later lookup off with their write stalls, and the victim comes round to
slot 1. A fill of a brick that the sample does not need claims slot 1, and the
sample loses a brick that was installed for it. Repeated, this is a
livelock.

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
  then becomes a hit pin or is cleared. A sample from L6 that misses in the
  claim cycle pins the slot too, as in the RTL, where the install decision
  takes the bricks of the sample being looked up.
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
  queue and L5 move on in a cycle in which a write stall or back-pressure
  holds the lookup, where the RTL holds them with it.
* A fill in the pipeline model writes once after its first beat, where the RTL
  writes 16 beats, the first of them in the cycle after the claim. The model
  also allows cycles between the claim and the write.
* The victim is registered a cycle ahead from the next states, as in the RTL,
  and checked at each claim. The RTL's choice differs in two points. It
  leaves out a claim of the same cycle, and it pins every VALID slot that
  holds a brick of the sample being looked up, masked or not. Both matter only
  when a first beat follows in the next cycle, which the RTL's fills of 16
  beats rule out and the model's folded fills allow, so the model takes the
  exact next states. The choice from the next states gives the same slot as
  a choice from the claim cycle's states, since the model has no other input
  between two cycles.
* Requests in the pipeline model are not sent. Fills of any brick arrive at
  any time, which includes every order that the arbiter could produce, and
  orders that it would not.
* The ``foreign`` runs have no liveness pass in ``make model``, and the run
  with two bricks a sample has a queue of one entry and no liveness pass. With
  a queue of two it passed 1,649,386 states in 260 s without the liveness
  pass in the form with the hold, too near the limit for ``make model``.
* The run at 16 slots starts from a full table, stops at a depth of 13 steps,
  has a queue of one entry and picks runs of bricks (section Progress at 16
  slots).
* At most two bricks of the ten are free for other lanes' fills when a sample
  of eight bricks waits on a full table. The 12 bricks of a row along two
  brick faces cannot be followed at this size.
* Liveness is checked as "a good state can always be reached", and the free
  fills can always reach one. A livelock that a fair environment could leave
  is not reported by it, which is why the skip above is checked by an
  assertion.
* Refetch volume is not measured (section Progress at 8 slots).

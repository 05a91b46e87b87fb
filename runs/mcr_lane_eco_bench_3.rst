mcr_lane_eco_bench_3: where the ECO's extra misses come from
============================================================

This run traced why the ECO revision runs ``collision`` about 11% slower
than the base with the same commands. The patch, the frozen RTL and the
testbench are unchanged. The cause is in the brick cache's retry and request
rules, which the base's stall on every installed beat hides, so the
specification's section ECO revision and design review V12 now describe it.

The traces came from scratch copies of the patched testbench, which are not
kept. In them the idle command words, the AXI latencies, the ready and valid
draws and the pass-through words come from generators of their own, so both
revisions send the same commands in all twelve runs (``TRACE cmd`` lines
equal). Probes bound into ``lane_brick_cache``, ``lane_request_queue`` and
``miss_arbiter`` printed every lookup with the bricks it missed, every claim
with the slot's old brick and state, every request sent and every burst
allocated. The seeds differ from those of the scratch copy in
``mcr_lane_eco_bench_2``, so ``collision`` took 90,581 and 100,556 cycles
here against 90,550 and 100,557 there.

Cause
-----

The ECO's stall never fires, so a lane with a waiting sample keeps looking
up while fills are written. A waiting sample is looked up again after the
last beat of every fill. In the base that lookup waits for a cycle without
an installed beat, which comes only when a train of back-to-back fills ends.
In the ECO it comes two cycles after each last beat, while the next fill is
written. Most of the ECO's extra misses are these retries, not lookups that
hit in the base. Over the 20 rounds of the claim window:

=================================== ========= =========
lookups                             base      ECO
=================================== ========= =========
first lookup of a sample, missed    914       1,113
retry, missed                       2,591     8,789
retry, missed during a beat         0         4,865
retry, hit                          917       1,116
all misses                          3,505     9,902
=================================== ========= =========

Every lookup loads the lane's request list again, and the list is sent one
request per credit, lowest bank first. A retry that misses therefore queues
bricks that the arbiter already holds. While the arbiter holds eight bricks
it takes a new request only after a fill ends, so a request can wait in its
queue until the brick it names has had its last beat. The arbiter then no
longer holds it and fetches it again. Lane 0 in the fifth round (read
latency 0) of the ECO, with bricks named by phase and tag ({bz, by, bx} in
hex):

========= ================================================================
cycle     event
========= ================================================================
39,304    first lookup misses all 16 bricks, list loaded
39,306    request for brick 0:0421 sent
39,316    0:0421 allocated, first burst
39,336    retry during a beat misses 15 bricks, list loaded again
39,352    retry during a beat, list loaded again
39,368    retry during a beat, list loaded again
39,383    first beat of 0:0421, claimed in all four lanes (slot 14 in lane 0)
39,384    request for 0:0421 sent again, from the list of 39,368
39,400    retry no longer misses 0:0421
39,573    the arbiter takes the request and allocates 0:0421 again
========= ================================================================

In the same stretch of the base, lane 0 loaded its list at cycle 36,205 and
next at 36,493, the first cycle without an installed beat. Over the whole ``collision``
run (seed 10):

============================================== ========= =========
``collision``                                  base      ECO
============================================== ========= =========
cycles                                         90,581    100,556
bursts                                         3,202     3,921
bursts for a brick the requesting lane held    581       1,109
the same, held by all four lanes               462       823
VALID bricks evicted                           4,817     5,105
evicted bricks missed again by that lane       2,279     2,391
============================================== ========= =========

The refetched bricks are mostly held by every lane, so they cost fill port
time rather than slots. The extra evictions (288) follow from the changed
order of fills. ``reuse`` shows the refetches alone: 121 bursts against 96,
24 of them for bricks that all four lanes held (none in the base), and no
eviction.

The loss is neither a bug in the ECO's RTL, whose compare is as specified
and never true, nor an effect of the scratch stimulus. ``collision`` was 10.7%
to 11.2% slower in the ECO with seeds 1, 2, 3 and 10, and the committed
bench shows it too (101,084 against 90,912 cycles). Its size does depend on
the start of each claim window round, which follows a volume change and
keeps the round-robin pointer. The base's rounds at read latency 0 take 192
bursts from the pointer that its previous round leaves and 262 after a core
reset. With a core reset before every round (scratch only), the base took
96,133 cycles and the ECO 101,615 (5.7% more), with 262, 130, 87 and 86
bursts a round against 281, 129, 105 and 104.

Gain and candidate fixes
------------------------

The same early retries are the ECO's gain. Three changes were measured on
the scratch bench, each on its own copy of the ECO RTL:

* The stall path holds a lane's reads at every installed beat while a
  sample waits (``write_valid & replay_wait`` added to the stall, 2 cells).
* The stall path does so only while the waiting sample has no fill pin
  (adds an OR of the 32 fill pins and a port of the cache).
* The request list is loaded only at lookups in a cycle without an installed
  beat (``request_load``, 1 cell in the cache).

Cycles and bursts with the same commands in every column:

================= ============== ============== ============== ==============
run               base           ECO            ECO, waiting   ECO, list
                                                lane held      loaded
                                                               without beat
================= ============== ============== ============== ==============
``workload``      7,016 (16)     7,001 (16)     7,016 (16)     7,012 (16)
``lane_miss``     6,977 (191)    6,474 (190)    6,977 (191)    6,934 (193)
``deadlock``      5,584 (108)    5,583 (108)    5,584 (108)    5,583 (108)
``volume_change`` 6,207 (40)     6,160 (41)     6,207 (40)     6,203 (40)
``one_brick``     4,915 (4)      4,915 (4)      4,915 (4)      4,915 (4)
``handshake``     5,413 (26)     5,365 (25)     5,535 (26)     5,383 (25)
``framing``       7,342 (32)     7,322 (32)     7,342 (32)     7,336 (32)
``fill_error``    4,905 (32)     4,928 (34)     4,905 (32)     4,895 (32)
``resets``        11,588 (107)   11,375 (110)   11,588 (107)   11,494 (107)
``collision``     90,581 (3,202) 100,556        94,982 (3,489) 84,852 (2,879)
                                 (3,921)
``faces``         21,354 (345)   20,710 (348)   21,354 (345)   21,242 (345)
``reuse``         15,803 (96)    15,920 (121)   15,913 (96)    15,838 (96)
================= ============== ============== ============== ==============

With the committed patched testbench, ``fill_samples_per_cycle`` was 2.6930
for the base, 2.7471 for the ECO, 2.6930 with the waiting lane held and
2.7001 with the list loaded without a beat. Holding the waiting lane keeps
none of the gain. Holding it only without a fill pin matched the ECO within
74 cycles in every other run and took 97,283 cycles and 3,952 bursts in
``collision``, whose rounds then took 165, 191, 146 and 113 bursts, so it
moves the loss rather than removing it. Loading the list only without a
beat removes the refetches and keeps little of the gain, and it lies in the
request path, outside the cone of ``fill_collision`` that the layout ECO
copies into the routed lane. None of them went into the patch.

Checks
------

``make eco-bench`` on the unchanged patch passed all 36 runs::

    eco_bench: fill_samples_per_cycle base 2.6930, ECO 2.7471, +2.0% in the ECO

The ECO's lane sign-off function checks pass on the patched copy::

    signoff run signoff/mcr_lane_eco.toml -j 4 --only lock,design,bench --out /var/cache/wt-bench/so_eco_function3
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 44 s
    figures: bench_hit_samples_per_cycle=4 bench_fill_stall_cycles=0 bench_fill_samples_per_cycle=2.7471 bench_cycles=7043

Not run or open
---------------

* The three candidate changes passed their twelve scratch runs only. No
  coverage, mutants, pipeline model, synthesis or timing was run on them,
  and no argument was made that a list loaded only without a beat always
  requests a sample's bricks in time.
* Holding a waiting lane made ``handshake`` 122 cycles slower than the base
  although it differs from the base only in lanes that keep hitting. That
  was not traced.
* The extra 288 evictions in ``collision`` were counted, not traced one by
  one.
* The arbiter drops a duplicate only while it holds the brick. The base
  fetches 581 held bricks again in ``collision`` for the same reason, which
  no row of the design review mentions.

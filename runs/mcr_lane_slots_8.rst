mcr_lane_slots_8: eight brick slots on the bench
================================================

This run set ``BRICK_SLOTS`` to 8 in a copy of the RTL of commit d2e7abc
(two-stage lookup) and ran the twelve bench runs with Verilator, first with
the bench as it is and then with its idle and run-length limits widened to
1,000,000 cycles in the copy. With the bench as it is, ``lane_miss``,
``faces`` and ``reuse`` stopped on the idle limit::

    ERROR 28150.904 ns, cycle 30012: not idle after 30000 cycles: 0 words queued, tiles 1 of 2 out, 0 bursts
    SUMMARY test=lane_miss seed=2 cycles=30012 beats=1579 ar=1309 fill_beats=20944 ... (stalled)

A trace of the slot states showed no lane waiting for good: every lane's
oldest waiting sample was looked up after each fill and hit within a few
fills, about one sample every 125 cycles in each lane. The fill port was busy
in every cycle. With the limits widened, every run ends, and ``reuse`` then
fails only on its own assertion that no brick is fetched twice once sixteen
slots hold the volume.

============== ==================== ==================== =====================
run            16 slots             8 slots, limits      8 slots, bench as it
               (cycles, bursts)     widened              is
============== ==================== ==================== =====================
``workload``   7,073 / 16           7,073 / 16           passes
``lane_miss``  7,703 / 213          39,114 / 1,684       idle limit
``deadlock``   5,584 / 108          21,638 / 738         passes
``collision``  5,837 / 118          26,331 / 1,134       passes
``handshake``  5,511 / 25           22,799 / 669         passes
``resets``     11,391 / 102         26,436 / 721         passes
``faces``      20,967 / 335         47,908 / 1,437       idle limit
``reuse``      16,121 / 96          78,810 / 2,529       idle limit
============== ==================== ==================== =====================

The cause is the cache's capacity, not a stall. In ``deadlock`` every sample
sits half a voxel past a grid point, so a row of the tile that runs along a
brick face in y and in z uses three bricks in x, two in y and two in z: 12
bricks per phase, against eight slots. Every lane installs every fill, so the
four lanes' bricks share the slots. The round-robin order then evicts the
bricks that the next row needs first, and each row fetches its bricks anew.
Even an order that knew the future would fetch four bricks a phase again on
each such row.

Two changes of the install rule were tried in the same copy, as a check of
that reading, and neither was kept. Installing only the bricks that the
lane's looked-up sample misses cut ``lane_miss`` to 706 bursts but raised
``collision`` to 1,386 and left ``faces`` and ``reuse`` on the idle limit.
Preferring a victim that the sample in L6 does not need as well brought
``deadlock`` to 459 bursts but took ``workload`` to 3.90 hit samples per
cycle, under the 3.96 required. A pin on every slot that holds or fills a
brick of the oldest waiting sample changed no figure at all, which confirms
that no needed brick was lost while a sample waited.

``BRICK_SLOTS`` therefore stays 16 (specification, section Slot count). Not
run: the pipeline model at 8 slots with fills for other lanes' bricks, the
sign-off bench check, coverage and mutants at 8 slots, and any synthesis at 8
slots since the first pass (30,254 cells then).

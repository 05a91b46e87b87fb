mcr_lane_eco_bench_2: the ECO bench's stall monitor and fill figure
===================================================================

This run corrected the bank monitor of the ECO revision's testbench, added a
workload figure whose window holds fills, and traced the 47 cycles that
``framing`` lost in ``mcr_lane_eco_1``. The changes are in
``eco/mcr_lane_eco.patch``, made again against the RTL and testbench of
commit de65778 so that it applies without offset or fuzz, and in
``scripts/eco_bench.sh``. The RTL of the ECO is unchanged.

Stall monitor
-------------

The monitor counted a run of cycles in which a lane's banks were written and
not read as stalled when the run began as a sample reached the read port and
ended with a read at unchanged addresses. In the ECO it counted 2 to 310
cycles in five runs. A scratch copy of the testbench that probed each lane's
``read_valid`` and ``read_stall`` found the ECO's stall never true in any lane
of the twelve runs, so every count was the monitor's error. The probe is not
kept, since the bench rules forbid a bench to reach inside the design.

Two patterns made up all the counts:

* A missed sample waited in the replay entry while its brick was filled into
  slot 0 (``lane_miss``, ``fill_error``, ``faces`` and 18 of the 22 counts in
  ``collision``, 15, 16 or 32 cycles each). A
  missed corner's bank address carries slot 0, so the addresses did not move
  when the brick arrived. The retry hit, and the sample was read in a cycle
  in which the next fill was written. In the base the retry needs a cycle
  without beats, which ends the monitor's run, so the base never showed it.
* L7 held no sample for one or two write cycles, and the next sample read
  the same words as the one before it (``volume_change`` and four counts in
  ``collision``, 1 or 2 cycles each).

The probe in lane 1 of ``fill_error``, where the monitor added 16 cycles
(392 to 407) at the read in cycle 408:

========= ============= ===== ============== =============== ========
cycle     beat phase    slot  ``read_valid`` ``replay_wait`` read
========= ============= ===== ============== =============== ========
391-406   1             0     0              1               no
407       1             1     0              1               no
408       1             1     1              0               yes
========= ============= ===== ============== =============== ========

Each lane bank model now reports its phase, which it takes from its instance
name, and the slots of its read and write addresses. In each cycle the
monitor compares the written slot with the slots that the read addresses of
the written phase point at, as the ECO's compare does. A write cycle without
a read extends a run only when that compare is true. With ``+stall_rule=base``
every beat extends it, as before, and ``eco_bench.sh`` passes that plusarg to
the base lane on the patched testbench. An unknown rule fails the run::

    ERROR 0.000 ns, cycle 0: unknown stall rule bogus

Stalled reads summed over the four lanes, with the probe's count of cycles in
which ``read_valid`` and ``read_stall`` were both true (in brackets, those
with the output credits free as well):

================= ============ ========== =========== =================
run               ECO before   ECO now    base now    base probe
================= ============ ========== =========== =================
``lane_miss``     16           0          160         160 (160)
``volume_change`` 2            0          0           0 (0)
``handshake``     0            0          142         166 (153)
``fill_error``    48           0          0           0 (0)
``resets``        0            0          128         128 (128)
``collision``     310          0          1,216       2,752 (1,216)
``faces``         64           0          32          32 (32)
``reuse``         0            0          11          11 (11)
================= ============ ========== =========== =================

The probe found no ECO stall in any run, and both counts are 0 in the four
runs not listed. The monitor still ends a run at a cycle in which the output
credits hold L7, so it leaves out stalls that overlap an output stall. In the
base this accounts for all of ``collision``'s difference (1,536 cycles in
lane 0) and for 13 of the 24 cycles that ``handshake`` falls short. The
other 11 were not traced.

To see the ECO rule count a true stall, a scratch copy of the ECO RTL lost
the claim mask and the pins of the victim choice, so that a fill can claim a
slot that the sample in L7 reads. The stall then fired for 16 cycles in lane
2 of ``lane_miss`` by the probe, and the monitor counted 16 there. Its other
256 stall cycles (lane 0 of ``collision``) all overlapped an output stall,
which the monitor leaves out. Both runs then failed, as they must.

Fill figure
-----------

The workload's throughput window (tiles 1 to 5) holds no fill, so it cannot
show the ECO's gain. The workload now also prints ``FIGURE
fill_samples_per_cycle``, the 4,096 samples of the first tile over the cycles
from its first output beat to its last. The first tile's samples wait for
all sixteen fills, and its window holds 224 of the run's 256 fill beats. The
run fails when the window holds none, which a scratch copy that measured
tile 1 instead showed::

    ERROR 6577.842 ns, cycle 7013: fill window not measured: cycles 1854 to 2877 hold 0 fill beats

``hit_samples_per_cycle`` is measured as before. ``eco_bench.sh`` compares
the figure of the base (on the patched testbench) with the ECO's, and exits
1 if either is missing. Run on a copy made with the previous patch, it
did::

    eco_bench: fill_samples_per_cycle missing from a workload run (base '', ECO '')

============================ ========== ==========
figure                       base       ECO
============================ ========== ==========
``hit_samples_per_cycle``    4.0000     4.0000
``fill_samples_per_cycle``   2.6930     2.7471
first tile (cycles)          1,521      1,491
``fill_stall_cycles``        0          0
============================ ========== ==========

The ECO delivers 2.0% more samples per cycle in the first tile::

    eco_bench: fill_samples_per_cycle base 2.6930, ECO 2.7471, +2.0% in the ECO

The ECO's lane sign-off function checks take it as a bench figure::

    signoff run signoff/mcr_lane_eco.toml -j 4 --only lock,design,bench --out /var/cache/wt-bench/so_eco_function
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 46 s
    figures: bench_hit_samples_per_cycle=4 bench_fill_stall_cycles=0 bench_fill_samples_per_cycle=2.7471 bench_cycles=7043
    SIGNOFF PARTIAL mcr_lane_eco (not signed off): 2 passed; not applicable: lock; ...

Framing
-------

``framing`` does not run the same tiles in both revisions. The testbench
draws the junk command words of idle cycles, and the AXI latencies, from the
generator that the later fields and weights come from. The ECO finishes the
first good tile 15 cycles earlier (cycle 3,607 against 3,622), so the tiles
after the bad packets get other displacement fields. The command words of
the two revisions differ from the first packet after the good tile on.

With those fields the ECO's lanes reach the y = 1 row of bricks needing one
brick at a time. A lane's oldest missed sample holds its lookups until a fill
arrives, so the four bricks of the row took four round trips:

========================= ========================= =========================
step                      base                      ECO
========================= ========================= =========================
requests for the row      cycles 4818 to 4824,      4800 (phase 1, x = 0),
                          all four bricks           4849 (phase 1, x = 1),
                                                    4897 to 4904 (phase 0)
bursts (AR)               4827, 4832, 4837, 4842    4809, 4858, 4906, 4912
fills of the row          4844 to 4907              4826 to 4954
========================= ========================= =========================

The ECO's last fill of the row ends 47 cycles after the base's, which is the
whole difference at the end of the run (7,378 against 7,331). The loss is the
stimulus, not the ECO. In a scratch copy that draws the idle words, latencies
and ready signals from a generator of their own, both revisions send the same
commands, and the ECO runs ``framing`` in 7,322 cycles against the base's
7,342.

Six of the twelve runs send other commands in the two revisions for this
reason, and ``eco_bench.sh`` now names them::

    eco_bench: +test=framing +seed=7 sends other commands in the ECO than in the base, its cycles do not compare

======================= ========= ========= ========= ===================
run                     base      ECO       same      same commands
                                            commands  (scratch), base/ECO
======================= ========= ========= ========= ===================
``workload``            7,073     7,043     yes       7,016 / 7,001
``lane_miss``           7,703     7,369     yes       6,977 / 6,474
``deadlock``            5,584     5,583     yes       5,584 / 5,583
``volume_change``       6,056     5,919     no        6,207 / 6,160
``one_brick``           4,915     4,915     yes       4,915 / 4,915
``handshake``           5,511     5,491     yes       5,588 / 5,405
``framing``             7,331     7,378     no        7,342 / 7,322
``fill_error``          4,856     4,838     no        4,981 / 4,918
``resets``              11,391    10,783    no        11,593 / 11,296
``collision``           90,912    101,084   no        90,550 / 100,557
``faces``               20,967    20,279    yes       21,355 / 20,606
``reuse``               16,121    15,712    no        15,783 / 15,866
======================= ========= ========= ========= ===================

``make eco-bench`` passed all 36 runs (base, ECO, and base on the patched
testbench) in 2 minutes 42 seconds.

Not run or open
---------------

* With the same commands the ECO is 10.5% slower than the base in
  ``collision`` (100,557 against 90,550 cycles) and 83 cycles slower in
  ``reuse``. In ``collision`` it fetched 3,921 bursts against 3,203, most of
  them in the rounds of the claim window, whose volume is larger than the
  cache. In the second round at read latency 0 both revisions fetched the
  same 40 bricks, the base in 192 bursts (one brick at most 10 times) and the
  ECO in 271 (one brick 20 times). Over the 20 rounds the ECO's lookups
  missed 9,902 times against 3,505, and only 106 of those misses (72 in the
  base) met the claim mask, so the mask is not the cause. In that round the
  lanes drifted apart no further in the ECO (at most 15 samples in both).
  The cause was not found.
* The scratch generator split is not in the patch, because it would change
  the stimulus of every run against the frozen testbench.
* The specification's section ECO revision still describes the old monitor
  and its counts in the ECO.
* Coverage, mutants and gate simulation of the patched testbench were not
  run. In a gate netlist the monitor takes a bank's phase from the escaped
  instance name (``u_banks.g_phase[1].g_bank[5]...``), which Verilator
  prints with the brackets, as the monitor expects. A bank whose name holds
  no phase stops the run with an error.

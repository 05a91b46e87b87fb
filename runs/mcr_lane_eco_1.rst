mcr_lane_eco_1: the lane's functional ECO, bench and layout trial
=================================================================

The ECO revision (specification, section ECO revision) replaces the base
lane's stall on every installed fill beat by a stall only when the beat's
slot is one that a corner of the beat's phase reads in that cycle. It is
kept as ``eco/mcr_lane_eco.patch`` on the RTL and testbench of commit
60dd28f. The patch changes ``lane_bank_read_control`` and its instance,
gives both macro models the ECO's read rule and a report to a bank monitor
(``tb/models/bank_monitor.sv``), and prints ``FIGURE fill_stall_cycles`` in
the ``workload`` run.

Bench
-----

``make eco-bench`` built three benches with Verilator and ran the twelve
runs on each: the base bench on the base RTL, the patched bench on the
patched RTL, and the patched bench on the base RTL, which measures the base
with the ECO's monitor. All 36 runs passed::

    eco_bench: eco +test=workload +seed=1 passes, cycles=7043
    eco_bench:   FIGURE hit_samples_per_cycle 4.0000
    eco_bench:   FIGURE fill_stall_cycles 0
    eco_bench:   [7043] bank reads stalled by fill beats: 0 0 0 0 cycles in lanes 0 to 3; 13 cycles read and wrote together
    eco_bench: base_monitored +test=workload +seed=1 passes, cycles=7073
    eco_bench:   FIGURE hit_samples_per_cycle 4.0000
    eco_bench:   FIGURE fill_stall_cycles 0

Stalled reads are summed over the four lanes. Shared cycles are those in
which a lane's banks were read and written together.

================== ============ ============ ============ ============ =======
run                base cycles  ECO cycles   base stalled ECO stalled  ECO
                                             reads        reads        shared
================== ============ ============ ============ ============ =======
``workload``       7,073        7,043        0            0            13
``lane_miss``      7,703        7,369        160          16           517
``deadlock``       5,584        5,583        0            0            1
``volume_change``  6,056        5,919        0            2            189
``one_brick``      4,915        4,915        0            0            0
``handshake``      5,511        5,491        142          0            64
``framing``        7,331        7,378        0            0            15
``fill_error``     4,856        4,838        0            48           60
``resets``         11,391       10,783       128          0            360
``collision``      5,837        5,770        96           16           527
``faces``          20,967       20,279       32           64           467
``reuse``          16,121       15,712       11           0            199
================== ============ ============ ============ ============ =======

The ``workload`` run's throughput window (tiles 1 to 5) holds no fill, so
both revisions deliver 4.00 hit samples per cycle and no sample waits in L7
at an installed beat. The ECO saves 30 cycles in the first tile's fills,
where the base holds the lookup of samples that would hit. The fill-heavy
runs gain 1 to 5% (``lane_miss`` 4.3%, ``resets`` 5.3%). ``framing`` takes
47 cycles longer in the ECO; the order of its replays and fills changes,
and this was not traced further.

A scratch copy of the bench that probed the lanes directly (which the
sign-off bench rules forbid in the bench itself) found the ECO's stall term
never true in ``workload``, ``lane_miss``, ``collision``, ``handshake``,
``reuse``, ``deadlock`` and ``faces``, in all four lanes. The ECO's nonzero
counts in the table are therefore the monitor's own error (a replayed sample
at addresses that were held through a run of fills), and its base counts
matched the probe in lane 0 to within 3 cycles (``handshake`` 28 against
31). The patched RTL under the base macro model fails 11 of the 12 runs
with "read and write in one cycle", as it must, and ``eco_bench.sh`` then
exits 1.

The ECO's counts of stalled reads in the table were the monitor's error and
are 0 with the corrected monitor, and ``framing`` ran other tiles in the ECO
than in the base (``mcr_lane_eco_bench_2``).

The sign-off function checks on the patched copy::

    signoff run signoff/mcr_lane_eco.toml -j 4 --only lock,design,bench --out /var/cache/wt-eco/so_eco_function
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 42 s
    figures: bench_hit_samples_per_cycle=4 bench_fill_stall_cycles=0 bench_cycles=7043
    SIGNOFF PARTIAL mcr_lane_eco (not signed off): 2 passed

Layout trial
------------

The base lane that the ECO must start from is being rebuilt, so
``flow/mcr_lane_eco/eco.tcl`` was developed on the previous routed lane
(two-stage lookup, same ports and read control), copied into the build
folder. The patched RTL was synthesized by the flow as the lane is
(32,804 cells), and ``scripts/eco_cone.py`` took the cone of the kept net
``u_read_control.fill_collision``::

    eco_cone: 98 cells from u_read_control.fill_collision back to 71 register outputs

These are 64 XOR2x2, 16 OR4x1, 6 AND3x1 and AND4x1, 8 buffers, 2 INVx1, an
OR2x2 and an OR3x1. The script found the 71 register outputs by name in the
old database and traced ``write_valid`` to four stall gate inputs and four bank
write gates. It copied the cone, added one inverter for the stall inputs
that read ``write_valid`` inverted, rewired them, freed 3,355 fill cells
within 4 um of the new cells and placed them with every other cell locked::

    eco: write_valid reaches 4 stall gate inputs and 4 bank write gates
    eco: 99 cells added, 4 stall inputs rewired
    eco: 99 cells added, 0 moved, 0 removed, 99 changed against a limit of 300
    eco: 171 nets to route again

With ``ECO_MAX_CELLS`` set to 50 the same run stopped at the count, as it
should::

    Error: eco.tcl, 338 eco: 99 cells added, moved or removed, over the limit of 50

Detailed routing then took the whole lane's first pass: 17 minutes and
1,371 violations after the 0th iteration, 525 after the first. Two minutes
into the second it stopped on pins of untouched flops beside the new cells::

    [ERROR DRT-1231] Pin u_cache.replay_base\[12\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_corner.g_z\[0\].g_row\[1\].upper\[10\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 362 DRT-1231

A second trial freed the nets of every cell within 1 um of a new cell
before routing (1,419 cells, 2,179 nets in all), and on DRT-1231 freed the
nets of the named pins' cells and routed again. It ended the 0th iteration
with 5,033 violations and the first with 671, then lost the same two pins
in the second iteration. Freeing their nets did not help, since the pins
themselves have no access point, and the run was stopped in its second
attempt to keep to the time given. No final stage, GDS, extraction or
timing of the ECO lane exists.

Both failing pins are scan pins of flops that kept their places. A new cell
placed against them is the likely cause, which was not checked. The next
trial should keep
the new cells one site clear of existing cells (placement padding on the new
cells alone), or place them before the fill is taken out only where a gap
already exists, and rerun from the start database; each trial costs about
an hour on 4 threads.

Not run or open
---------------

* The final ECO run on the rebuilt base lane, and with it ``equiv`` and
  ``rtl``. On the old database they cannot pass, since its RTL differs from
  the patched RTL outside the stall.
* Every sign-off check but design and bench at both ECO levels, including
  coverage, mutants, frozen and goals. The top's ``make eco-top`` has not
  run, since no routed top is in this build folder.
* Timing of the new stall path, which ends at the L7 and L5 clock gate
  enables and at ``read_issue``; it has not been measured.
* The mutant inside the compare is expected to survive (design review, V7).
* The pipeline model's ECO mode models the older lookup (hold in L5 and L6),
  not the present L7 lookup with its claim mask.

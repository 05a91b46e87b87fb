mcr_lane_eco_3: the registered ECO stall on the signed-off lane
==============================================================

This run replaced the ECO's stall compare by a register worked out a cycle
ahead (specification, section ECO revision, and design review V13), copied
its cone into the routed lane of ``mcr_lane_clock_4`` (SIGNOFF PASS), routed
it to zero violations and signed it off. ``make eco-lane`` ran at 4 threads
with ``ECO_START`` set to that run's results folder, which was only read.

Design and testbench
--------------------

The stall register ``u_read_control.fill_collision`` is set when a later
beat of an installed fill waits in the port registers, L7 holds a sample
that hit and is held, and the fill's slot equals a corner's slot in the
beat's phase. All its inputs are register outputs. A lookup that advances
needs no compare, because the slot of the next beat is masked at a first
beat and PENDING at the later ones. The patched lane synthesizes to 32,781
cells, and the cone of the register, the register among them, is 141 cells.

``make eco-bench`` passed all 40 runs in 3.5 minutes. ``workload`` gives the
same figures as the first form of the ECO::

    eco_bench: eco +test=workload +seed=1 passes, cycles=7043
    eco_bench:   FIGURE hit_samples_per_cycle 4.0000
    eco_bench:   FIGURE fill_stall_cycles 0
    eco_bench: fill_samples_per_cycle base 2.6930, ECO 2.7471, +2.0% in the ECO

The base measured under the ECO's monitor also gives 0 stalled cycles and
4.0000 in ``workload``, since its fill beats fall while the lanes wait for
bricks. ``collision`` took 101,084 cycles in the ECO and 90,912 in the base,
the figures of ``mcr_lane_eco_bench_3``. Under the pin rule no run of
``mcr_tb`` can set the stall register.

The new lane testbench ``lane_collision_tb`` makes it fire. It sends beats 1
to 15 of the last fill again while a sample that reads their slot waits in
L7, opens the collector with the first of them, and then opens it once more
with the first beat of a fill of brick 1::

    lane_collision: 15 train beats written at a slot that L7 reads, 0 bank writes of such a slot in a read cycle
    lane_collision: 12 beats written after the collector opened, 0 bank read cycles during the train
    lane_collision: 16 of the 16 beats of brick 1 written in a read cycle

With the stall tied low the run stops on the macro model's check::

    %Error: fakeregfile_128x64.sv:30: ... u_banks.g_phase[1].g_bank[4] ...: read of the word being written

With the first beat let into the compare (the surviving mutant below) it
fails on the second fill::

    ERROR 15 beats of brick 1 beside a read, expected 16

The function sign-off (``--only lock,design,bench``) passed design (14
items) and bench (15 items).

Timing before layout
--------------------

With OpenSTA at the slow corner and the lane SDC on the synthesized netlist
(ideal clocks, no wires), the register's input path has +538.7 ps and the
stall register to ``victim[7]`` +348.1 ps. The worst path from the register
has +57.2 ps, into ``valid_l8`` through the unbuffered read-issue net, which
the base reaches from ``output_ready`` too.

The cone was then placed on the base lane's database by the layout script's
own steps and timed with placement parasitics and the built tree. The same
method on the base database gives the base stall for comparison:

=================================================== ========== ==========
path, slow corner, placement parasitics             base       ECO
=================================================== ========== ==========
stall register to ``victim[12]``                    +200.0 ps  +201.0 ps
into the stall register (from ``read_address[111]``) --        +296.2 ps
hold into the stall register                        --         +82.4 ps
worst setup (``fill_beat[0]`` to ``fill_first_in``) -7.9 ps    -7.9 ps
=================================================== ========== ==========

The worst path is the same port path in both, on estimated wires. It passes
at sign-off on extracted ones.

The same reports on the routed databases, each with its own extracted
parasitics (``6_final.spef``), gave:

=================================================== ========== ==========
path, slow corner, extracted                        base       ECO
=================================================== ========== ==========
stall register to ``victim[12]``                    +193.3 ps  +190.0 ps
into the stall register (from ``fill_phase_in``)    --         +272.7 ps
hold into the stall register                        --         +83.9 ps
worst setup (``fill_beat[0]`` to ``fill_first_in``) +5.0 ps    +4.3 ps
=================================================== ========== ==========

Layout
------

The script clocks the new register from the leaf of the nearest register
that the cone reads on the free-running clock, and names it as synthesis
does, so that equivalence pairs it::

    eco: write_valid reaches 5 stall gate inputs and 4 bank write gates
    eco: 141 cells added, 5 stall inputs rewired
    eco: u_read_control.fill_collision$_SDFF_PP0_ clocked from clknet_leaf_88_clk_regs, the leaf of u_cache.read_valid$_SDFFE_PP0P_ (0.8 um away)
    eco: 141 cells added, 0 moved, 0 removed, 141 changed against a limit of 300
    eco: 219 nets to route again
    eco: 110 untouched nets end on a gcell line inside a pin, their wires freed

The register stands at (88.8, 52.7) um, beside ``read_valid`` and
``write_valid``, and the gates of the compare spread over x 50 to 103 um
with the bank address registers that they read. Detailed routing took
53 min, and ``make eco-lane`` 60 min in all::

    [INFO DRT-0199]   Number of violations = 2438.
    [INFO DRT-0199]   Number of violations = 569.
    [INFO DRT-0199]   Number of violations = 528.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

No pin lost its access point (DRT-1231). The refill placed 41,473 fill cells.

Whole sign-off
--------------

The first run (``--out /var/cache/wt-eco/so_eco_lane_3``, 14 minutes)
failed coverage and mutants on the new testbench, whose last line carried
the run's name after ``BENCH PASS``. Everything else passed, among it slack,
clocks, equiv, rtl, frozen and drc::

    ERROR coverage     error run: run train_phase=0 of lane_collision_tb does not pass: the last line is 'BENCH PASS lane_collision train_phase=0', not BENCH PASS
    SIGNOFF FAIL mcr_lane_eco (not signed off): 26 passed; failed: coverage, mutants; open: record

With the line fixed, the pending rows of the ECO lane removed and
``--record`` given, the second run (``--out /var/cache/wt-eco/so_eco_lane_3b``,
16 minutes) passed and wrote the lane's 17 figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mcr_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at the slow corner is +4.3 ps on the base lane's worst path, the port
input ``fill_beat[0]`` to ``fill_first_in`` (+5.0 ps on the base). Hold at
the fast corner is +5.4 ps. The frozen check counts the stall register as
the one change of the clock tree, which ``frozen.except`` names with its
reason.

Three mutants survived that run, 19 of 30 (all) and 108 and 109 of 20
(control). Number 108 was the ECO's own, ``fill_first`` stuck at 0 in the
register's input, which lets a first beat into the compare with the
previous fill's slot. The lane testbench then gained the fill of brick 1
described above, which catches it, and ``make eco-bench`` (40 of 40), the
function sign-off and coverage and mutants were run again on the unchanged
layout (``--only coverage,mutants --out /var/cache/wt-eco/so_eco_mutants``).
Numbers 19 (a bit of ``slot_match`` in the brick match) and 109 (the
round-robin pointer's update) lie in the base lane's cache logic.

A third whole run on the final testbench
(``--out /var/cache/wt-eco/so_eco_lane_3c``, 14 minutes) passed every
check, the record among them::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mcr_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

============================== ==================== ==================== ====================
figure                         ``mcr_lane_clock_4`` ``mcr_lane_eco_2``   this run
============================== ==================== ==================== ====================
base lane                      --                   ``mcr_lane_clock_2`` ``mcr_lane_clock_4``
cells after synthesis          32,554               32,788               32,781
cells added                    --                   99                   141
placed cells (taps apart)      38,761               38,734               38,902
cell area (sign-off)           5,301.0 um2          5,304.2 um2          5,315.3 um2
wire length                    278,964 um           277,969 um           282,919 um
vias                           --                   410,382              419,043
setup slack, SS                +5.0 ps              -223.7 ps            +4.3 ps
setup slack, TT                --                   +118.8 ps            +126.2 ps
hold slack, FF / TT            +5.2 ps / --         +7.4 ps / +16.4 ps   +5.4 ps / +15.8 ps
clock latency, skew            --                   339.3 ps, 59.4 ps    339.2 ps, 57.8 ps
register clock slew, TT        37.9 ps              67.4 ps (6 over)     37.9 ps
port skew, SS                  24.5 ps              --                   25.0 ps
static drop, VDD / VSS         0.31% / 0.36%        0.34% (VSS)          0.31% / 0.36%
power, workload                146.8 mW             146.8 mW             146.9 mW
workload cycles                7,073                7,043                7,043
DRC markers in stock rules     --                   21,867               22,213
detailed routing               1 h 32 min           1 h 07 min           53 min
============================== ==================== ==================== ====================

What failed or went unchecked
-----------------------------

- The stall fires only on beats that break the broadcast order, so only the
  lane testbench shows it. A beat of that kind sent while the lookup
  advances is not compared (design review V14).
- Mutants 19 and 109 of the base lane's logic survive in the ECO's draw.
  The sign-off was run again on the same database with the bench of commit
  919aa0b, which holds the claim rounds that catch lane mutant 19 in the
  base revision, and once more with that of 862bfbe (two more rounds of
  ``collision``). Both runs pass with the same timing, power and drop
  figures, and both mutants still survive in the ECO's draw (29 of 30 of
  the full draw and 19 of 20 of the control draw caught, 96.7% and 85.0% by
  the lane's own bench alone). Why the rounds miss mutant 19 under the
  ECO's stall rule was not traced, and no test that catches it there has
  been written. Mutant 109 is the base lane's mutant 107, which the README
  shows equivalent.
- The placed timing used placement parasitics for every net. The routed
  figures above come from the flow's extraction, and the sign-off's own
  gave the same worst paths.
- The memory owner's confirmation that a macro may be read and written at
  different words in one cycle is still pending, as for every ECO run.
- ``make eco-top`` and the top's ECO sign-off were not run.

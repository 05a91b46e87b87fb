release_1: the clean build and release runs of release 1.0
==========================================================

A clean clone of commit 4ab4ba8 with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS="--release --record"`` from 06:29 to 10:06 UTC. The lane took
1 h 22 min to GDS, the top 2 h 8 min beside the lane's sign-off and the ECO
lane. Its four sign-off calls stopped at once, because a release run compares
its figures with the committed record and cannot write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The builds and the own scripts went on and passed::

    scan_shift_sim: PASS 16 chains, 4938 flops, 373 shift cycles
    scan_shift_sim: PASS 80 chains, 23929 flops, 374 shift cycles
    four_state: PASS mcr: 3218 checks, no unknown control output after reset
    flat_timing: PASS slow (propagated clocks): setup 0.0067 ns, hold 0.0060 ns, limit 0 each, every net annotated
    flat_timing: PASS fast (propagated clocks): setup 0.2116 ns, hold 0.0032 ns, limit 0 each, every net annotated
    utilization: PASS 53.04% within 54.0% +/- 3.0 points
    channel_width: PASS 2 channels within 12.0 um

The lane's and the ECO lane's netlists and DEF are byte for byte those of
``mcr_lane_v15_2`` and ``mcr_lane_eco_4``, and the top's netlist, DEF and scan
chains those of ``mcr_route_15`` (the SPEF and GDS differ only in their
date stamps). The figures of ``mcr`` and ``mcr_eco`` were recorded on
``mcr_route_15`` and ``mcr_eco_4`` and committed, and ``make eco-top`` was
run by hand on the clean build, since its branch waited on the refused
ECO lane sign-off.

``signoff run --release`` on the clean build, each configuration once its
lane's run had ended::

    SIGNOFF PASS mcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mcr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mcr_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first ``--release`` of ``mcr`` started five minutes after the lane's and
read the lane's folder before that run had finished::

    fail mcr_lane: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 82.916, recorded as 666.87 (within 13.3)
    SIGNOFF FAIL mcr (not signed off): 28 passed; failed: levels, record

The first ``mcr_eco`` run, started the same way, was stopped. Both were run
again after the lanes' runs had ended, with the results above.
``scripts/signoff_all.sh`` now starts each top's sign-off after its lane's.

``make handoff`` of both revisions then ran on the clean build at commit
9b77a9d with a clean worktree: every chain of both levels of both
revisions shifted, each mode SDC read back unchanged, and each lane
abstract equals the one that its revision's top was routed with.

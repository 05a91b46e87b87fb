mcr_lane_clock_4: leaves regrouped after the tree, the lane signed off
======================================================================

This run took the lane of ``mcr_lane_clock_2`` from its placement (same
RTL, outline and placed database) through the clock tree, routing and the
final stage again, with ``make lane-final`` at 6 threads, on commit
cf21f65. The only change is in ``flow/mcr_lane/clock_repair.tcl``: after
the leaf buffers are placed, a register more than 15 um from its leaf
buffer moves to another leaf buffer of the same parent net that stands
nearer. It answers the clock slew miss of ``mcr_lane_clock_2`` (67.4 ps
against 60 at the typical corner on six registers west of a bank pair),
which an ECO on the routed lane could not fix (``mcr_lane_clock_3``).

::

    clock_repair: 5 leaf buffers moved
    clock_repair: 57 registers moved to a nearer leaf
    [INFO RSZ-0032] Inserted 2864 hold buffers.
    [INFO GRT-0018] Total wirelength: 332488 um
    final_repair: 0 of 4954 clock pins over 55 ps at the typical corner
    final: slow setup WNS    6.1 ps, TNS     0.0 ps, hold WNS   26.1 ps, TNS     0.0 ps, register clock 313.1 to 371.3 ps, mean 338.2 ps
    final: fast setup WNS  196.3 ps, TNS     0.0 ps, hold WNS    5.2 ps, TNS     0.0 ps, register clock 188.7 to 228.3 ps, mean 204.1 ps

Global routing had no overflow, and detailed routing went from 15,243 to 0
violations in 13 iterations (1 h 32 min, with the top's routing beside it).

Whole sign-off
--------------

``signoff run signoff/mcr_lane.toml -j 6 --record -D results=...`` on the
final database::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mcr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The register clock slew at the typical corner is now 37.9 ps at worst.
The run wrote its figures to ``runs/signoff.csv``, in place of those of
``mcr_lane_scan_2``. The two pending rows of the lane were removed before
the run.

=============================== ==================== ====================
figure                          ``mcr_lane_clock_2`` this run
=============================== ==================== ====================
setup slack, SS (sign-off)      +33.7 ps             +5.0 ps
hold slack, FF (sign-off)       +7.0 ps              +5.2 ps
register clock slew, TT         67.4 ps (6 over)     37.9 ps
port skew, SS                   22.4 ps              24.5 ps
hold buffers after the tree     2,883                2,864
placed cells (taps apart)       38,635               38,761
wire length (sign-off)          275,195 um           278,964 um
static drop, VDD / VSS          0.30% / 0.34%        0.31% / 0.36%
power, workload                 146.7 mW             146.8 mW
=============================== ==================== ====================

The worst setup path is now the fill port's ``fill_beat[0]`` to the
registered ``fill_first_in``, an input path with 5.0 ps left. The fast
corner's hold margin is 5.2 ps, under the 10 ps that the flow aims at for
the flat timing at the top.

Own scripts on the final database::

    scan_shift_sim: PASS 16 chains, 4938 flops, 373 shift cycles
    four_state: PASS mcr_lane: 1236 checks, no unknown control output after reset
    utilization: PASS 52.45% within 52.0% +/- 3.0 points
    floorplan_check: PASS mcr_lane
    slvt_share: PASS 3249 of 38761 cells are SLVT, 8.38% within 28.0%

The lane's views were written from this database for all three corners,
each in a session of its own. The abstract equals that of
``mcr_lane_clock_2``; the registers' mean clock arrival is 329.3 ps at the
slow corner (330.0 before). The top of ``mcr_route_9`` was built on the
views of ``mcr_lane_clock_2``, not on these.

mcr_lane_v15_2: the lane with the pin rule of design review V15, routed
=======================================================================

This run built the lane of the re-opened freeze, whose only RTL change is
the pin rule of design review V15 (``found_slots`` in ``hold_pins`` of
``lane_brick_cache.sv``), with ``make lane-final`` on the flow of commit
399d0ee (the lane's flow is the same at 111acb3, where its whole sign-off
ran). Synthesis, floorplan and placement are those of ``mcr_lane_v15_1``.

Cause of the stop in ``mcr_lane_v15_1``
---------------------------------------

The changed netlist placed slightly differently, and its tree came about
20 ps later at the port registers (flops clocked 223.4 to 251.4 ps at the
fast corner, against 199.7 to 240.7 ps in ``mcr_lane_clock_4``). The input
ports count from the register nearest the mean, so every port register
missed hold by 25 to 50 ps at the fast corner, and the tree stage's repair
put 3,402 BUFx2 hold buffers mostly beside the pins. In the strip within
8 um of the pin edge, from 60 to 86 um up, cells then covered 172 of
182 um2 (158 in ``mcr_lane_clock_4``), and the global routes across the
first gcell columns overflowed by one or two tracks. The repair after
global routing added more buffers there until the incremental route
failed with GRT-0232.

Fix
---

The platform keeps every xp67 cell out of the design, and with them the
library's hold buffers. Both levels now repair hold with HB1xp67 to
HB4xp67 allowed (``flow/scripts/hold_buffers.tcl``), setup first with the
platform's cells, then hold. An HB4xp67 gives about 36 ps at the fast
corner against 15 ps for a BUFx2 in 1.4 times the area, so a port register
that misses by 30 ps takes one cell instead of three::

    [INFO RSZ-0046] Found 1424 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1337 hold buffers.
    hold_buffers: 1337 HB cells in the design
    ...
    [INFO GRT-0096] Final congestion report:
    Total          1395041        450793           32.31%             0 /  0 /  0
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.

The routed lane meets hold with 3.9 ps at the fast corner, short of the
10 ps kept inside the lane because flat timing at the top reads it 4 to
6 ps worse. A hold repair in the final stage, on the extracted parasitics
with the same cells, was tried and taken out again::

    final_repair: hold WNS 3.9 ps on the routed parasitics, aim 10.0 ps
    [INFO RSZ-0046] Found 25 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    final_repair: 64 nets to route again
    ...
    [INFO DRT-0199]   Number of violations = 419.
    [ERROR DRT-1231] Pin u_corner.g_z\[0\].g_row\[0\].lower\[7\]$_DFF_P_/SI does not have access point

The router lost the access point of a scan input beside a new cell, as in
``mcr_lane_clock_3``, after two iterations over the whole lane (about 15
minutes), and started again with that net's wires taken up. It was stopped
there, and the final stage was run again without the repair. A second
trial in a copy of the build legalized the new cells with a site of
padding on each side, as the ECO script does, and stopped on the same pin
after the same two iterations, so the new cells' neighbours are not the
cause. The ECO script also frees the untouched nets whose wire ends on a
gcell line inside one of their pins, the cause of DRT-1231 that it found;
the final stage does not do that yet, and the trial's changes are not in
the repository.

Figures
-------

========================================= ==================== ==================== ====================
figure                                    ``mcr_lane_clock_4`` ``mcr_lane_v15_1``   this run
========================================= ==================== ==================== ====================
cells at synthesis                        32,554               32,566               32,566
setup slack after the tree, before repair +64.3 ps             -19.8 ps             -19.8 ps
hold slack after the tree, before repair  -47.8 ps             -52.7 ps             -52.7 ps
hold cells at the tree                    2,864 BUFx2          3,402 BUFx2          1,337 HB
cell area in the pin-edge strip           158 um2              172 um2              150 um2
hold cells after global routing           63 BUFx2             stopped (GRT-0232)   29 HB
global routing                            no overflow, 9.9 min overflow              no overflow, 3.7 min
detailed routing                          0 violations, 1.5 h  --                   0 violations, 1.0 h
sign-off setup, slow corner               +5.0 ps              --                   +6.7 ps
sign-off hold, fast corner                +5.2 ps              --                   +3.9 ps
register clock slew, typical corner       37.9 ps              --                   29.6 ps
port skew, slow corner                    not recorded         --                   24.7 ps
static IR drop (VSS)                      0.36%                --                   0.31%
power, workload                           146.8 mW             --                   146.0 mW
utilization (own check)                   52.45%               --                   51.25%
SLVT share                                8.38%                --                   8.52%
========================================= ==================== ==================== ====================

The whole ``signoff run`` of the lane on commit 111acb3 passed every check
but ``record``, whose cell area and wire length had moved by more than 2%
from the row of ``mcr_lane_clock_4``. Run again with ``--record``, it gives
SIGNOFF PASS, 26 checks, and the lane's row of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 107 (control): rtl/lane/lane_brick_cache.sv:368: u_cache.pointer_update[0] inverted ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path runs from a copy of the replay flag to a candidate's
waiting flag, the path that the new pin lengthens. The worst hold path at
the fast corner runs from a fill data port register to the write data
register behind it (``fill_data_in[113]`` to ``u_cache.write_data[113]``).
The own scripts pass on the final database: scan shift through 16 chains
(4,938 flops), the four-state simulation (1,236 checks), the floorplan
check, utilization 51.25% and SLVT 8.52%.

Not done: the hold margin inside the lane stays under the 10 ps aimed at,
and the top has not been routed on this lane's views at the time of this
record.

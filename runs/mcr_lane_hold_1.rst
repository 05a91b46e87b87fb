mcr_lane_hold_1: the lane with hold repaired to 17 ps, a trial
==============================================================

The routed lane of ``mcr_lane_v15_2`` keeps 3.9 ps of hold at the fast
corner, under the 10 ps that the flow aims at for flat timing. Two hold
repairs in the final stage had stopped on DRT-1231 (``mcr_lane_v15_2``).
This third attempt raised the margin of the repairs after the tree and
after global routing (``HOLD_SLACK_MARGIN`` in ``flow/mcr_lane/clock.mk``)
from 10 to 17 ps and ran the lane again from the clock tree, in a worktree
of commit 5a21d7d with that one change. It is not in the flow.

::

    clock_repair: slow setup WNS -1.6 ps, hold WNS 27.4 ps
    clock_repair: fast setup WNS 195.0 ps, hold WNS 15.7 ps
    hold_buffers: 2513 HB cells in the design
    hold_buffers: 2565 HB cells in the design
    final_repair: 19 pins over the slew limit after routing
    final_repair: 0 pins over the slew limit after the repair
    final: slow setup WNS   -5.1 ps, TNS    -5.1 ps, hold WNS   28.7 ps
    final: fast setup WNS  193.2 ps, TNS     0.0 ps, hold WNS   11.9 ps

========================== ==================== ====================
figure                     ``mcr_lane_v15_2``   this trial
========================== ==================== ====================
hold margin, fast corner   +3.9 ps              +11.9 ps
setup, slow corner         +6.7 ps              -5.1 ps (one path)
HB hold cells              1,366                2,565
router violations          0                    0
========================== ==================== ====================

The margin is met, and the final stage's slew repair routed without the
DRT-1231 stop of the earlier attempts. Setup now misses on one input path,
``fill_data[192]`` to ``fill_data_in[192]``::

    515.62  912.11 ^ input external delay
     38.55  950.66 ^ fill_data[192] (in)
    221.81 1172.47 ^ hold8364/Y (HB4xp67_ASAP7_75t_R)    11.72 fF, 278 ps slew
     56.45 1228.91 ^ input1673/Y (BUFx2_ASAP7_75t_L)
                   -5.09   slack (VIOLATED)

The hold cell stands at the pin and drives 11.7 fF of wire to the port
buffer, so it costs 222 ps where it needs about 100. The input budgets
count from the register nearest the mean clock arrival, and the port
registers sit on a leaf 35 ps later, so a fill data input has both its
hold cell and its setup within a few ps. The doubling of hold cells also
works against design review R22. The trial is not taken: the hold margin
of the lane stays at 3.9 ps, and a hold cell beside its register rather
than its pin is the next thing to try.

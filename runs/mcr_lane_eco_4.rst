mcr_lane_eco_4: the ECO revision on the lane of design review V15
=================================================================

This run applied the ECO of ``mcr_lane_eco_3`` unchanged to the signed-off
base lane ``mcr_lane_v15_2``: ``make eco-lane`` and then the whole
``signoff run signoff/mcr_lane_eco.toml --record`` on commit 111acb3. The
patch in ``eco/`` applies to the changed lane RTL with offsets only, since
the V15 pin is in another part of ``lane_brick_cache.sv``.

::

    eco: 143 cells added, 0 moved, 0 removed, 143 changed against a limit of 300
    eco: 221 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    ...
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): ... lane_brick_match.sv:40: u_cache.g_target[1].u_match.slot_match[12] stuck at 0
            note: survivor 109 (control): ... lane_brick_cache.sv:370: u_cache.pointer_update[0] inverted ...
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS mcr_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=============================== ==================== ====================
figure                          ``mcr_lane_eco_3``   this run
=============================== ==================== ====================
base lane                       ``mcr_lane_clock_4`` ``mcr_lane_v15_2``
cells added or moved            141                  143
setup, slow corner              +4.3 ps              +6.2 ps
hold, fast corner               +5.4 ps              +2.7 ps
static drop (VSS)               not recorded         0.32%
register clock slew, typical    not recorded         29.6 ps
port skew, slow corner          not recorded         25.6 ps
power, workload                 146.9 mW             146.1 mW
fill-beat stall cycles          0                    0
=============================== ==================== ====================

The frozen table holds: no port, clock tree, placement, pin or outline
change against the base. The two surviving mutants are those of
``mcr_lane_eco_3`` (19 is not traced, 109 is the base lane's equivalent
mutant 107). The hold margin inside is 2.7 ps at the fast corner, 1.2 ps
less than the base lane's, and further under the 10 ps aimed at.

Not run: the ECO at the top (``make eco-top`` and the top's ECO sign-off),
since the top on this lane is not yet routed.

mcr_lane_v15_1: the lane with the pin rule of design review V15
================================================================

This trial ran ``make lane-final`` on a copy of the repository whose lane
RTL differs from the frozen one only in the change that design review V15
proposes: a waiting sample also pins every VALID slot that holds one of its
bricks (``found_slots`` added to ``hold_pins`` in ``lane_brick_cache.sv``).
The flow, constraints and outline are those of ``mcr_lane_clock_4``. The
change is not on main, and the frozen RTL is unchanged.

The run stopped in global routing::

    [INFO RSZ-0046] Found 1424 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3402 hold buffers.
    ...
          730 |       0 |       4 |            0 |    +0.8% |  -6.866 | -33.834 | fill_data_in[80]$_DFF_P_/D
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

========================================= ==================== ====================
figure                                    ``mcr_lane_clock_4`` this run
========================================= ==================== ====================
setup slack after the tree, before repair +64.3 ps             -19.8 ps
hold slack after the tree, before repair  -47.8 ps             -52.7 ps
hold buffers at the tree                  2,864                3,402
hold buffers at global routing            63                   stopped at -6.9 ps
global routing                            no overflow          GRT-0232
========================================= ==================== ====================

After the tree the worst setup path ended at a clock gate's enable of the
slot tags of phase 1 (``u_cache.g_phase_tag[1].g_slot_tag[15].u_gate``);
one repair pass took it to +14.0 ps. The hold repair after global routing
then kept inserting buffers on the fill data inputs without moving the
worst endpoint (``fill_data_in[80]``, -6.866 ps, over 730 iterations), and
the incremental global route that followed overflowed. Whether the extra
pin logic, the different placement or the hold repair's treatment of that
input causes the loop was not traced. No sign-off item ran.

Still to do: read the fill data input paths of this placement against
those of ``mcr_lane_clock_4``, and route the changed lane before the RTL
freeze is opened for V15.

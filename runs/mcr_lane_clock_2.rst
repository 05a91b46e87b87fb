mcr_lane_clock_2: the lane on its new outline, chains ordered by leaf
=====================================================================

This run took the lane of the registered-claim RTL from its floorplan to GDS
and through a whole ``signoff run``, with the fixes of ``mcr_lane_clock_1``:
chains stitched again by clock leaf after the tree, bank clocks taken from
any net of the ungated tree, a buffer beside the clock pin, the own M6
tracks and the outline of 140.778 x 106.38 um. It ran with ``make
lane-final`` in ``build/mcr_lane`` at 6 threads.

Floorplan and placement
-----------------------

::

    make_tracks: M6 horizontal tracks at 12 nm + 64k nm, M4 at 12 nm + 48k nm
    macro_place: bank rows from x 30.456, port strip 29.376 um, channel 10.80 um
    FIGURE utilization_pct 47.86      (placed, own utilization script)

All 468 M4 pins and 398 M6 pins of the final database lie on the 12 nm
offset of their layer. In the lane of ``mcr_lane_scan_2`` the 408 M6 pins
were all off it.

Clock tree and repair
---------------------

::

    clock_repair: register mean 183.5 ps at the fast corner, banks aimed at 123.5 ps
    clock_repair: clkbuf_port drives the tree from (1.08, 64.91) um
    scan_order: 4938 flops on 488 leaves, clocked 199.7 to 240.7 ps at the fast corner
    scan_order: 4938 flops in 16 chains, 488 leaf groups, 15607 um of chain wire
    [INFO RSZ-0046] Found 1415 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2883 hold buffers.
    clock_repair: slow setup WNS 64.3 ps, hold WNS 19.4 ps
    clock_repair: fast setup WNS 208.7 ps, hold WNS 9.4 ps

The census of the tree before repair (``flow/scripts/hold_paths.tcl``)::

    hold_paths: port -> reg                         875     -32.2      -8.3
    hold_paths: port -> scan                         12     -34.3       1.0
    hold_paths: reg -> reg across leaves            397     -17.8      10.0
    hold_paths: reg -> scan across leaves           148      -9.6       0.2

Global routing ended with no overflow at 32.8% usage. Its hold repair on
the global routes' parasitics reached +10.0 ps at the fast corner. Its log
reports 22 hold buffers, but the database holds 672 more ``hold`` cells than
after the tree, 3,555 in all. Detailed routing took 1 h 32 min (14,668,
3,009, and down to 0 violations).

::

    final: slow setup WNS   33.7 ps, TNS     0.0 ps, hold WNS   28.7 ps, TNS     0.0 ps, register clock 317.7 to 376.7 ps, mean 338.8 ps
    final: fast setup WNS  215.8 ps, TNS     0.0 ps, hold WNS    7.0 ps, TNS     0.0 ps, register clock 189.6 to 232.2 ps, mean 204.6 ps

Whole sign-off
--------------

``signoff run signoff/mcr_lane.toml -j 8 -D results=build/mcr_lane/results/asap7/mcr_lane/base``
passed 25 checks and failed two::

    FAIL  clocks       8 of 10 items passed, 424 s
            fail slew/func/TT: 67.402 ps (at most 60), u_byte_select.out_fraction[15]$_DFF_P_/CLK; 6 of 4938 pins over
            fail slew/shift/TT: 67.402 ps (at most 60), u_byte_select.out_fraction[15]$_DFF_P_/CLK; 6 of 4938 pins over
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL mcr_lane (not signed off): 25 passed; failed: clocks, record

The six pins hang on ``clkbuf_4_0__f_u_byte_select.clk_l9`` at (95.1,
16.7) um. Four of its registers stand at x 73.5, in the channel west of
banks 2 and 3 of phase 1, and the others near the buffer at x 96, so the
leaf wire runs around the bank pair. The buffer is 12 um from its
registers' centre, which ``clock_repair.tcl`` does not count as far. The
same leaf broke the limit in ``mcr_lane_scan_1``. ``record`` compares the
figures with ``runs/signoff.csv``, which holds the earlier lane's. The new
outline, RTL and wire length differ from those on purpose, and the file was
not written again, since the lane did not pass.

============================== ==================== ====================
figure                         ``mcr_lane_scan_2``  this run
============================== ==================== ====================
outline (um)                   146.178 x 110.7      140.778 x 106.38
cells after synthesis          36,288               32,554
setup slack, SS                +19.3 ps             +33.7 ps
hold slack, FF / TT            +5.8 ps / not read   +7.0 ps / +16.4 ps
hold cells in the database     6,005                3,555
hold buffers after the tree    5,883                2,883
utilization (own script)       53.65%               52.35%
placed cells (taps apart)      44,703               38,635
cell area (sign-off)           6,065.4 um2          5,290.5 um2
wire length                    302,668 um           275,195 um
clock latency, skew            305.5 ps, 51.7 ps    338.8 ps, 59.0 ps
port skew                      23.3 ps              22.4 ps
register clock slew, TT        45.0 ps              67.4 ps (6 over)
static drop, VDD / VSS         0.31% / 0.30%        0.30% / 0.34%
power, workload                149.6 mW             146.7 mW
detailed routing               2 h 32 min           1 h 32 min
============================== ==================== ====================

The hold cells of ``mcr_lane_scan_2`` were counted in its database the same
way (5,883 after the tree and 122 at global route). Its RTL had about 3,700
more cells.

The own scripts pass on the final database::

    scan_shift_sim: PASS 16 chains, 4938 flops, 373 shift cycles
    four_state: PASS mcr_lane: 1236 checks, no unknown control output after reset
    utilization: PASS 52.35% within 52.0% +/- 3.0 points
    floorplan_check: 866 ports on west, spread over 65.82 um
    floorplan_check: PASS mcr_lane
    slvt_share: PASS 3248 of 38635 cells are SLVT, 8.41% within 28.0%

``scan_order.tcl`` stops on a bad input: with an empty chain list it reports
``scan_order: no chain found`` and with ``SCAN_MAX_CHAIN=300`` it reports
``chain 0 would hold 309 flops, over 300``, both as ``FLW-9300``.

The fast timing view was written from the tree's database with
``flow/mcr/lane_views.tcl`` in a session of its own. The wrapper there
still drops the ``set_driving_cell`` line of the clock port, which the flow's
SDC writes per port. The views were not written from the final database.

The layout is in ``runs/mcr_lane_clock_2.png``.

What failed or went unchecked
-----------------------------

- Register clock slew at the typical corner (6 pins over 60 ps).
- Hold at the fast corner is +7.0 ps, short of the 10 ps that the flow
  keeps for flat timing at the top. Repair held 10 ps on the global routes,
  and the extracted parasitics took 3 ps of it, as in the earlier runs. The
  worst path runs from ``u_byte_select.fraction_l8[15]`` into
  ``out_fraction[15]`` on the leaf of 67 ps slew above.
- 2,637 of the 3,555 hold cells lie between an input port and its
  register (traced back from each hold cell through the others), since the
  budget counts the outside register's launch as 0 ps after the registers'
  mean. The other 918 are near the aim of a few hundred, the lane as a
  whole is not.
- The clock gates keep a tree of their own (design review, R21).
- The buffer beside the clock pin adds about 20 ps to the latency, and the
  wire from it to the roots of both trees about 35 ps more at the fast
  corner, so the mean register latency rose from 314.0 ps to 338.8 ps at
  the slow corner.
- Flat timing with the top was not run, since the top has not been placed
  on the new outline.

mcr_lane_scan_1: the lane with scan on its larger outline
=========================================================

This run took the lane from synthesis to GDS with scan and the flow's own
constraint mode, and then through a whole ``signoff run``. It ran with
the committed flow files (``flow/mcr_lane/*``, ``flow/scripts/scan_*.tcl``,
``constraints/mcr_lane.sdc``) but in a work folder of its own,
``build/lane_scan``, at the pinned 6 threads, while an earlier run without
scan (``mcr_lane_route_2``) still held ``build/mcr_lane``.

What changed against ``mcr_lane_route_2``:

- ``scan_swap.tcl`` turned all 5,523 flops into ``SDFHx1`` after the
  floorplan, and ``scan_stitch.tcl`` stitched them after global placement::

      scan_swap: swapped 5523 flops, scan_en now has 5588 loads
      scan_stitch: 5523 flops in 16 chains, 11398 um of chain wire

- The constraints are read in mode ``flow``: functional clock and budgets,
  ``scan_en`` free and its setup checks dropped, so that hold repair also
  covers the shift paths. Both sign-off modes hold ``scan_en`` constant.
- The outline grew from 137.538 x 103.68 um to 146.178 x 110.7 um, sized on
  the cell area after the clock tree (floorplan document, section Lane
  partition).

Figures, from the flow's logs and the own scripts::

    clock_repair: slow setup WNS 27.4 ps, hold WNS 23.3 ps
    clock_repair: fast setup WNS 229.0 ps, hold WNS 7.9 ps
    [INFO RSZ-0032] Inserted 5933 hold buffers.
    M2 ... M6 total usage 32.62%, overflow 0
    FIGURE utilization_pct 53.51      (after the clock tree)
    FIGURE slvt_pct 21.38

========================================= ================== ==================
item                                      ``mcr_lane_place_5`` this run
========================================= ================== ==================
outline (um)                              137.538 x 103.68   146.178 x 110.7
cells after synthesis                     36,304             36,304
utilization at placement                  52.9%              47.8%
utilization after the clock tree          not reached        53.5%
hold buffers after the tree               not reached        5,933
setup WNS after the tree, slow / fast     not reached        +27.4 / +229.0 ps
hold WNS after the tree, slow / fast      not reached        +23.3 / +7.9 ps
global routing overflow                   not reached        0 (usage 32.6%)
========================================= ================== ==================

The run without scan already needed 4,715 hold buffers (``mcr_lane_route_2``),
so scan adds about 1,200, where chains stitched by location cross from one
leaf of the tree to another (design review, R22).
The own scan shift simulation passes on the globally routed netlist
(``scan_shift_sim: PASS 16 chains, 5523 flops, 410 shift cycles``), and the
four-state reset simulation passes on it too (1,236 checks, no unknown
control output after reset).

Detailed routing took 2 hours 18 minutes on 6 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 13568.
    [INFO DRT-0199]   Number of violations = 2182.
    [INFO DRT-0199]   Number of violations = 1829.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The final report, read with the extracted SPEF at each corner::

    final: slow setup WNS    4.1 ps, TNS     0.0 ps, hold WNS   21.6 ps, register clock 278.8 to 330.5 ps
    final: fast setup WNS  221.9 ps, TNS     0.0 ps, hold WNS    4.7 ps, register clock 155.3 to 189.9 ps

Whole sign-off
--------------

``signoff run signoff/mcr_lane.toml -D results=build/lane_scan/orfs/results/asap7/mcr_lane/base``
passed gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions,
power, bench, coverage and mutants. Every row of those in the pending list
was then removed, and a second run with ``--record`` wrote
``runs/signoff.csv`` and ended OPEN with 24 checks passed. It missed::

    OPEN  clocks       fail slew/func/TT: 73.039 ps (at most 60), u_byte_select.out_fraction[15]$_DFF_P_/CLK; 7 of 5523 pins over
    OPEN  electrical   fail slew/func/SS: 5 pins over; worst place5698/A 0.3532 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 1.2869 % (at most 0.4), 9.01 mV at clkbuf_bank_11 (108.486, 108.54)
                       fail drop/VSS: 1.372 % (at most 0.4), 9.6 mV at clkbuf_bank_23 (80.946, 32.13)

=============================== ===================
figure                          sign-off
=============================== ===================
setup slack, func, SS / FF      +4.1 / +224.0 ps
hold slack, func, SS / FF       +24.2 / +4.7 ps
setup slack, shift, SS          +6,618 ps
clock latency, skew             305.5 ps, 51.7 ps
port skew                       23.3 ps
placed cells                    44,731
cell area                       6,060.6 um2
wire length                     297,760 um (M2 to M6)
power, workload                 149.6 mW (126.0 mW in macros)
IR drop                         1.37% (limit 0.4%)
=============================== ===================

The drop is worst at the bank clock buffers, in the middle of the bank rows,
where the grid is fed only from the lane's M6 pins at the die edge. The
macros' 126 mW is most of the lane's power. A denser M5 and M6 grid over the
bank rows is the next step; the lane's share of 0.4% may also be too small
for 16 macros at 2 mW and more. Not run: flat timing with the top, which has
no routed database (``mcr_route_1``).

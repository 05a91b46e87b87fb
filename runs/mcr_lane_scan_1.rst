mcr_lane_scan_1: the lane with scan on its larger outline
=========================================================

This run took the lane from synthesis through global routing and into
detailed routing with scan and the flow's own constraint mode. It ran with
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

Detailed routing was slow to converge: 13,568 violations after the first
pass, 2,182 after the second and about 1,800 in the third, at 20 to 45
minutes a pass. The violations were not located in this run. Not run: the
final report, GDS, parasitics and ``signoff run`` on this lane.

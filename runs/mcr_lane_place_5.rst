mcr_lane_place_5: the pipelined lane on the final outline
=========================================================

This run took the lane RTL with the 16-cycle pipeline (registered tag
compare, carry-save arithmetic with the final adds in stages of their own)
through ``make lane-place`` on the outline of ``mcr_lane_place_4``, with no
change to the flow. The checksum stamps reran synthesis, floorplan and
placement because the RTL had changed. The placed-design check and the own
checks gave::

    check_placed: 37330 cells, 3143 taps, SLVT 25.0% of cells
    check_placed: cell area 5063.8 um2 incl. taps, core 14074.3 um2, macros 4494.3 um2, blockages 0.0 um2
    check_placed: utilization 52.9% of the core less macros and blockages
    check_placed: setup WNS 137.4 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    FIGURE utilization_pct 52.86
    FIGURE slvt_pct 24.96
    floorplan_check: 866 ports on west, spread over 65.82 um
    floorplan_check: chains: not inserted

The outline still fits: the cell area grew by 1.6% and utilization by half a
point. The SLVT share rose from 19.1% to 25.0%, close to the 28% limit, since
the synthesis of the deeper arithmetic picked more SLVT cells. The next
timing repair should recover SLVT where the slack allows it.

================================ ================== ==================
item                             mcr_lane_place_4   this run
================================ ================== ==================
cells after synthesis            36,316             36,304
cells after placement, taps apart 37,305            37,330
utilization                      52.4%              52.9%
SLVT share of placed cells       19.1%              25.0%
setup WNS, slow corner (ps)      +112.1             +137.4
setup TNS (ps)                   0                  0
================================ ================== ==================

Not run: hold, the fast corner, the clock tree, routing and IR drop. Scan is
not inserted, so the floorplan check ran with ``SCAN_EXPECTED=0``. The
SRAM figures rest on the macro's typical-only timing view and are estimates.

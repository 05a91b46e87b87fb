mcr_route_14: the top with clock repeaters spread over rows
============================================================

This run rebuilt the top from the clock tree on the flow of commit
44060dc, which keeps the repeaters of parallel clock chains off one rail:
a repeater that stands within 3 um of another along a row moves two rows
up or down, in turn. Synthesis, floorplan and placement are those of
``mcr_route_13``.

Tree and drop
-------------

The repeaters of the chains to the store clock buffers now stand on
separate rows (``clkrep_88``, ``_103``, ``_118`` and ``_133`` at y 90.45 to
93.15 um where ``mcr_route_13`` had them within 0.54 um). The worst drop
moved from there to another row end of the logic column, at its east edge:

========================== ==================== ====================
item                       ``mcr_route_13``     this run
========================== ==================== ====================
worst VDD point            ``clkrep_133``       ``place8078``
                           (156.33, 91.53)      (173.99, 156.87)
static drop VDD            1.74%                1.67%
static drop VSS            1.57%                1.50%
========================== ==================== ====================

``place8078`` (a repair buffer) and ``clkbuf_4_13_0_clk_regs`` stand on the
last sites of a row that ends at the pin strip. The nearest M5 strap that
reaches the row's rails is 3.9 um away at x 170.37 um, because the next
one, at 175.77 um, stands over the strip, where no row runs. In
``mcr_route_13`` the same point read 1.65%, below the stacked repeaters.
The cause is the same at both edges of the column: a row end beside a
strip is fed over up to one strap pitch of 18 nm M1 and M2 rail. A strap
pair at each edge of the logic column, or strips whose edges meet the
strap pitch, would remove it; both change the grid and need a run from the
floorplan, which was not made.

Stages
------

::

    hold_buffers: 782 HB cells in the design
    route_fix: before corner=slow setup_wns_ns=0.0214 hold_wns_ns=-0.0241
    route_fix: before corner=fast setup_wns_ns=0.2031 hold_wns_ns=-0.0192
    route_fix: 109 cells new, resized or moved
    route_fix: 0 routing violations after the fix
    final: slow  setup WNS    23.5 ps, TNS      0.0 ps, hold WNS     0.5 ps
    final: fast  setup WNS   218.8 ps, TNS      0.0 ps, hold WNS     2.7 ps

Sign-off
--------

``signoff run signoff/mcr.toml --record`` with the pending row of the drop::

    PASS  electrical   13 of 13 items passed, 93 s
    PASS  slack        42 of 42 items passed, 94 s
    PASS  clocks       16 of 16 items passed, 260 s
    OPEN  ir           1 of 2 items passed, 389 s
            fail drop/VDD: 1.6694 % (at most 1.6), 11.7 mV at place8078 (173.988, 156.87) [open: ...]
    SIGNOFF OPEN mcr (not signed off): 28 passed; open: ir

========================== ====================
figure                     this run
========================== ====================
setup, slow corner         +27.5 ps
hold, fast corner          +2.6 ps
port skew, slow corner     39.8 ps (0 of 481 over)
register clock slew, TT    26.9 ps
worst slew                 306.0 ps (SS)
static drop VDD / VSS      1.67% / 1.50%
power, workload            667.1 mW
utilization                53.25%
HB hold cells              880
========================== ====================

Own scripts: scan shift (80 chains, 23,929 flops), four-state (3,218
checks), flat timing (slow corner setup +6.7 ps and hold +0.5 ps, fast
corner setup +218.8 ps and hold +2.7 ps), utilization 53.25%, SLVT 3.40%
and channel width 11.88 um pass.

ECO top and hand-off
--------------------

``make eco-top`` on this run, then ``signoff run signoff/mcr_eco.toml
--record``: SIGNOFF OPEN, 29 checks passing (frozen table and equivalence
among them), open only on the drop (1.67% VDD, 1.51% VSS). ``make
handoff`` of both revisions then passed: every chain of both levels
shifted, each mode SDC read back unchanged, and the lane views that it
wrote equal those that each revision's top was routed with.

The routed top is in ``runs/mcr_route_14.png``.

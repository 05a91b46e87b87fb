mcr_route_13: the top with chain ends at the clock mean and sized strips
=========================================================================

This run rebuilt the top from synthesis on the flow of commit e938a54, on
the lane of ``mcr_lane_v15_2``. Against ``mcr_route_12`` it changes four
things, each from the reading of that run's misses (``runs/mcr_route_12.rst``):

- the pin strips are sized from the routed cell area of ``mcr_route_12``
  (3,647 um2), 12.474 um wide in place of 13.662 um;
- each scan chain of the top starts and ends at the leaf nearest the mean
  clock arrival of its clock (``flow/scripts/scan_reorder.tcl``);
- the constraints drop the setup check from the scan inputs in ``func``;
- the fix stage repairs slew to 20% under the limit.

The bump rows of the drop analysis are centred on the die
(``signoff/mcr_power.toml``, unchanged layout).

Stages
------

::

    utilization_pct 49.0                  (placed, 6,755.1 um2 placeable)
    scan_reorder: chain 65 on clk, first flop 582.0 ps and last flop 581.7 ps against the mean of 588.5 ps
    scan_reorder: chain 71 on clk, first flop 594.2 ps and last flop 595.2 ps against the mean of 588.5 ps
    [INFO RSZ-0038] Inserted 227 buffers in 135 nets.
    hold_buffers: 774 HB cells in the design
    route_fix: before corner=slow setup_wns_ns=0.0207 hold_wns_ns=-0.0218
    route_fix: before corner=fast setup_wns_ns=0.2194 hold_wns_ns=-0.0197
    route_fix: 66 cells new, resized or moved
    route_fix: 0 routing violations after the fix
    route_fix: after corner=slow setup_wns_ns=0.0241 hold_wns_ns=0.0054
    route_fix: after corner=fast setup_wns_ns=0.2194 hold_wns_ns=0.0010

Every chain's first and last flops came within 7 ps of the mean at the
tree stage. Global routing had no overflow. The routed database missed
hold on four fill data registers behind ``axi_rdata`` (-21.8 ps at the slow
corner); the fix stage repaired them with hold cells and routed with no
violation.

Sign-off
--------

``signoff run signoff/mcr.toml --record`` on the checkout of commit c3fb9c6,
with the pending rows of f0c05c9::

    FAIL  electrical   13 of 14 items passed, 216 s
            fail pending/*: nothing fails under the pending row mcr:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 347 s
            fail pending/*: nothing fails under the pending row mcr:clocks: remove the row
    FAIL  ir           1 of 2 items passed, 455 s
            fail drop/VDD: 1.743 % (at most 1.6), 12.2 mV at clkrep_133 (156.33, 91.53)
    SIGNOFF FAIL mcr (not signed off): 26 passed; failed: ir, clocks, electrical

Port skew and slew now pass, and their pending rows are removed. The drop
fails on VDD (VSS reads 1.57%), at a place that ``mcr_route_12`` did not
show:

========================== ==================== ====================
figure                     ``mcr_route_12``     this run
========================== ==================== ====================
setup, slow corner         +3.2 ps              +16.0 ps
hold, fast corner          +1.7 ps              +2.4 ps
port skew, slow corner     54.7 ps (2 over)     28.2 ps (0 over)
slew, worst pin            324.8 ps (FF)        315.2 ps (SS)
static drop VDD / VSS      1.37% / 1.19% [#]_   1.74% / 1.57%
power, workload            667.1 mW             667.1 mW
utilization                57.40%               53.20%
SLVT                       3.35%                3.40%
hold cells                 799 HB               840 HB
flat timing, slow setup    -44.6 ps             +6.7 ps
flat timing, fast hold     +1.7 ps              +1.0 ps
========================== ==================== ====================

.. [#] with the bump rows centred, read after the run

Own scripts: scan shift (80 chains, 23,929 flops), four-state (3,218
checks), flat timing at both corners, utilization (53.20%), SLVT (3.40%)
and channel width (11.88 um) pass. Flat timing reads the top's written
constraints, which are the flow's, so ``scripts/flat_timing.tcl`` now
applies both settings by which ``func`` differs from them: ``scan_en`` at 0
and no setup check from the scan inputs. Before that change it read
-47.0 ps on the scan input into ``u_lane0``, the path that ``func`` no
longer checks.

Drop
----

The worst point is ``clkrep_133`` at the west edge of the spine's logic
column, the first site past the pin strip. Four BUFx12 repeaters,
``clkrep_88``, ``clkrep_103``, ``clkrep_118`` and ``clkrep_133``, stand
within 0.9 um of each other there, one from each of the chains that feed
the south store row's clock buffers (``clkbuf_store_4`` to ``_7``). The
chains run side by side through the blocked strip, and legalization moved
their repeaters to the same row end. The row's M1 and M2 rails are 18 nm
wide, and the nearest M5 strap that reaches them is 3.7 um away at x 159.57
um, because the one at 154.17 um stands over the strip, where no row runs.
The north row's chains did the same at the east edge (``clkrep_43`` to
``clkrep_73`` at x 173.34 um), which is where ``mcr_route_12`` had its
worst point. The local power within 10 um was lower than in
``mcr_route_12`` (1.08 mW against 1.41 mW), so the rail end, not the load,
sets the drop. The tree stage now moves a repeater that stands within 3 um
of another along a row two rows up or down, in turn (run ``mcr_route_14``).

ECO revision
------------

``make eco-top ECO_TOP_START=...`` on a copy of this run wrote the lane
views of the ECO lane (``mcr_lane_eco_4``) and the merged GDS. Its
sign-off, ``signoff run signoff/mcr_eco.toml --record`` with the pending
rows of this landing::

    PASS  frozen       3 of 3 items passed, 36 s
    OPEN  ir           1 of 2 items passed, 550 s
            fail drop/VDD: 1.7454 % (at most 1.6), 12.2 mV at clkrep_133 (156.33, 91.53) [open: ...]
    SIGNOFF OPEN mcr_eco (not signed off): 29 passed; open: ir

Setup, hold, port skew and power read as in the base (+16.0 ps, +2.4 ps,
28.2 ps, 667.7 mW), and the drop 1.75% (VDD) and 1.57% (VSS).

The routed top is in ``runs/mcr_route_13.png``.

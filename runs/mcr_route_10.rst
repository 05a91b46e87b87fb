mcr_route_10: the top on the signed-off lane's views
=====================================================

This run builds the top from synthesis on the views of the signed-off lane
``mcr_lane_clock_4`` (``make top-final``, four threads up to the tree and
eight from global routing), on the fixed outline of 330.102 x 258.12 um.
It took five attempts. Each stopped on a fault that the next one fixes in
the flow, and each restarted from the stage that the fix changed.

Flat timing of the previous top
-------------------------------

Before the first attempt was far along, ``scripts/flat_timing.sh`` ran on
the routed trial top ``mcr_route_9`` with the netlist and parasitics of the
signed-off lane. It failed at both corners::

    FIGURE flat_setup_slack_clk_ns_slow -0.1696
    FIGURE flat_hold_slack_clk_ns_fast -0.0071
    u_lane0/u_byte_select.out_voxel[66]$_DFF_P_/SI  -169.62 (VIOLATED)
    u_lane3/control_l1[105]$_DFF_P_/D                 -7.11 (VIOLATED)

Two faults of the lane views caused the misses, and the top's own sign-off,
which reads those views, saw neither.

* Slew. The timing model that ``write_timing_model`` writes has no slew
  limit on its inputs, and a library default is not applied to them. The
  top's repair and sign-off therefore left its nets into the lanes
  unchecked: 300 lane pins were over 320 ps at the slow corner, up to
  1,035 ps on ``u_lane0/scan_in[1]``, a 210 um wire from one BUFx12f. Inside
  the lane that slew reached the scan-in buffer as 1,157 ps, and the chain's
  first flop missed setup by 170 ps. ``lane_views.tcl`` now writes
  ``max_transition : 320`` (the standard cells' ``default_max_transition``)
  on each of the 835 inputs; 401 lane pins of ``mcr_route_9`` then read
  over the limit.
* Derate. The views hold the lanes' paths without the lanes' own 5%
  derates. At ``u_lane3/bc_ctrl[105]`` the view gave +10.9 ps of hold at the
  fast corner where flat timing read -7.1 ps at the register behind it. The
  top's constraints now give the lane clock pins 26 ps of hold uncertainty
  (8 ps and the 18 ps difference); with it the view reads -7.1 ps there
  too. Flat timing ignores the setting, since the lane pins are
  hierarchical there.

Attempts
--------

========= ==================== ==================================================
attempt   stopped at           cause, and the change that followed
========= ==================== ==================================================
1         detailed routing     stopped by hand once flat timing of ``mcr_route_9``
                               showed the two view faults above
2         global routing       GRT-0232: two gcells of the east arm over by one at
                               x 210 um after 629 hold buffers on fill data inputs;
                               the lanes' registers still 100 ps after the top's
3         global routing       the tree stage of ``mcr_cts_5`` (lanes on time);
                               the incremental route after the slew repair ran 45
                               minutes without ending (stopped by hand)
4         global routing       M2 derated by 15% instead of 25% in the east arm:
                               GRT-0232 again, now on eight gcells at x 205 to
                               210 um and over the lane edges beside them
5         running              a soft blockage keeps the spine's logic out of the
                               first 30 um of the east arm in global placement
========= ==================== ==================================================

The east arm carries the 160 scan nets and the output stream from the east
edge to the spine, beside the pass-through stages. In attempts 2 to 4 the
miss arbiter and the collector spilled into its entrance at 72 to 83% cell
density, and once the lane pins had a slew limit, the slew repair put
buffers on the long scan nets there. With the soft blockage the entrance
holds about 20% (the pass-through stacks), and the spilled logic sits from
x 220 um on at up to 81%.

Attempt 5
---------

Placement::

    mcr: east arm entrance x 186.786 to 216.786 um kept free of the spine's logic in global placement
    cells 23534
    utilization_pct 52.2
    wns_clk_ps 64.2
    [INFO RSZ-0038] Inserted 233 buffers in 108 nets.

Clock tree (the form of ``mcr_cts_5``)::

    clock_repair: tree branches at net10516, driven by wire10517 at 120.4 ps, 2 loads
    clock_repair: 4 delay buffers, registers on clk at a mean of 552.9 ps, lane registers at 549.5 ps
    clock_repair: 836 port registers, 0 more than 46.9 ps off the mean in this session
    [INFO RSZ-0032] Inserted 626 hold buffers.
    worst slack max 22.45
    worst slack min 9.96

Global routing ended without overflow (20.37% of the resources, 595,089
um). Its repair inserted 384 slew buffers on 212 nets and 905 hold buffers
in 33 minutes, on 813 endpoints under the 10 ps margin (worst -21.7 ps,
``u_miss_arbiter.req_credit[0]`` on its scan input)::

    [INFO RSZ-0032] Inserted 905 hold buffers.
    Took 16 seconds: global_route -end_incremental ... congestion_post_repair_timing.rpt

Detailed routing went from 15,053 violations after the first iteration to
10 after about ten, and to one by the twelfth, which it kept through the
sixtieth (about 2 h 25 min at eight threads)::

    violation type: Metal Spacing
        srcs: net:net1016 net:VSS
        bbox = (305.5680, 135.2100) - (305.6140, 238.5030) on Layer M7

``net1016`` runs from the input buffer of a pass-through bit in the north
rows (``input1017``, x 304.668 um) to a hold buffer that the global-routing
repair put on that bit in the east arm (``hold11700``, x 305.316 um). Its M7
wire over lane 1 therefore lies on the track beside the VSS strap at
x 305.614 um, which the pass-through pins are kept off. The routed repair
keeps the pass-through as routed, so ``route_repair.tcl`` now frees a
pass-through net that a kept marker names, and leaves the lanes and macros
out of a marker's neighbours.

Detailed routing ended on that one marker after its 64 iterations (about
2 h 27 min). The routed repair then read, on its own extraction::

    route_repair: before corner=slow setup_wns_ns=0.0096 setup_tns_ns=0.0000 hold_wns_ns=-0.0056 hold_tns_ns=-0.0056
    route_repair: before corner=fast setup_wns_ns=0.2309 setup_tns_ns=0.0000 hold_wns_ns=-0.0032 hold_tns_ns=-0.0143
    route_repair: before max_slew_violations=1 max_cap_violations=0
    route_repair: clock leaf clkbuf_leaf_31_clk_regs, 12 registers at 652.4 against the mean of 562.9 on clk, 124 um from its parent clkbuf_4_13_0_clk_regs
    route_repair: 242 cells new or changed, 0 removed
    route_repair: 4223 nets to route again

Twenty-one clock leaves hung 80 to 142 um from their parents
``clkbuf_4_12_0_clk_regs`` and ``clkbuf_4_13_0_clk_regs`` clock their
registers 46 to 91 ps after the mean, and the repair drives each from a new
buffer beside an earlier ancestor.

Routed repair
-------------

The repair inserted 98 hold buffers and the 21 leaf drivers, and routed
4,223 nets again, the changed cells' nets with those of every cell beside
them. Its routing went from 12,730 markers after the first iteration to 4
after the tenth (72 minutes), and its two marker rounds freed 348 and 382
nets around the markers and ended on 6 and then 12. ``net1016`` kept its
marker through both rounds, since freeing a net leaves its global route, and
the others lay in a cluster of the command decoder at x 159 to 163 um, y 185
to 195 um, beside the M2 to M4 supply vias. The result was far worse than
the database it started from::

    route_repair: after corner=slow setup_wns_ns=-0.2716 setup_tns_ns=-51.9464 hold_wns_ns=-0.4031 hold_tns_ns=-13.5225
    route_repair: after corner=fast setup_wns_ns=0.0757 setup_tns_ns=0.0000 hold_wns_ns=-0.3698 hold_tns_ns=-15.9212
    route_repair: clock leaf clkbuf_leaf_11_clk_regs registers at 1002.3 after the repair
    route_repair: done in 199.4 min

Eleven of the new leaf drivers stand beside ``clkbuf_2_3_0_clk_regs`` at x
240 um and drive leaves at x 160 to 171 um, about 140 um away. The global
router took five of those nets around the congested spine over 496 to 576
um, and their registers were clocked 940 to 1,002 ps, against 563 ps
planned. The plan assumed a direct wire.

======================== ==================== ====================
figure (flow extraction) before the repair     after the repair
======================== ==================== ====================
setup slack, SS          +9.6 ps              -271.6 ps
hold slack, SS / FF      -5.6 / -3.2 ps       -403.1 / -369.8 ps
slew violations          1 (0.3 ps)           6
router markers           1                    12
======================== ==================== ====================

The repair's database was set aside. The flow now passes the routed
database through the repair unchanged (``MCR_ROUTE_REPAIR_SKIP`` is 1 in
``flow/mcr.mk``), and a new stage, ``route_fix.tcl``, repairs the few misses
of the routed database and its markers. It moves the cells of a pass-through
net that a marker pairs with an M7 supply strap 1 um away from the strap
(``hold11700`` and ``input1017`` here), repairs slew without the x2 to x4
buffers and hold to 3 ps with the clock leaves left as the tree made them,
legalizes only the changed cells, runs an incremental global route for
their nets and the nets at every marker, and routes in detail with up to
20 iterations. For this run the stage started from ``5_4_routed.odb``
(copied by hand as its input, with the router's marker report), which is
what the flow now gives it. It changed 58 cells and freed 117 nets::

    route_fix: before corner=slow setup_wns_ns=0.0096 hold_wns_ns=-0.0056
    route_fix: before corner=fast setup_wns_ns=0.2309 hold_wns_ns=-0.0032
    route_fix: hold11700 on net1016 moved -1.0 um from the M7 strap at 305.591 um
    route_fix: 58 cells new, resized or moved
    route_fix: 117 nets freed

Its detailed routing went from 707 markers after the first iteration to 5
by the fifth, each of the first two iterations taking about 13 minutes over
the whole die and each later one about 5 minutes.
It ended with one marker, the same M7 spacing of ``net1016`` beside the VSS
strap: the router jogged on M6 from the moved cells back to the track at x
305.552 um. Timing after the stage, on the flow's extraction::

    route_fix: after corner=slow setup_wns_ns=0.0093 hold_wns_ns=0.0090
    route_fix: after corner=fast setup_wns_ns=0.2304 hold_wns_ns=0.0031
    route_fix: after max_slew_violations=0 max_cap_violations=0

The stage now blocks the M7 track beside the strap along the marker instead
of moving the cells. That form, run on a copy of the build from the same
input (commit 4548c32), changed 56 cells, freed 116 nets and ended with no
marker and the same timing::

    route_fix: M7 track blocked from 305.536 to 305.6140 um, 135.2100 to 238.5030 um, beside the strap of the marker on net:net1016 net:VSS
    route_fix: 0 routing violations after the fix
    route_fix: after corner=slow setup_wns_ns=0.0093 hold_wns_ns=0.0090
    route_fix: after corner=fast setup_wns_ns=0.2304 hold_wns_ns=0.0031

On that copy's final database the sign-off's routing, DRC and LVS checks pass
(``--only routing,drc,lvs``; routing fails only on the pending row that no
longer matches). The whole sign-off below ran on the database of the first
form.

Sign-off
--------

The whole ``signoff run`` of the final database (commit 4548c32) gave
SIGNOFF FAIL::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  clocks       11 of 16 items passed
    FAIL  equiv        5 of 6 items passed
            fail registers: 17 of 4121 registers' next states differ from the synthesised netlist: u_fill_master.addr[10], ...
    FAIL  gatesim      12 of 24 items passed
    FAIL  routing      4 of 5 items passed
    FAIL  levels       0 of 1 items passed
            fail mcr_lane: no run of its own has judged this GDS
    figures: ... setup_slack_ns=0.009288 hold_slack_ns=0.003111 ...
    SIGNOFF FAIL mcr (not signed off): 21 passed; failed: gatesim, equiv, rtl, routing, power, ir, levels; open: clocks

The 17 registers are the fill master's address adder (``addr[9]`` to
``addr[24]`` and ``carry``). A structural comparison of the registers' fan-in
cones, run by hand on the databases of the stages (not kept in the
repository), found them changed first in the tree stage: a net that ``u_fill_master.brick_base[0]`` drove after placement was
driven by ``u_grid_sequencer.face[160]`` after it. The repair buffer
``wire10495`` on ``brick_base[0]``'s output drives both the adder's inputs
and the buffer on the way to a scan output, and the scan reorder, which
moves the scan output's path to the chain's new last flop, took the input
of that shared buffer. ``scan_reorder.tcl`` now moves the input of the
first buffer, seen from the port, that leads to the port alone, and stops
when a moved pin drives anything else or any other input changes its net.
With that version the tree stage, run again on this placement in a copy of
the build, left all 4,185 registers' cones as placement had them. The same
stage with the former choice of pin and the new checks stops as it should::

    [ERROR FLW-9307] scan_reorder: wire10495 on the way to a scan output also drives 3 other inputs The
sign-off's equivalence check has not run on a top built with it. Gate-level
simulation, the RTL comparison, power and IR failed from the same fault.

Port skew (83.4 ps at SS on five command decoder port registers) and the
clock slew of one register pin (83.6 ps at TT) come from the leaves that
the tree builder hung far from their parents, which the flow no longer
moves after routing. ``levels`` failed because the lane's own sign-off run
in the build folder predates this commit's bench.

Own scripts on the final database::

    scan_shift_sim: PASS 80 chains, 23929 flops, 374 shift cycles
    four_state: PASS mcr: 3218 checks, no unknown control output after reset
    flat_timing: PASS slow (propagated clocks): setup 0.0093 ns, hold 0.0090 ns, limit 0 each, every net annotated
    flat_timing: PASS fast (propagated clocks): setup 0.2304 ns, hold 0.0031 ns, limit 0 each, every net annotated
    utilization: FAIL 57.69% is outside 54.0% +/- 3.0 points
    slvt_share: PASS 765 of 23802 cells are SLVT, 3.21% within 28.0%
    channel_width: PASS 2 channels within 12.0 um

The scan shift simulation passes although the function is wrong, since it
checks the chains alone. The layout picture is ``mcr_route_10.png``.

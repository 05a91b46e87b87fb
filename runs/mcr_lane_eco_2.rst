mcr_lane_eco_2: the lane ECO routed on the re-frozen lane
=========================================================

This run copied the ECO revision's stall cone into the routed lane of
``mcr_lane_clock_2`` (the re-frozen RTL on its 140.778 x 106.38 um outline),
routed it to zero violations, streamed the GDS and ran the whole sign-off.
It ran with ``make eco-lane`` at 4 threads, with ``ECO_START`` set to that
run's results folder. The final lane with the six moved clock pins of
``u_byte_select`` was not available, so the ECO starts from the lane that
still misses the register clock slew there.

Placement
---------

The patched RTL was synthesized as before (32,804 cells), and the cone of
``u_read_control.fill_collision`` is the same 98 cells as in
``mcr_lane_eco_1``. On this lane ``write_valid`` reaches five stall gate
inputs. The script now takes out all the fill before it places the new
cells, pads the new cells by one site on each side while the old cells are
locked, and stops if a new cell abuts an old one::

    eco: 99 cells added, 5 stall inputs rewired
    eco: 41378 fill cells taken out before placement and routing
    eco: new cells stand at least 1 sites from the old cells of their rows (closest: eco_stall_0 and _57233_)
    eco: 99 cells added, 0 moved, 0 removed, 99 changed against a limit of 300
    eco: 171 nets to route again
    eco: 114 untouched nets end on a gcell line inside a pin, their wires freed

With the padding set to zero in a scratch copy, the same check stopped the
run::

    Error: eco_place.tcl, 354 eco: a new cell abuts an old one (eco_stall_0 and _57233_)

The refill placed 41,427 fill cells after routing.

Pin access
----------

The first two attempts on this lane stopped in the router's first pass,
once with the fill kept and once with it taken out::

    [ERROR DRT-1231] Pin u_queue.g_entry\[3\].entry\[14\]$_DFF_P_/SE does not have access point

The flop stands 32 um from the nearest new cell, and its net
(``net5998``, the scan enable) was not touched. Its base wire reaches the M2 shape of the SE pin
through a via at x 47.853 um and then runs on along the pin from x
47.880 um, which is exactly a gcell line (84 x 0.570 um). The router's
first passes visit every tile of the lane. The tile whose west edge lies on
that line finds the pin through the wire end on its edge, but the pin's
access point lies in the tile to the west, and the router stops. The
pin-access figures were the same with and without the fill (11,736 points
generated, no pin without a point), so the fill was not the cause. The
scan pins lost in ``mcr_lane_eco_1`` were probably hit in the same way,
which was not checked on the old database.

The script now destroys, before the router starts, the wire of every
untouched net that ends on a gcell line inside one of its own pins (114
nets here, ``net5998`` among them). The retry on DRT-1231 stays in place,
and was not needed.

Routing and final stage
-----------------------

Detailed routing took 1 h 07 min, and ``make eco-lane`` 75 min in all::

    [INFO DRT-0199]   Number of violations = 2029.
    [INFO DRT-0199]   Number of violations = 615.
    [INFO DRT-0199]   Number of violations = 545.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The first three passes leave every routed net in place and route only the
freed ones. Their 145 M1 spacing errors stayed until the fourth pass, the
first that may rip up old nets. The script wrote ``6_final.odb``, ``.def``,
``.v``, ``.sdc`` and ``.spef`` as the base flow's final stage names them,
and the flow's ``do-gds`` streamed ``6_final.gds`` from the DEF.

Whole sign-off
--------------

``signoff run signoff/mcr_lane_eco.toml -j 4 -D eco_results=/var/cache/wt-eco/mcr_lane_eco/results/asap7/mcr_lane/eco --out /var/cache/wt-eco/so_eco_lane``
took 22 minutes. It passed 26 checks, among them equiv, rtl, frozen
(99 added, none moved, resized or removed, 656 nets rerouted), drc, lvs,
bench, gatesim and goals (``eco_cells_changed`` 99), and failed three::

    FAIL  slack        35 of 36 items passed, 221 s
            fail setup/func/SS: -0.22374 ns (at least 0), u_cache.read_address[52]$_DFF_P_/QN to u_cache.victim[12]$_DFF_P_/D; 75 of 11219 endpoints miss, by 7.324 ns in all
    FAIL  clocks       8 of 10 items passed, 716 s
            fail slew/func/TT: 67.375 ps (at most 60), u_byte_select.out_fraction[15]$_DFF_P_/CLK; 6 of 4938 pins over
            fail slew/shift/TT: 67.375 ps (at most 60), u_byte_select.out_fraction[15]$_DFF_P_/CLK; 6 of 4938 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mcr_lane_eco: run once with --record, and commit it
    SIGNOFF FAIL mcr_lane_eco (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, antenna, rebuilt, levels, faults

The setup miss is the ECO's own logic. The worst path leaves
``read_address[52]`` at 0.516 ns, passes seven new cells (an XOR2, OR4, two
AND4, OR3 and two inverters) and reaches the rewired stall gate ``_34819_``
at 0.826 ns. From there the base logic to ``victim[12]`` takes another
0.584 ns against a required time of 1.186 ns, so the stall term must arrive
within 86 ps of the register's output, and the compare alone takes 310 ps.
Placing and sizing the cone will not close that. Without the two
inverters it is still five gate levels, and its first XOR takes 81 ps. The stall term has to
come from a register, for example by computing the collision a cycle
earlier in the RTL, which is a change to the ECO revision itself.

The clock slew failure is the base lane's (``mcr_lane_clock_2``), on the
leaf that the final lane changes. ``record`` has no row for the ECO lane,
and none was written, since the lane does not pass.

========================== ==================== ========================
figure                     ``mcr_lane_clock_2`` this run
========================== ==================== ========================
cells after synthesis      32,554               32,788
placed cells (taps apart)  38,635               38,734
cell area (sign-off)       5,290.5 um2          5,304.2 um2
wire length                275,195 um           277,969 um
vias                       407,236              410,382
setup slack, SS            +33.7 ps             -223.7 ps (75 endpoints)
setup slack, TT            +156.5 ps            +118.8 ps
hold slack, FF / TT        +7.0 ps / +16.4 ps   +7.4 ps / +16.4 ps
clock latency, skew        338.8 ps, 59.0 ps    339.3 ps, 59.4 ps
register clock slew, TT    67.4 ps (6 over)     67.4 ps (6 over)
static drop                0.34%                0.34%
power, workload            146.7 mW             146.8 mW
workload cycles            7,073                7,043
DRC markers in stock rules 21,757               21,867
detailed routing           1 h 32 min           1 h 07 min
========================== ==================== ========================

What failed or went unchecked
-----------------------------

- Setup at the slow corner (-223.7 ps on 75 endpoints), which needs a
  registered stall term in the ECO's RTL.
- Register clock slew at the typical corner, from the base lane. The ECO
  was not run on the final lane with the six moved clock pins.
- The ``record`` check has no row for ``mcr_lane_eco``.
- Whether the one-site padding was needed was not measured. The 145 M1
  spacing errors of the first passes appeared with it too.
- ``eco_cells.rpt`` gives 101 rerouted nets, which counts the 99 new cells
  and the two nets that lost stall inputs, before any net is freed. The log's 171 and the 114
  freed untouched nets are the figures of this run.
- ``make eco-top`` and the top's ECO sign-off were not run.

mcr_lane_scan_2: channel straps, leaf buffers and slew margin
=============================================================

This run took the lane of ``mcr_lane_scan_1`` from its floorplan to GDS again
and through a whole ``signoff run``, to close the three checks that the first
run left open: static drop, register clock slew and pin slew. Synthesis was
not repeated. The outline, core, pins, M6 straps, bank placement, scan, the
tree scheme and the setup and hold margins are unchanged. The run used its
own work folder, ``build/lane_v2``, with the committed flow files and 6
threads.

Static drop
-----------

The first run dropped 9.0 mV on VDD and 9.6 mV on VSS against the lane's
2.8 mV (0.4% of 0.7 V)::

    fail drop/VDD: 1.2869 % (at most 0.4), 9.01 mV at clkbuf_bank_11 (108.486, 108.54)
    fail drop/VSS: 1.372 % (at most 0.4), 9.6 mV at clkbuf_bank_23 (80.946, 32.13)

About 500 nodes of each rail were over 2.8 mV, all in the bank pin channels
beside the bank rows. The core M5 straps that fall inside the 0.5 um grid
halo of a bank are cut, so each 10.8 um channel kept one pair over the bank
rows, and the bank clock buffers (two BUFx12 of 19 uW each on one rail) drew
through up to 4 um of M1 and M2 rail. ``flow/mcr_lane/pdn.tcl`` now finds the
four channels from the mirrored banks and adds M5 pairs every 1.8 um across
each of them, full height, tied to M2 and M6 like the core straps (16 pairs).
Elsewhere the drop was already under 2.3 mV.

The grid was judged before detailed routing with ``analyze_power_grid`` on
the placed databases, with the instance powers of the first run's workload
(by name, or by the master's mean for new cells) and the M6 pins as sources.
On the first run's layout it reproduced sign-off exactly:

==================================================== ============ ============
database and grid                                    VDD          VSS
==================================================== ============ ============
``mcr_lane_scan_1`` routed, old grid                  9.01 mV      9.60 mV
``mcr_lane_scan_1`` routed, channel straps            1.97 mV      2.23 mV
this run, global route                                2.19 mV      2.36 mV
this run, sign-off                                    2.19 mV      2.11 mV
==================================================== ============ ============

Register clock slew
-------------------

The seven registers over 60 ps at the typical corner (``out_fraction[12]``
to ``[15]`` and three of ``out_weight`` in ``u_byte_select``) hung on the leaf
``clknet_4_0__leaf_u_byte_select.clk_l9``. Its BUFx12 stood at (100.5, 27.0)
in the third channel, and the registers at x 79 in the second, across two
banks. The tree builder had put the leaf buffer at its branch point over the
banks, and legalizing moved it 33 um from its registers. The leaf wire of
15.2 fF took the slew from 16 ps at the buffer to 73 ps at the registers.

``clock_repair.tcl`` now moves every leaf buffer that stands more than 20 um
from the centre of its registers next to the register nearest that centre,
with its dummy loads, before the banks are hung on the tree. The longer wire
then feeds a single buffer input. In this run::

    clock_repair: clkbuf_4_1__f_u_byte_select.clk_l9 stood 39.6 um from its 8 registers, moved next to u_byte_select.out_weight\[2\]$_DFF_P_
    clock_repair: 6 leaf buffers moved
    slew/func/TT pass 44.998 ps (at most 60), u_byte_select.byte_l8[4]$_DFF_P_/CLK; 0 of 5523 pins over

The rule is geometric, so it holds at every corner. The worst pin is now on
``clknet_2_2_0_u_byte_select.clk_l8``, a leaf whose ten registers spread over
about 60 um around its buffer.

Pin slew
--------

The five pins over 320 ps at the slow corner were on one net, ``_00957_``,
driven by the QN of the scan flop ``u_byte_select.out_fraction[13]`` (SDFHx1)
in the second channel, with its loads (``place5698``, ``_45239_``) in the
third. The routed wire detoured around the banks to 23.9 fF. Another 140
pins had routed between 256 and 320 ps, since repair brought them only to
the limit. ``route_prepare.tcl`` (before global routing) now repairs slew
20% under the limit with the global routes' parasitics, which buffered 22
nets (48 buffers) where the first run buffered 3. ``final_repair.tcl``
(before the final report) extracts the routed lane, and if any pin is over
the limit at any corner it repairs it with buffers and routes the touched
nets again. Here it found none::

    final_repair: 0 pins over the slew limit after routing
    slew/func/SS pass 0 pins over; worst _33646_/A 0.2836 ns (at most 0.32)

Results
-------

Detailed routing converged clean in 2 h 32 min (13,568, 2,182, 1,829, 72
and 0 violations in the first run; 15,982, 2,594, 2,211, 79, 17, 13 and 0
here). The extra via stacks in the channels cost about 14 minutes.

::

    final: slow setup WNS   19.3 ps, TNS     0.0 ps, hold WNS   22.7 ps, TNS     0.0 ps, register clock 285.6 to 352.3 ps, mean 314.0 ps
    final: fast setup WNS  227.7 ps, TNS     0.0 ps, hold WNS    5.7 ps, TNS     0.0 ps, register clock 157.2 to 197.2 ps, mean 176.0 ps

========================================= ================== ==================
item                                      ``mcr_lane_scan_1`` this run
========================================= ================== ==================
setup slack, sign-off, SS                 +4.1 ps            +19.3 ps
hold slack, sign-off, FF                  +4.7 ps            +5.8 ps
static drop, VDD / VSS                    1.29% / 1.37%      0.31% / 0.30%
register clock slew, TT                   73.0 ps (7 over)   45.0 ps (0 over)
pin slew, SS                              353.2 ps (5 over)  283.6 ps (0 over)
hold buffers, tree / global route         5,933 / 127        5,883 / 122
slew buffers at global route              5                  48
standard-cell utilization (flow)          53.6%              53.7%
global route usage, overflow              32.6%, 0           34.0%, 0
router and deck markers                   0 / 0              0 / 0
detailed routing                          2 h 18 min         2 h 32 min
========================================= ================== ==================

The whole ``signoff run`` (``-D results=build/lane_v2/orfs/results/asap7/mcr_lane/base``)
passed 25 checks, ``ir``, ``clocks`` and ``electrical`` among their items, and
ended FAIL only because their rows still stand in the pending list::

    fail pending/*: nothing fails under the pending row mcr_lane:ir: remove the row
    SIGNOFF FAIL mcr_lane (not signed off): 25 passed; failed: ir, clocks, electrical

With the three rows removed, the whole run was made again with ``--record``
(``signoff run signoff/mcr_lane.toml -j 4 -D results=build/lane_v2/orfs/results/asap7/mcr_lane/base --record``)
and signed the lane off; its figures are in ``runs/signoff.csv``::

    SIGNOFF PASS mcr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The SLVT share of the final database is 21.34% (9,541 of 44,703 cells,
``scripts/slvt_share.tcl``).

Cell area is 6,065.4 um2 (44,703 placed cells), wire length 302,668 um and
power 149.6 mW. The own checks pass on the final database::

    scan_shift_sim: PASS 16 chains, 5523 flops, 410 shift cycles
    four_state: PASS mcr_lane: 1236 checks, no unknown control output after reset
    utilization: PASS 53.65% within 52.0% +/- 3.0 points
    floorplan_check: PASS mcr_lane

The layout is in ``runs/mcr_lane_v2.png``.

What failed or went unchecked
-----------------------------

The first final stage of this run extracted the lane inside the flow's own
session, before the final database and DEF were written. Extraction dropped
the router's patches, and sign-off read 14,428 ``Min_Area`` markers on M2,
thousands of corner-spacing markers and five M2 patches missing from the
GDS. ``final_repair.tcl`` now extracts in a session of its own, and the
final stage was run again from ``6_1_fill.odb``. The figures above are from
that second final stage.

The repair branch of ``final_repair.tcl`` did not run here. A trial on the
first run's final database repaired its five pins with 6 buffers in 6 nets
and took 11 nets into incremental global routing. It was stopped in
detailed routing to stay within 6 threads, and it ran the earlier
extraction inside the flow's session, so the branch is untested past
legalizing.

The drop margin is 0.6 mV, and the worst nodes are now clock buffers in the
port strip and under the bank rows, away from the channels. Flat timing with
the top was not run, since the top has no routed database.

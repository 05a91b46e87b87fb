mcr_eco_1: the top's ECO revision on mcr_route_12, a trial
==========================================================

``make eco-top`` was run for the first time, on a copy of the routed top of
``mcr_route_12`` (``ECO_TOP_START`` pointing at it) and the ECO lane of
``mcr_lane_eco_4``, then ``signoff run signoff/mcr_eco.toml`` (flow and
configuration of commit f0c05c9, with the constraints that drop the scan
inputs' setup check in ``func``). The top's database is carried over as
routed. The stage writes the lane views from the ECO lane, checks that its
abstract equals the base lane's, and streams the GDS again with the ECO
lane's.

The first attempt stopped in the GDS merge, because the ``eco`` variant's
log folder did not exist for ``tee``::

    tee: /work/main/build/mcr_eco/logs/asap7/mcr/eco/6_1_merge.log: No such file or directory
    make[2]: *** [Makefile:681: do-gds-merged] Error 1

``flow/eco.mk`` now makes that folder and the reports folder, and the
second attempt wrote ``6_final.gds``.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 51 s
    FAIL  crossings    3 of 4 items passed, 46 s
            fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63] (asynchronous) to u_lane3.scan_in[15] (clk).
    FAIL  electrical   11 of 13 items passed, 316 s
            fail slew/func/FF: 5 pins over; worst u_bus_pipe.out_data[229]$_DFF_P_/SE 0.3248 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 611 s
    PASS  ir           2 of 2 items passed, 525 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mcr_eco: run once with --record, and commit it
    SIGNOFF FAIL mcr_eco (not signed off): 28 passed; failed: crossings, electrical, record

The frozen table holds (no change of ports, netlist or clock tree) and the
ECO netlist is proved equal to its synthesized netlist. The port skew
passes (29.5 ps at the slow corner on 477 port registers): with no setup
check from the scan inputs in ``func``, the first flops of the top's chains
are no longer port registers. The drop reads 1.37% (VDD) and 1.19% (VSS)
with the bump rows centred on the die.

Causes and fixes:

- crossings: with their setup check dropped in ``func``, the command takes
  the scan inputs as asynchronous, and the 64 that enter lanes reach a
  block pin, where it cannot see the SI pin behind it. Both top
  configurations now list them as a static crossing in ``func``, with the
  reason. ``--only crossings`` then passes (5 of 5), the entry printed as
  not verified.
- electrical: the fast-corner slew on the scan enable net of the east arm
  is that of ``mcr_route_12`` itself; the fix stage now repairs slew with a
  margin (run ``mcr_route_13``).
- record: a first run with ``--record`` is needed; it is left for the
  top that closes the other items.

mcr_route_16: both levels rebuilt for the fill port and reset repairs and scan_en timing
=========================================================================================

This run rebuilt every level from an empty ``build/`` with ``make signoff
SIGNOFF_FLAGS=--record`` on the inputs of commit 6daf0f6, from 17:04 to 22:38 UTC
(the lane to GDS by ``make lane-final`` first). Its own-scripts branch
failed (below) and was run again by hand after the fix of the four-state
testbench; every sign-off branch passed. It carries three repairs of
the top's RTL and one of the constraints at both levels. The lane's RTL is
unchanged.

Faults and repairs
------------------

Stray R beat before its AR handshake. The miss arbiter counted a burst as
issued when the fill master took its brick, four cycles before the address
left the AR slice, so the fill master took any R beat as beat 0 of that
burst from then on. One stray beat taken 23 to 28 edges after a tile's last
word, with ``axi_arready`` low, was installed and shifted every later beat
of the fill by one place (164 wrong samples in the bench's sweep). A burst
now counts from its AR handshake at the pins, registered once
(``ar_issued`` in ``mcr``).

Beats taken while the fill master is in reset. ``axi_rready`` followed the
first synchronizer stage and rose at the second edge after ``rst_n`` rose,
while the fill master stays in reset up to the fifth, so a beat taken at the
third to fifth edge was lost with no ``status_fill_error``. It now rises from
a register of the core reset at the fifth edge, and still falls at once with
``rst_n``.

Command word taken at the edge of the slice's reset. Each register slice's
ready toward its sender shared the reset of its entries, so ``cmd_ready``
took a word at the third edge after ``rst_n`` fell, the edge at which the
slice was cleared. The ready is now the slice's flag gated by ``rst``, so it
drops a cycle before the entries clear (``cmd_ready`` falls at the second
edge). The AR and output slices' readies toward the fill master and the
collector follow the same rule. ``out_tvalid`` and ``axi_arvalid`` are
unchanged at the ports.

``scan_en`` untimed. Both sign-off modes held ``scan_en`` by case analysis
at both levels, so its paths into every SE pin and clock gate test enable
were timed nowhere, and the hand-off SDCs carried it as a constant. Mode
``shift`` now leaves it free with the shift budget (3.0 ns input delay, 0
ns minimum, from ``clk``). The lane views were written from the
constraints that the lane's flow wrote (mode ``flow``), where ``scan_en``
has no setup check, so they held no setup arc for it. They are now written
from ``constraints/mcr_lane.sdc`` in mode ``shift``. On the routed lane the
slow view of each way differs only by the new arc (1,850.2 ps rise,
1,777.4 ps fall) and by 0.0002 ps in two values, and the abstracts and the
register clock mean (362.2 ps) are equal.

Bench
-----

The bench was extended from the interface specification's new statements
(commit 6daf0f6). On the RTL before the repairs (commit bc36311) every run
fails at the new reset edges, ``fill_error`` gives wrong samples from stray
beats 23 to 28 edges after a tile's last word, and ``resets`` loses a beat
offered from the third, fourth or fifth edge after the release with no
status. On this RTL all twelve runs pass in 12.9 s of simulation.

Lane
----

``mcr_lane_v15_3`` is the lane rebuilt from the same RTL, flow and
configuration as ``mcr_lane_v15_2``, with the new shift constraints. Every
layout figure of its sign-off equals that of ``mcr_lane_v15_2`` (cell area
5,177.6 um2, wire length 258,878 um, 145.99 mW, setup +6.7 ps, hold +3.9
ps); only the timed endpoints rose, from 22,526 to 27,527, with the SE pins.
``signoff run signoff/mcr_lane.toml --record``::

    SIGNOFF PASS mcr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``scan_en`` in mode ``shift``, worst of each check:

============= ============ ============ ==================================
corner        setup        hold         endpoint
============= ============ ============ ==================================
slow (SS)     +4,604.0 ps  +103.9 ps    setup at ``u_corner`` SE pins,
fast (FF)     +5,525.9 ps  +44.2 ps     hold at ``control_l1[14]`` SE
============= ============ ============ ==================================

The lane's port skew now reads 32.6 ps (24.7 ps in ``mcr_lane_v15_2``),
since ``scan_en``'s registers count in mode ``shift``, where 5% of the
period allows 500 ps.

The ECO lane (``mcr_lane_eco_5``) was laid out again on it by ``make
eco-lane`` with 143 cells added and none moved::

    SIGNOFF PASS mcr_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.2 ps, hold +2.7 ps, drop 0.32%, 146.13 mW, as in ``mcr_lane_eco_4``.

Top
---

``mcr_route_16`` is the top rebuilt from synthesis on this RTL and the
lane above, with the flow of ``mcr_route_15`` unchanged. Stages, from the
flow's log::

    hold_buffers: 264 HB cells in the design
    hold_buffers: 745 HB cells in the design
    route_fix: before corner=slow setup_wns_ns=-0.0059 hold_wns_ns=-0.0021
    route_fix: before corner=fast setup_wns_ns=0.2165 hold_wns_ns=-0.0035
    route_fix: 13 cells new, resized or moved
    route_fix: after corner=slow setup_wns_ns=0.0222 hold_wns_ns=0.0076
    route_fix: after corner=fast setup_wns_ns=0.2275 hold_wns_ns=0.0034
    final: slow  setup WNS    22.2 ps, TNS      0.0 ps, hold WNS     7.6 ps
    final: fast  setup WNS   227.5 ps, TNS      0.0 ps, hold WNS     3.4 ps

Global routing ended with no overflow, and detailed routing and the fix
stage's reroute with no violation. The fix stage took 52 min, against
about 35 min in ``mcr_route_15``.

``signoff run signoff/mcr.toml --record``::

    PASS  crossings    7 of 7 items passed, 409 s
    PASS  slack        42 of 42 items passed, 508 s
    PASS  ir           2 of 2 items passed, 1121 s
    SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ==================== ====================
figure                     ``mcr_route_15``     this run
========================== ==================== ====================
setup, slow corner         +16.0 ps             +16.1 ps (``u_ar_slice`` gate enable from ``axi_arready``)
hold, fast corner          +3.2 ps              +3.4 ps
``scan_en`` in ``shift``   not timed            setup +2,172 ps (SS, ``u_lane0/scan_en``), hold +16.2 ps (FF)
port skew, clk             23.6 ps              37.6 ps
register clock slew, TT    29.6 ps              26.9 ps
worst slew                 317.2 ps (SS)        300.8 ps (SS, ``place9324/A``)
static drop VDD / VSS      1.20% / 1.17%        1.26% / 1.15%
power, workload            666.9 mW             667.0 mW
cells, synthesis           17,725               17,735
cells, routed, taps apart  22,787               22,926
HB hold cells              720                  745
exceptions                 5                    4 (shift's case analysis gone)
========================== ==================== ====================

The crossings check passes with ``scan_en``, timed from ``clk``, reaching
the pass-through chains on ``bus_clk``. In mode ``shift`` the worst setup
is now ``scan_en`` into lane 0 through the view's new arc, and the worst
hold ``scan_en`` at ``u_out_slice.out_data[29]``. The hold at the
pass-through chains' SE pins is +217.5 ps at the fast corner.

The ECO top (``mcr_eco_5``, ``make eco-top`` on this database with the
ECO lane's views and GDS)::

    SIGNOFF PASS mcr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +16.1 ps, hold +3.4 ps, drop 1.27% / 1.15%, 667.5 mW.

Own scripts
-----------

``make own-final`` on this build, after the four-state testbench was
brought to the new reset edges (its first run failed 7 of 3,218 checks on
the former edges of ``axi_rready`` and ``cmd_ready``)::

    scan_shift_sim: PASS 16 chains, 4938 flops, 373 shift cycles
    scan_shift_sim: PASS 80 chains, 23931 flops, 374 shift cycles
    four_state: PASS mcr: 3219 checks, no unknown control output after reset
    flat_timing: PASS slow (propagated clocks): setup 0.0067 ns, hold 0.0076 ns, limit 0 each, every net annotated
    flat_timing: PASS fast (propagated clocks): setup 0.2275 ns, hold 0.0034 ns, limit 0 each, every net annotated
    utilization: PASS 53.42% within 54.0% +/- 3.0 points
    slvt_share: PASS 880 of 22926 cells are SLVT, 3.84% within 28.0%
    channel_width: PASS 2 channels within 12.0 um

Flat timing reads ``bus_clk`` setup +135.9 ps at the slow corner.

Not run
-------

``signoff run --release`` and ``make handoff`` on this build; flat timing
in mode ``shift`` (the script times ``func``); a comparison of this lane's
netlist and DEF with ``mcr_lane_v15_2``'s, whose build was not kept (their
sign-off figures are equal).

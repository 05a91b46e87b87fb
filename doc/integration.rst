Carmona-MCR integration guide
=============================

Carmona-MCR (``mcr``) is the motion-compensated 4D reslicer of a cardiac
volume ultrasound processor. It reads command packets on a 32-bit stream,
fetches brick data over an AXI4 read port and, on cache hits, delivers four
8-bit samples a cycle on a 32-bit AXI4-Stream, all on a 1.0667 GHz core
clock. It holds eight
displacement-store SRAMs and four copies of the hardened lane ``mcr_lane``,
and a 256-bit pass-through bus on a clock of its own crosses it through two
register stages.

You place ``mcr`` as one hard block and connect it at its pins. Both levels
of both revisions are signed off, and section Figures names the runs that the
views come from.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/<revision>``, one folder for the base and one for the lane
ECO. It reads the final results of each level and writes nothing into them:

========= ======= =====================================================
revision  level   results read
========= ======= =====================================================
``base``  lane    ``build/mcr_lane/results/asap7/mcr_lane/base``
``base``  top     ``build/mcr/results/asap7/mcr/base``
``eco``   lane    ``build/mcr_lane_eco/results/asap7/mcr_lane/eco``
``eco``   top     ``build/mcr_eco/results/asap7/mcr/eco``
========= ======= =====================================================

Both levels of a revision must be routed to GDS first (``make lane-final``
and ``make top-final`` for the base, ``make eco-lane`` and ``make eco-top``
for the ECO). Before anything is written, every input of the revisions asked
for is checked, and the target stops at the first missing file and names
it. ``HANDOFF_REVISIONS`` selects the revisions (default ``base eco``), so
you can hand off the base alone with ``make handoff HANDOFF_REVISIONS=base``
before the ECO exists. ``make handoff-eco-mcr_lane`` writes one level of one
revision. The manifest is written last, so a revision folder without one
is incomplete.

====================================== ==============================================
file in ``build/handoff/<revision>``   content
====================================== ==============================================
``MANIFEST.txt``                       commit and worktree state, openroad and yosys
                                       versions, path and date of every input, and
                                       the sha256 of every file below
``<level>/6_final.gds``                layout, the top's with the lanes' GDS merged in
``<level>/6_final.v``                  final netlist, the top's with lanes and store
                                       macros as instances
``<level>/6_final.spef``               parasitics of the routed database
``<level>/<level>_<corner>.lib``       timing model for ``slow``, ``typical`` and
                                       ``fast``
``<level>/<level>.lef``                abstract
``<level>/<level>_<mode>.sdc``         constraints of ``func`` and ``shift``
``<level>/scan_chains.json``           scan chains, for pattern generation
``logs/``                              log of each session and the shift simulations
====================================== ==============================================

Here ``<level>`` is ``mcr_lane`` or ``mcr``. Each level has one SPEF for all
three corners, because the ASAP7 kit has one extraction rule set and the flow
extracts a single process corner.

Timing models and abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every timing model is written in an openroad session of its own, one corner
per session. The lane's models and abstract come from
``flow/mcr/lane_views.tcl`` on the lane's final database, with
``constraints/mcr_lane.sdc`` in mode ``shift``, as for the views that the top
is laid out with. In that mode ``scan_en`` is timed, so the models hold its
setup arc, and every other arc equals that of the functional constraints. The top's come from ``flow/mcr/top_views.tcl``
with ``constraints/mcr.sdc`` in mode ``func`` and the lane models of the same
folder, so the top's model times the lanes that its GDS holds. Both scripts
leave the driving cell off the clock ports, because ``write_timing_model``
would count that cell into every arc. The models have propagated clocks and
a source latency of 0.

The target stops when the lane abstract differs from the one that the top
was routed with (``build/mcr/lane_views``, or ``build/mcr_eco/lane_views``
for the ECO). The manifest also states for each corner whether the lane's
model equals that of the top's layout. A difference means that the top was
repaired against another lane's timing arcs, as in the trial
``mcr_route_9`` (section Figures).

Constraints
~~~~~~~~~~~

The committed constraint files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival`` and can be read only where the sign-off command is
installed. The hand-off's SDC files need no helper.
``flow/scripts/handoff_sdc.tcl`` writes each one from a session on the final
database and its SPEF, with ``SIGNOFF_MODE`` set to the mode and
``clock_tree_built`` set to 1. The committed SDC is read, every clock is
propagated, and ``write_sdc`` writes the result. The port budgets thus name,
with ``-reference_pin``, the register that the helper picked on the routed
tree at the slow corner.

A second session on the same database reads the written file alone. The
target stops when the file is missing, contains a ``source`` line, does not
read, defines no clock, or comes out different when it is written again. It
also stops when ``check_setup`` finds a port without an input or output delay,
a register without a clock, or a loop. Only ``rst_n`` and ``bus_rst_n`` of
the top may go without an input delay (section Resets).

The written files give times in ps and loads in fF, the units of the ASAP7
Liberty, and contain no ``set_units`` line, so read them with Liberty in the
same units.

Scan chains and the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO keeps every base cell of the lane in place and the top's database
as it was, so it writes no chain description. Each ECO level takes the
``scan_chains.json`` of the base that it started from (``ECO_START`` and
``ECO_TOP_START``). For both revisions, ``scripts/scan_shift_sim.py`` shifts
every chain through the hand-off netlist before the views are written (the
top with the hand-off lane netlist in its four instances), and the target
stops when a chain does not shift as described.

The ECO top is the base top's routed database with its GDS streamed again
with the ECO lane's (``make eco-top``). Its SPEF, netlist and constraints are
therefore the base top's, and its lane models are those of the ECO lane.

Outline
-------

The die of ``mcr`` is 330.102 x 258.12 um (1.28:1), with its origin at the
south-west corner. The core is inset 2.538 um from the west and east edges
and 2.16 um from the north and south edges. The outline is derived from the
lane abstract and the top's cell area (floorplan document, section Outline)
and is fixed for this RTL (specification, first section).

The lane's die is 140.778 x 106.38 um, with its origin at the south-west
corner. Its core starts 1.08 um inside the west edge, which holds its pins,
and one row (0.27 um) inside the north and south edges.

The four lanes stand in the quadrants around a vertical spine and a
horizontal channel, each mirrored so that its pin edge faces the spine. In
run ``mcr_route_9`` the spine spans x 143.316 to 186.786 um and the channel
y 123.096 to 134.976 um (11.88 um), and ``u_lane0`` stands at (2.538,
134.976) um. The spine holds the top's logic and one row of four store
macros at each end.

========= ============= ============= ==========
quadrant  orientation   lane pins     instance
========= ============= ============= ==========
NW        MY            east edge     ``u_lane0``
NE        R0            west edge     ``u_lane1``
SW        R180          east edge     ``u_lane2``
SE        MX            west edge     ``u_lane3``
========= ============= ============= ==========

Routing layers and obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ======================= ============================ ==========================
level     routing layers          supply grid                  pins
========= ======================= ============================ ==========================
top       M1 to M7, signals on    M1 and M2 rails, M5 to M9    signals on M4, M6 and M7,
          M2 to M7                                             supplies on M9
lane      M1 to M6, signals on    M1 and M2 rails, M5 and M6   signals on M4 and M6,
          M2 to M6                                             supplies on M6
========= ======================= ============================ ==========================

Both abstracts are written with ``write_abstract_lef -bloat_occupied_layers``,
which covers every layer that holds shapes with one obstruction over the
whole block. The top has signal wires up to M7 and supply straps on M8 and
M9, so you cannot route across it and reach it only at its pins.

The lane's abstract obstructs M1 to M5 over the whole lane but M6 only over
the 1.08 um strip at its pin edge, because the global router also blocks the
layer above a block's highest obstruction. The top obstructs M6 over the
rest of each lane itself and uses M7 over the lanes for the lanes' supply
straps and the pass-through wires. The top's own hard placement blockages
are listed in the floorplan document, section Blockages.

Pins
----

``flow/mcr/io_constraints.tcl`` places the pins. The fill port, command
stream, resets and clocks are on the west edge and the output stream, status
and scan ports on the east edge, all within the mouth of the channel between
the lanes, which is 11.88 um high and centred on half the die height
(129.06 um). On the west and east edges the pin placer uses M4 (48 nm track
pitch) and M6 (64 nm), about 247 and 185 tracks over the mouth, and pins may
stand on neighbouring tracks (``-min_distance 1 -min_distance_in_tracks``).

======================= ======================================== ====== ======= ========
group                   ports                                    pins   edge    layer
======================= ======================================== ====== ======= ========
fill port, AR channel   ``axi_ar*``                              67     west    M4, M6
fill port, R channel    ``axi_r*``                               265    west    M4, M6
command stream          ``cmd_data[31:0]``, ``cmd_last``,        35     west    M4, M6
                        ``cmd_valid``, ``cmd_ready``
resets                  ``rst_n``, ``bus_rst_n``                 2      west    M4, M6
clocks                  ``clk``, ``bus_clk``                     2      west    M6
output stream           ``out_tdata[31:0]``, ``out_tvalid``,     35     east    M4, M6
                        ``out_tready``, ``out_tlast``
status                  ``status_cmd_error``,                    2      east    M4, M6
                        ``status_fill_error``
scan                    ``scan_en``, ``scan_in[79:0]``,          161    east    M4, M6
                        ``scan_out[79:0]``
pass-through in         ``bus_in_data[255:0]``, ``bus_in_valid`` 257    north   M7
pass-through out        ``bus_out_data[255:0]``,                 257    south   M7
                        ``bus_out_valid``
======================= ======================================== ====== ======= ========

The 1,083 signal pins are those of the RTL's port list. The meaning of each
port is in the interface specification, section Top-level ports.

The clock ports have fixed places on M6 tracks, 0.069 x 0.032 um, at half
the die height less 1.4 um (``clk``, 127.66 um) and plus 3.5 um
(``bus_clk``, 132.56 um), each moved to the nearest M6 track. No other port
is placed within 0.2 um of either, because the clock wires carry the tree's
double spacing.

The pass-through pins are spread over the east lanes from x 190.786 um
(4 um east of the spine) to 324.102 um (6 um inside the east edge), about
0.52 um apart, each on an M7 track (64 nm pitch, 16 nm offset) with pin
shapes of 0.032 x 0.128 um. Bit i of the north pins lies straight above
bit i of the south pins. Once the grid is built, ``flow/mcr/pdn_pins.tcl``
moves each bit whose track lies within 72 nm of an M7 supply strap, with
both its pins, to the nearest free track.

The lane's 866 pins are on its west edge in its own frame, over y 20.19 to
86.19 um on M4 and M6, at least two tracks apart (floorplan document,
section Pin edge).

Clocks
------

============= ============ ============ =========================================
clock         port         period       registers
============= ============ ============ =========================================
``clk``       ``clk``      937.5 ps     core, lanes, store macros, fill port,
                                        command and output streams, status, scan
                                        chains 0 to 77
``bus_clk``   ``bus_clk``  1.0 ns       pass-through registers and their reset
                                        synchronizer, scan chains 78 and 79
============= ============ ============ =========================================

The two clocks are asynchronous. No path crosses between them, so the
constraints set no crossing exception. The constraints add 30 ps of setup
and 8 ps of hold uncertainty on both clocks and derate cells and nets by 5%
each way (10% on the store macros, which have a typical view only). Hold at
the lanes' clock pins takes 18 ps more uncertainty, because the lane views
hold the lanes' paths without their derates.

In ``func`` the scan inputs carry no setup check. With ``scan_en`` at 0
every scan flop takes its D input, and each scan input reaches only the SI
pin of its chain's first flop, in the top or in a lane, so no path from it
reaches a register output. Their setup is timed in ``shift`` and their hold
in both modes.

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input and a
load of 5 fF on every output. The budgets and the slew repair hold for that
drive and load only (section Pass-through).

Clock latency
~~~~~~~~~~~~~

The top's tree is built by ``flow/mcr/clock_prepare.tcl`` and
``flow/mcr/clock_repair.tcl``. Before the tree builder runs, the lanes' and
the store macros' clock pins are taken off ``clk``, so the tree balances the
gated branches against the ungated registers alone. The repair stage then
finds the net at which the tree first branches and feeds each lane's clock
pin from that net through a BUFx12 just past the lane's pin strip, with a
BUFx12 repeater every 60 um of a longer path. It then holds the top's tree
back by BUFx12 delay buffers after the branch point, one at a time and at
most 16, until the top's registers' mean clock arrival is no earlier than
half a buffer's delay before the lanes' registers' mean. The lanes' mean is each lane pin's
arrival plus the register mean latency that the lane's slow view writes in
``mcr_lane_slow.latency`` (329.3 ps at the slow corner on the views of
``mcr_lane_clock_4``). Each store clock pin gets a buffer of its own, fed to
arrive 20 ps ahead of the registers' mean.

On the placed top of ``mcr_cts_5`` this put the top's registers at a mean
of 543.2 ps from the ``clk`` port at the slow corner, four delay buffers
after the branch point, and the lanes' registers at 544 to 550 ps, with the
lane pins at 215 to 221 ps. Before, in ``mcr_route_9``, the lanes' registers
came about 100 ps after the top's mean of 438.7 ps.

The port budgets count from the mean clock arrival of the registers, not
from the clock port. After the tree, the constraints refer each port delay
to the register clock pin nearest that mean at every corner
(``at_mean_arrival``). A register on a port path must lie within 46.9 ps (5%
of the period) of the mean at every corner. The timing models carry the
block's insertion delay in their arcs, so you time the ports at chip level
from those models, not from the budgets alone.

Port timing
-----------

Every port is registered inside the block, and the valid/ready interfaces
(command stream, AR channel, output stream) have a two-entry register slice
at their pins (interface specification, section Top-level ports). Each
budget below is the external share of the period, taken from the mean
register clock arrival. Every minimum delay is 0.

====================== ================================== =========== ============ =============
interface              ports                              clock       input delay  output delay
====================== ================================== =========== ============ =============
fill port (AXI4 AR, R) ``axi_*``                          ``clk``     420 ps       420 ps
command stream         ``cmd_*``                          ``clk``     330 ps       330 ps
output stream          ``out_t*``                         ``clk``     470 ps       470 ps
status                 ``status_*``                       ``clk``     none         330 ps
scan, chains 0 to 77   ``scan_in``, ``scan_out``          ``clk``     330 ps       330 ps
scan, chains 78, 79    ``scan_in[79:78]``,                ``bus_clk`` 330 ps       330 ps
                       ``scan_out[79:78]``
pass-through           ``bus_in_*``, ``bus_out_*``        ``bus_clk`` 550 ps       500 ps
====================== ================================== =========== ============ =============

In mode ``shift`` both clocks run at 10 ns and every port has 30% of that
period (3.0 ns) each way. The resets have no input delay. Each is bounded
to 937.5 ps from its pin to its synchronizer, clock latency aside, and has
no hold check (section Resets).

Modes and corners
~~~~~~~~~~~~~~~~~

The sign-off reads ``constraints/mcr.sdc`` in two modes:

========= ======================================================================
mode      what it times
========= ======================================================================
``func``  both clocks at their functional periods, ``scan_en`` held at 0
``shift`` both clocks at 10 ns (100 MHz), ``scan_en`` free with its port budget
========= ======================================================================

The file picks its mode from the Tcl variable ``mode``, else the Tcl
variable ``SIGNOFF_MODE``, else the environment variable ``SIGNOFF_MODE``,
and defaults to ``func``. The environment variable ``MCR_FLOW_MODE``
overrides all of them, and the flow sets it to ``flow`` (functional clocks
with ``scan_en`` free), so unset it when you read the file for sign-off.
On a database with a built tree, set the Tcl variable ``clock_tree_built``
to 1 before you read it, as ``flow/mcr/top_views.tcl`` does.

Each mode is timed at three corners, with the kit's Liberty of each:

=========== ======================= ==============================================
corner      Liberty                 figures quoted below
=========== ======================= ==============================================
``slow``    SS, 0.63 V, 100 C       setup, slew, port skew
``typical`` TT, 0.70 V, 25 C        register clock slew (60 ps at most)
``fast``    FF, 0.77 V, 0 C         hold, port skew
=========== ======================= ==============================================

Pass-through
------------

``bus_in_data[255:0]`` and ``bus_in_valid`` pass through exactly two
register stages on ``bus_clk`` to ``bus_out_data`` and ``bus_out_valid``, so
a word leaves two ``bus_clk`` cycles after it enters. Nothing in the
pass-through crosses to ``clk``. Its valid bits are reset by ``bus_rst_n``,
and its data bits are not.

Each bit enters on the north edge and leaves on the south edge on one M7
track over the east lanes (section Pins). Its input buffer stands in the six
rows along the north edge beside its pin, so the external driver sees only a
short wire, and drives the 125 um of wire over the lane to the first stage.
Both stages and the output buffer stand in the east arm of the channel under
the bit's pins. Of the 1.0 ns period, the constraints give 550 ps to the
driver outside and 500 ps to the receiver outside.

In ``mcr_route_7`` ``bus_clk`` met setup by 138.8 ps at the slow corner, and
10 pass-through input buffers in the channel were over the 320 ps slew
limit (347.5 ps at worst), driven by the assumed ``BUFx2`` at every input.
In ``mcr_route_9`` no pin was over the limit.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer (``reset_sync``) on their own clock. ``rst_n`` is
also the fill port's ARESETn. The minimum lengths are those of the interface
specification, section Resets:

=============== ======================== ==========================================
reset           minimum length           what it clears
=============== ======================== ==========================================
``rst_n``       8 ``clk`` cycles         every control register of the top and the
                                         lanes, the command decoder's framing, slot
                                         states, credits, queues, the arbiter, the
                                         fill master and ``status_*``, but not the
                                         SRAM contents
``bus_rst_n``   4 ``bus_clk`` cycles     the pass-through's valid bits
=============== ======================== ==========================================

Each reset acts alone. ``rst_n`` does not touch the pass-through, and
``bus_rst_n`` does not touch the core. At the ports:

* ``axi_arvalid`` and ``axi_rready`` fall as soon as ``rst_n`` asserts.
  ``cmd_ready`` falls at the second ``clk`` edge after ``rst_n`` falls and
  ``out_tvalid`` at the third, and ``bus_out_valid`` at the third
  ``bus_clk`` edge after ``bus_rst_n`` falls.
* After release, ``axi_rready`` and ``cmd_ready`` rise at the fifth ``clk``
  edge. ``bus_in_valid`` is sampled from the fifth ``bus_clk`` edge after
  ``bus_rst_n`` rises, and a word offered earlier is dropped.

The specification, section Resets, gives the synchronizer chain, and the
interface specification, section Resets, the rest of the port behaviour.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M9
straps. The grid is tabled in the floorplan document, section Power grid,
and these are the layers that you connect to or that carry the lanes'
current:

=================== ========== ============ ========= =================================
layer               width (um) pitch (um)   direction role
=================== ========== ============ ========= =================================
M9                  2.0        6.25         V         supply pins, under the bumps
M8                  2.0        6.25         H         joins M9 and M7
M7 over the lanes   0.544      2.7          V         joins the lanes' M6 pins to M8
M7 in the core      0.544      10.8         V         joins the core's M6 to M8
lane M6 (pins)      0.288      5.4          H         the lane's supply pins
=================== ========== ============ ========= =================================

The pitch is that of one rail's straps, and the other rail's straps lie
beside them. The static drop is judged with bumps of 16 um on a 50 um pitch
for each rail, 35 of each. The ``VDD`` columns start at the west edge and
the ``VSS`` columns at the east edge, so the rails alternate along a row,
and both rails share five rows centred on the die (y 29.06 to 229.06 um on
the present outline). The feed points are the M9 straps under each pad, 100
for each rail, in ``signoff/mcr_power.toml``, which ``scripts/bump_sources.tcl`` writes from
the top's floorplan database on the present outline. A chip bump plan other than this one is not covered by
the drop figures.

The lane's own analysis feeds it over its M6 supply pins. The drop limit of
2% of the supply on each rail is shared between the levels:

========= ===================== ==============================================
level     share of the 2%       power that the analysis draws
========= ===================== ==============================================
lane      0.4%                  the lane's own workload run
top       1.6%                  each lane at its own run's power, 2.0 mW
                                added per store macro
========= ===================== ==============================================

Scan
----

Every register but the reset synchronizers is a scan flop (``SDFHx1``).
``scan_en`` selects shift, and in functional operation you must hold it at
0. The clock gates take ``scan_en`` on their test enable. The block has 80
chains, none longer than 500 flops, each on one clock domain:

============ ========================== ============ ==========================
chains       ports                      clock        registers
============ ========================== ============ ==========================
0 to 15      ``scan_in[15:0]``,         ``clk``      lane 0 (``u_lane0``)
             ``scan_out[15:0]``
16 to 31     ``scan_in[31:16]``, ...    ``clk``      lane 1
32 to 47     ``scan_in[47:32]``, ...    ``clk``      lane 2
48 to 63     ``scan_in[63:48]``, ...    ``clk``      lane 3
64 to 77     ``scan_in[77:64]``, ...    ``clk``      the top's own
78, 79       ``scan_in[79:78]``, ...    ``bus_clk``  the pass-through registers
============ ========================== ============ ==========================

Chain 16n + i runs through chain i of lane n. Each lane chain ends in a
flop of the top (``scan_tail_N``) beside its scan output port, so it holds
one flop more than inside the lane (308 or 309 there, floorplan document,
section Lane scan chains). The top's chains are ordered by the leaves of its
clock tree.

Shift at 100 MHz (10 ns) on both clocks. ASAP7's ``SDFHx1`` has only an
inverted output (``QN``), and each flop's ``QN`` drives the next flop's scan
input, so a bit is inverted once at every flop it passes. ``scan_chains.json``
gives each chain's flops in order and its count of inversions, and
``scripts/scan_shift_sim.py`` checks a shift through every chain against it.
On the routed top with its lanes (``mcr_route_16``) that simulation
passed on 80 chains and 23,931 flops.

Figures
-------

Each figure names the run that gave it. Setup is at the slow corner and hold
at the fast corner, both from the sign-off command on extracted parasitics.
The drop and the workload power come from the sign-off command's ir and
power checks, and utilization from ``scripts/utilization.tcl``.

============ ==================== ============== ======== ============== ========= ============
revision     run                  setup          hold     drop VDD / VSS power     utilization
============ ==================== ============== ======== ============== ========= ============
lane         ``mcr_lane_v15_3``   +6.7 ps        +3.9 ps  0.30% / 0.31%  146.0 mW  51.25%
lane ECO     ``mcr_lane_eco_5``   +6.2 ps        +2.7 ps  0.30% / 0.32%  146.1 mW  not recorded
top          ``mcr_route_16``     +16.1 ps       +3.4 ps  1.26% / 1.15%  667 mW    53.42%
top ECO      ``mcr_eco_5``        +16.1 ps       +3.4 ps  1.27% / 1.15%  668 mW    53.42%
former top   ``mcr_route_7``      -0.9 ps        +2.3 ps  1.23% / 1.30%  680.4 mW  49.43%
============ ==================== ============== ======== ============== ========= ============

The base lane is signed off by a whole ``signoff run`` (SIGNOFF PASS, 27
checks), and its register clock slew is 29.6 ps at the typical corner. Its
figures are rows of ``runs/signoff.csv``.

The ECO lane is signed off the same way on the current base lane
(``mcr_lane_eco_5``, SIGNOFF PASS, 29 checks). Its first form
(``mcr_lane_eco_2``) compared in the stall cycle and missed setup by
223.7 ps, which the registered stall of the specification's ECO revision
removed.

The top is signed off on ``mcr_route_16`` by a whole ``signoff run``
(SIGNOFF PASS, 29 checks). The ECO top carries that database over with the
ECO lane's views and GDS, and its sign-off (``signoff/mcr_eco.toml``)
checks the frozen table and the equivalence as well. The figures of both
are rows of ``runs/signoff.csv``. On ``mcr_route_14`` both missed the
top's drop share on VDD (1.67% against 1.6%) at a row end of the spine's
logic column beside a pin strip, which the strap pairs at the column's
edges removed.

``mcr_route_7`` comes from the RTL before the lookup change, on the former
outline of 342.356 x 237.4 um and with the lanes of the former RTL. Its
sign-off was OPEN: output setup missed by 0.9 ps on ``scan_out[48]``
(+18.5 ps between registers), port skew by 1.2 ps at the fast corner, and
the 10 pass-through slew pins of section Pass-through. Flat timing across
the levels failed on it, with setup -54.5 ps at a scan input inside lane 2
and -46.6 ps on a lane scan output to its port, and hold -5.6 ps at scan
inputs inside the lanes. What is closed and what is open is listed in the
README, sections Closed and Open.

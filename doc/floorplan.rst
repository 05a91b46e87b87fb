Carmona-MCR floorplan
=====================

Lane partition
--------------

The lane (``mcr_lane``) is a hardened partition of 140.778 x 106.38 um. In its
base orientation all of its pins are on the west edge. The top places the
lanes mirrored so that every pin edge faces the spine. Sixteen bank macros
(``fakeregfile_128x64``, 8.36 x 33.6 um) stand in two rows: the eight phase 0
banks along the north (outer) edge and the eight phase 1 banks along the south
(inner) edge. The logic band between the rows holds the input queue, the
interpolators, the tag arrays and the gather trees. A strip along the west
edge, in front of both rows, holds the port registers.

The flow is run from the repository root with ``make lane-final`` (or
``make -f flow/mcr_lane.mk lane-final``), stage by stage through
``lane-place``, ``lane-cts``, ``lane-grt`` and ``lane-route``. The outline
figures below come from runs ``mcr_lane_clock_1`` and ``mcr_lane_clock_2``.

Outline
~~~~~~~

Utilization is the standard-cell area (taps, clock and repair buffers
included, filler and decap excluded) over the core less the macro outlines
and the hard placement blockages, as the own floorplan check measures it.
The lane has no hard blockage. The outline is sized for 52% from the cell
area after the clock tree and hold repair, because the tree, the scan
stitching and the hold buffers add to the placed cells. The figures are
from run ``mcr_lane_clock_1`` (tree on the earlier 146.178 x 110.7 um
outline, with the chains ordered by clock leaf and the banks clocked early):

============================================ ==================================
item                                         figure
============================================ ==================================
bank macro outline                           8.36 x 33.6 um = 280.9 um2
16 bank macros                               4,494.3 um2
cell area after placement, taps included     4,928.1 um2 (37,380 cells)
cell area after the clock tree and repair    5,349.5 um2 (41,510 cells, 3,060
                                             hold buffers)
placeable area at 52%                        5,349.5 / 0.52 = 10,287.5 um2
core area                                    10,287.5 + 4,494.3 = 14,781.8 um2
core, at the earlier core's 1.317:1          392 rows x 0.27 um = 105.84 um
                                             high, 2587 sites x 0.054 um =
                                             139.698 um wide, 14,785.6 um2
die                                          core, a 1.08 um pin strip at the
                                             west, one row (0.27 um) north and
                                             south: 140.778 x 106.38 um
============================================ ==================================

The height is a whole number of rows, and the width a whole number of
sites. The die keeps the earlier ratio of width to height (1.323 against
1.320). The bank rows take 110.32 um of the width, so the port register
strip is 29.38 um wide, and the logic band between the rows is 38.6 um high.
The tree adds 8.6% to the placed cell area, so the own floorplan check
holds a placed database to 52% / 1.086 = 47.9% and the finished one to
52%, both within 3 points.

Bank rows and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``fakeregfile_128x64`` pin is on the macro's west edge, on M4. The banks
of a phase therefore form four pairs. The west bank of a pair is mirrored
(``MY``) so that its pins face the east bank's pins across a 10.8 um pin
channel, which holds the byte selection and the write data of the pair.
Neighbouring pairs stand back to back, with no pins between them. The rows
end flush with the east edge of the core.

``flow/mcr_lane/macro_place.tcl`` finds the banks by their master
(``fakeregfile_*``) and takes the phase and bank from the instance name with
the regular expression ``phase\\?\[(\d+)\\?\][^\[]*bank\\?\[(\d+)\\?\]``.
Banks 2k and 2k + 1 form pair k, counted from the west. If the RTL names the
banks differently, set ``LANE_BANK_REGEXP`` in the environment.

================== ================= ==============================================
row                y (um)            x of the west bank of each pair (um)
================== ================= ==============================================
phase 0 (north)    72.48 to 106.08   30.456, 57.996, 85.536, 113.076
phase 1 (south)    0.288 to 33.888   30.456, 57.996, 85.536, 113.076
================== ================= ==============================================

The positions are those that the macro placement script gave in run
``mcr_lane_clock_2``.
The east bank of a pair is 19.17 um east of its west bank. ``place_macro``
puts each bank on the site grid and its pins on the M4 tracks (0.048 um
pitch), which moves it by less than one track. The rows of standard cells
keep a halo of 1.08 um from every bank.

========================== ===================================================
region                     size
========================== ===================================================
port register strip        29.38 um wide (x 1.08 to 30.456), full height
pin channels               8 channels of 10.81 x 33.6 um
logic band                 38.59 um high (y 33.888 to 72.48), full width
========================== ===================================================

Pin edge
~~~~~~~~

The 866 ports are on the west edge over 66 um, centred on the die
(y 20.19 to 86.19 um), on M4 and M6. ``flow/mcr_lane/pin_place.tcl`` groups
the ports by interface with port-name queries, gives each group a share of
the span by its pin count, and lets ``place_pins`` choose the slots in each
share, at least two tracks apart. The flow places the pins again after the
floorplan, within the same shares. A port that no group names is placed at
the centre of the span and reported.

============ ===== ============== ==========================================
group        pins  span (um)      ports
============ ===== ============== ==========================================
outputs      44    20.19 to 23.54 ``req_*``, ``smp_valid``, ``smp_data``,
                                  ``bc_credit``, ``lane_idle``, ``scan_out``
broadcast    511   23.54 to 62.49 ``bc_valid``, ``bc_ctrl``, ``bc_cell_x``,
                                  ``bc_y``, ``bc_z``, ``bc_weight``
control      33    62.49 to 65.00 ``clk``, ``rst``, ``scan_en``, ``scan_in``,
                                  ``lane_index``, ``vol_exp``, ``invalidate``,
                                  ``req_credit``, ``smp_credit``
fill         278   65.00 to 86.19 ``fill_*``
============ ===== ============== ==========================================

Over the 66 um span the edge has 1,375 M4 tracks (0.048 um pitch) and 1,031 M6
tracks (0.064 um pitch), 2,406 in all, so the 866 pins take 36% of the raw
tracks. The M6 supply straps end at the core edge, 1.08 um inside the die,
and do not touch the pins.

The lane's M6 tracks start at 12 nm, the offset of its M4 tracks
(``flow/scripts/make_tracks.tcl``, given to the flow on make's command line
because the platform's configuration overwrites ``MAKE_TRACKS``). A lane
mirrored north to south then keeps its pins on the top's tracks of both
layers when its top edge lies at 24 nm modulo 192 nm in the top.

Lane clock tree
~~~~~~~~~~~~~~~

The tree is built from BUFx12 cells on M5 wires, and its root is a BUFx12
(``clkbuf_port``) beside the clock pin, at x 1.08 um. The top therefore
drives only that buffer's input, as the lane's constraints assume, and the
70 um wire to the tree is driven from inside the lane. The flow builds it in
``flow/mcr_lane/clock_prepare.tcl`` and ``clock_repair.tcl``:

1. The 32 bank clock pins are taken off the clock net, and the tree builder
   clocks the 63 clock gates from a tree of their own and the ungated
   registers from another, behind a chain of delay buffers that balances
   the two.
2. A leaf buffer that legalizing moved more than 20 um from its registers
   is moved next to them.
3. Each bank pin gets a BUFx12 just outside its pin edge, fed from the net
   of the ungated tree that clocks it closest to 60 ps
   (``LANE_BANK_CLOCK_EARLY``) before the registers' mean at the fast
   corner, at most four banks to a net. The bank's 50 ps hold time is
   covered at every corner, and its 218 ps read delay covers the hold of
   the paths from it.
4. ``clkbuf_port`` is placed, and the scan chains are stitched again by
   clock leaf (section Scan chains).
5. Setup and hold are repaired on both corners with the port budgets
   counted from the registers' mean arrival.

The routed lane gets one more step in ``flow/mcr_lane/final_repair.tcl``.
A session with the typical Liberty and the routed parasitics lists every
register clock pin over 55 ps, against the limit of 60 ps at the typical
corner. Each register of such a leaf that stands nearer another leaf buffer
of the same parent net is moved to that buffer, and the two leaf nets are
routed again. The tree builder had hung one leaf of a ``u_byte_select``
clock gate across a bank pair, with six registers west of it and the
buffer 22 um east (67.4 ps in ``mcr_lane_clock_2``).

Lane scan chains
~~~~~~~~~~~~~~~~

Every flop but the reset synchronizers is a scan flop (``SDFHx1``). After
global placement ``flow/scripts/scan_stitch.tcl`` stitches 16 chains by
location, on ``scan_in[i]`` and ``scan_out[i]``. Once the tree is built,
``flow/scripts/scan_order.tcl`` stitches them again: each chain walks the
flops of one clock leaf before it moves to the next, the leaves follow one
another from the latest mean arrival to the earliest (toured by distance
within 4 ps windows), and the order is cut into 16 chains of 308 or 309
flops on the same ports. A shift path then crosses a leaf boundary only
where the capturing flop is clocked no later than the launching one. Each
chain's last flop drives its scan output's port buffer through a BUFx2
beside the flop. The script writes ``scan_chains.json`` again, which the
shift simulation reads.

Top level
---------

The top (``mcr``) places the four lanes in the quadrants around a vertical
spine and a horizontal channel. The spine holds the top's logic and, at its
north and south ends, one row of four store macros each. The west arm of the
channel carries the fill port and the command stream from the west edge, the
east arm holds the pass-through registers and carries the output stream to
the east edge, and the pass-through enters on the north edge over the east
lanes and leaves on the south edge below them.

The flow is run with ``make top-place`` and ``make top-cts`` (four threads),
then ``make top-grt`` and on (eight threads). ``MCR_LANE_RESULTS`` names the
lane's results folder, from which ``make lane-views`` writes the abstract
and the three timing views.

Outline
~~~~~~~

``flow/mcr/outline.py`` derives every size from the lane abstract, the store
macro and the top's cell area after the clock tree, and ``flow/mcr/config.mk``
passes them to the flow. A new lane outline therefore needs no edit. Give
``--report`` (with the arguments that ``MCR_OUTLINE_ARGS`` holds) to print
the derivation:

============================ ===================================================
item                         figure (lane of ``mcr_lane_v15_2``)
============================ ===================================================
lane outline                 140.778 x 106.38 um, 866 signal pins over y 20.28
                             to 86.11 um of the lane
store row                    four macros of 8.36 x 33.6 um and two 4 um pin
                             channels, 41.44 um
band                         33.6 + 1.0 - 20.27 = 14.33 um, 14.58 um in rows
spine                        41.44 + 2 x 1.0 (halo) = 43.47 um
channel                      the 12 um limit in rows, 11.88 um
core                         325.026 x 253.8 um
die                          330.102 x 258.12 um (1.28:1)
cell area                    3,647 um2, routed (run ``mcr_route_12``)
placeable area at 54%        3,647 / 0.54 = 6,753.7 um2
outside the spine            east arm 1,672.4 + west arm band 380.1 +
                             pass-through rows 228.1 = 2,280.6 um2
spine placeable              6,753.7 - 2,280.6 = 4,473.1 um2, of the spine's
                             11,032.7 less 2,247.2 of store macros
pin strips                   four of 12.474 x 86.36 um
logic column                 18.522 um
vertical tracks              1,816 at the channel edge of the spine, against
                             1,732 lane pins
============================ ===================================================

The cell area is the routed one, with the hold and repair cells that
utilization counts. Sized from the area after the tree (3,423 um2, run
``mcr_cts_2``), the strips were 13.662 um wide and the routed top came out
at 57.40% (run ``mcr_route_12``).

The band is what a store row at a spine end needs, with its halo, beyond
the lane's pin span, so that no lane pin stands beside a store row. The
spine is as narrow as a store row allows. The pin strips then take the part
of the spine that the cells do not need at 54%. The outline is 1.28:1, not
the plan's 1.4:1, because the bands add 29.16 um of height to a width that
the lanes and the store row set.

Lanes and tracks
~~~~~~~~~~~~~~~~

Each lane is mirrored so that its pin edge faces the spine and its phase 0
bank row the die edge:

========= ============= ===================================
quadrant  orientation   pins
========= ============= ===================================
NW        MY            east edge
NE        R0            west edge
SW        R180          east edge
SE        MX            west edge
========= ============= ===================================

The top uses the own tracks of ``flow/scripts/make_tracks.tcl`` (M6 at the
M4 offset of 12 nm), which ``flow/mcr.mk`` gives on the command line,
because the platform's configuration sets ``MAKE_TRACKS`` after the
design's. ``flow/mcr/macro_place.tcl`` reads the lane's pin
centres by layer, finds the origin nearest the wanted one at which every
M4 and M6 pin is on the top's tracks, and places the lane there with
``place_macro``, so MPL-0005 cannot occur. For a lane built on the own
tracks, a copy flipped about the x axis needs its top edge at 24 nm modulo
192 nm. A lane built on the platform's tracks (M6 at 16 nm) has no such
origin in any orientation, and the script stops with FLW-804. For a trial
on such a lane, ``MCR_LANE_OFF_TRACK=1`` places it by odb with its M4 pins
on track and reports the M6 pins that are not. The script also reports how
far each lane's pin span stays from the store rows, and stops if a pin
stands beside one.

Blockages
~~~~~~~~~

The hard placement blockages, which the own floorplan check requires:

========================== =========== ===========================================
blockage                   depth (um)  reason
========================== =========== ===========================================
west arm                   11.88       fill port and command stream, routing
                                       only, but for a band of ten rows
                                       (2.7 um) for their port buffers and
                                       repeaters
pin strips                 12.474      vertical wires of the lane pins, which
                                       need M3 where no cell sits
band over the west lanes   14.58       no cell of the top belongs there
band below the east lanes  14.58       the pass-through leaves the channel for
                                       its south pins on M7
band over the east lanes   12.96       the same wires from the north rows; the
                                       six rows at the edge stay open
========================== =========== ===========================================

At the channel edge of the spine, the wires of both lanes of a side (1,732
pins) cross a horizontal cut. Where no cell sits, M3, M5 and M7 give 50.6
vertical tracks per um after the router's derates and the supply straps,
and over cells M5 and M7 give 29.8. A spine of cells alone would give
43.47 x 29.8 = 1,296 tracks, so the strips must be at least
(1,732 - 1,296) / (2 x 20.8) = 10.5 um wide. The strips of 12.474 um give
1,816 tracks. The extra 2.0 um of each strip and the three bands are set by
the utilization target and the store rows, not by the track counts.

Pass-through
~~~~~~~~~~~~

Each of the 257 bits has its north and south pins on one M7 track over the
east lanes. Its input buffer stands in the six rows along the north edge
beside its pin, so that the external driver (``BUFx2`` in the constraints)
sees only a short wire, and drives the 125 um of wire over the lane to the
first stage in the east arm. Both stages and the output buffer, which
drives the wire to the south pin, stand in the east arm under the bit's
pins. ``flow/mcr/global_place.tcl`` puts them there after global placement.
On global-route parasitics at the slow corner, the worst slew is 27.7 ps at
a bit's first cell, 197.9 ps at the first stage and 228.6 ps at a south pin
(run ``mcr_cts_4``), against the limit of 320 ps.

Scan outputs
~~~~~~~~~~~~

Each lane chain ends in a flop of the top (``scan_tail_N``, ``SDFHx1``)
beside its scan output port, which ``flow/scripts/scan_stitch.tcl`` adds when
``SCAN_BLOCK_TAILS`` is 1. The flop samples the lane's scan output in both
modes, so the lane's last register drives only a flop of the top, and no
path runs from inside a lane to a far edge pin. A lane chain grows by one
flop (347 at most). ``scan_chains.json`` lists the tail flops under
``block_tails``, and ``scripts/scan_shift_sim.py`` appends them to the lane
chains that they end.

Clock tree
~~~~~~~~~~

``flow/mcr/clock_prepare.tcl`` takes the lanes' and the store macros' clock
pins off ``clk``. The tree builder then balances the branches behind the 19
clock gates against the ungated registers. ``flow/mcr/clock_repair.tcl``
then moves any register that the builder hung on a branch net to the
nearest leaf on that net, and drives each lane's clock pin from a buffer
past its pin strip, fed through BUFx12 repeaters every 60 um from the net
where the tree first branches. A lane's registers come about 330 ps after
its pin at the slow corner (the latency file of the lane's slow view), and
no lane pin can be reached before about 200 ps, since the clock port is at
the west edge. After the branch point the script therefore inserts BUFx12
buffers ahead of the rest of the tree, one at a time, until the top's
register mean meets the lanes'. Each store clock pin gets a buffer fed 20 ps
ahead of that mean. The repeated paths cross no macro and no hard blockage.
``flow/scripts/scan_reorder.tcl`` orders each of the top's chains by the
tree's leaves, the latest leaf first, so that no shift path runs into a
later leaf. Hold repair follows.

=================== ============= =====================================
run                 hold buffers  tree
=================== ============= =====================================
``mcr_cts_1``       3,998         lanes and clock gates on one tree
``mcr_cts_2``       484           lanes off the net, chains by leaf
``mcr_cts_3``       1,171         the same flow on the final outline
``mcr_route_8``     1,071         store clocks 20 ps ahead of the mean
``mcr_cts_4``       956           the same flow on the own tracks
``mcr_route_9``     386           lane branches through repeaters
``mcr_cts_5``       678           as ``mcr_route_9``, with the hold
                                  margin at the lane pins
``mcr_cts_5``       588           lanes fed at the branch point, tree
                                  held back by four buffers
=================== ============= =====================================

With the lanes on time (their registers 544 to 550 ps against the top's
543 ps in ``mcr_cts_5``), no endpoint at a lane pin misses hold before the
repair. The rest come from the spread of the top's own tree: its ungated
registers lie between 526 and 606 ps at the slow corner, and short paths
between an ungated and a gated register (``u_fill_master.r_data`` to
``fill_data``, for example) miss hold once global routing lengthens the
gated branch.

The lane views hold the lanes' paths without their 5% derates, so a hold
check at a lane pin reads less than flat timing does: 18 ps less at
``u_lane3/control_l1[105]`` at the fast corner in ``mcr_route_9``. The top's
constraints therefore give the lane clock pins 26 ps of hold uncertainty
(8 ps and that difference).

Uncertainty set on a pin replaces the clock's at that pin, so with the hold
setting alone the setup checks at the lane inputs ran with no uncertainty
at all. The lane clock pins therefore take 65 ps of setup uncertainty: the
clock's 30 ps, and 35 ps for the derates that the views leave out, which
take 5% of the lane's data path and 5% of its clock path (35 ps at
``u_lane0/scan_in[0]`` at the slow corner, measured on the lane of
``mcr_route_14``). On ``mcr_route_14`` the tightest functional lane input,
``u_lane0/fill_brick[12]``, then reads 182.3 ps of setup slack through the
views.

Each setup arc of a view is a single value, characterised at the slew of
the BUFx2 that drives the lane's inputs in its own constraints (16 ps),
while the top presents up to 160 ps at the functional lane inputs and up
to 250 ps at the scan inputs. A hold buffer at a lane pin is slower at
such a slew, by 55 ps at ``u_lane0/scan_in[0]``. The views do not show
this, and flat timing at both corners is the check that does. Timed in
the routed lane with the top's slews, derates and uncertainty, the
tightest functional lane input (``u_lane0/fill_brick[12]``) keeps about
183 ps, and the scan inputs' setup is timed at the 10 ns shift period.

Power grid
~~~~~~~~~~

============== ========== ============ ========= ===================================
layer          width (um) pitch (um)   direction joins
============== ========== ============ ========= ===================================
M1, M2         0.018      0.54 (rails) H         standard cells
M5             0.12       5.4          V         rails
M5 at column   0.12       one pair     V         row ends beside the pin strips
M6             0.288      5.4          H         M5
M7             0.544      10.8         V         M6
M7 over lanes  0.544      2.7          V         the lanes' M6 pins, M8
M5 over store  0.12       1.35         V         store macro pins (M4)
M6 over store  0.288      2.7          H         M5 over the store
M7 over store  0.544      2.7          V         M6 over the store, M8
M8             2.0        6.25         H         M7
M9             2.0        6.25         V         M8, bumps
============== ========== ============ ========= ===================================

The pitch is that of one rail's straps, and the other rail's straps lie
beside them. Each lane draws about 150 mW and each store macro 8 mW in the
workload (Liberty's power and the 2.0 mW added per macro), so the lanes and
the store macros get grids of their own: M7 every 2.7 um over each lane, and
M5, M6 and M7 over each store macro, all joined to M8. The core keeps M7 at
10.8 um, so the spine keeps its vertical tracks. Over a lane about 55% of the
M7 tracks stay free for the pass-through's 257 wires. Once the grid is
built, each pass-through bit moves to the nearest M7 track that keeps 72 nm
from every strap (``flow/mcr/pdn_pins.tcl``), because a wire beside a strap
wider than 33 nm needs that space and the router kept one such wire 40 nm
away (run ``mcr_route_5``). The M6 to M7 vias use a
78 nm cut pitch and the M8 to M9 vias 114 nm, because the default arrays break
the deck's via spacing. M8 and M9 carry no signal, so they are filled with
straps of their widest width (2 um).

The bumps are 16 um pads on a 50 um pitch for each rail, 35 of each. The
VDD columns start at the west edge and the VSS columns at the east edge, so
the rails alternate along a row, and both rails share five rows centred on
the die. With VDD's rows from the south edge and VSS's from the north edge,
each rail's last row stood 31 to 36 um from the store row at the far end of
the spine, and the top dropped 1.81% (VDD) and 1.80% (VSS) against its 1.6%
share (run ``mcr_route_12``). On the same database with the rows centred,
the sign-off command reads 1.37% and 1.19%. The static drop is judged
from feed points on the M9 straps under each pad (``signoff/mcr_power.toml``,
written by ``scripts/bump_sources.tcl`` from the top's database).

The spine's logic column ends at the pin strips, where no row runs, so the
regular M5 strap just beyond each column edge stands over a strip and meets
no rail. A row end there was fed over up to 3.9 um of 18 nm M1 and M2 rail,
and a repair buffer and a clock buffer on the last sites of one such row
dropped 1.67% on VDD (run ``mcr_route_14``). The grid therefore adds one M5
pair 0.3 um inside each column edge (``flow/mcr/pdn.tcl`` finds the edges
from the strips' placement blockages). On ``mcr_route_14``'s database with
the grid rebuilt that way, the sign-off command reads 1.17% (VDD) and 1.39%
(VSS), and on the tops routed with it 1.20% and 1.17% (run
``mcr_route_15``) and 1.26% and 1.15% (run ``mcr_route_16``).

The drop solver feeds a hardened block's current in at one end and at the
centre of each of its pin shapes. The lane's abstract therefore draws each
M6 supply strap as pieces 5.4 um long, so that the current enters along the
strap as the lane's cells draw it. Drawn as one 145 um shape, half of each
strap's current entered at the lane's outer edge, and the same grid read
2.65% (VDD) and 2.86% (VSS) instead of 1.13% and 1.28% (record
``mcr_grid_1``, an estimate on the floorplan database with the lanes and the
store macros only). On the routed top of run ``mcr_route_5`` the sign-off
command reads 1.27% on VDD and 1.47% on VSS at 680 mW, within the top's
1.6% share.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area (taps, clock and repair buffers
included, filler and decap excluded) over the core less the macro and lane
outlines and the hard placement blockages, as ``scripts/utilization.tcl``
measures it. The target is 54% +/- 3 after the clock tree. The own
floorplan check holds a placed database to the target less the tree's
growth (``UTILIZATION_STAGE=place``).

================================================ ================ ================
item                                             ``mcr_place_5``  ``mcr_cts_4``
================================================ ================ ================
core area                                        70,071.3 um2     86,683.4 um2
placeable area                                   6,663.6 um2      6,359.3 um2
cell area after placement                        2,897.2 um2      3,236.8 um2
utilization after placement                      43.5%            50.90%
cell area after the tree                         not built        3,444.8 um2
utilization after the tree                       not built        54.17%
================================================ ================ ================

The placed top of ``mcr_cts_4`` is in ``runs/mcr_cts_4.png``. With the
strips sized from the routed cell area, the routed top of ``mcr_route_16``
reads 53.42% (3,614.2 um2 of cells over 6,765.2 um2), where
``mcr_route_12`` read 57.40%.

Placement
~~~~~~~~~

The free rows are narrow strips between blocks that cover 92% of the core.
Global placement therefore runs on a grid of 128 x 128 bins (2.5 x 1.7 um).
With the default 512 x 512 bins the density gradient at the strip edges made
the placer diverge at an overflow of 0.2 to 0.3. The routability mode of
global placement is off, because its estimate sees no capacity over the lane
abstracts. After global placement, ``flow/mcr/global_place.tcl`` puts each
pass-through bit's input buffer in the north rows and stacks its other cells
(both stages, the inverters between and the output buffer) in the east arm
under the bit's pins, and moves any other cell that lies over a block to the
nearest edge of that block, before legalization.

At the slow corner with the 5% derates, the uncertainty and placement
parasitics, run ``mcr_place_5`` gives these setup figures.

============ ========= ========= ==========================================
clock        goal      WNS       worst endpoint
============ ========= ========= ==========================================
``clk``      -47 ps    +118.6 ps ``u_cmd_slice.u_main_gate`` (clock gate)
``bus_clk``  -50 ps    +218.1 ps ``u_bus_pipe.stage_valid``
============ ========= ========= ==========================================

The total negative slack is 0. Figures rest on the lane's placed views and
on the SRAMs' typical-only abstract, so they are estimates.

Global routing
~~~~~~~~~~~~~~

``flow/mcr/global_route.tcl`` derates M2 and M3 by 25% for cell pin access,
as the platform does, but M4 to M7 by only 10%. The upper layers carry no
cell pins, and their power straps are already subtracted as obstructions.
At 25% on every layer the spine's vertical capacity looked short to the
router, which then put the trunks of the broadcast nets on M7 over the east
lanes, with no horizontal capacity to enter or leave them. At 10% the top's
global routing ends with no overflow (run ``mcr_route_2``). The use of each
layer after global routing is listed in that run's record.

Carmona-MCR floorplan
=====================

Lane partition
--------------

The lane (``mcr_lane``) is a hardened partition of 146.178 x 110.7 um. In its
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
figures below come from runs ``mcr_lane_place_4`` and ``mcr_lane_scan_1``.

Outline
~~~~~~~

Utilization is the standard-cell area (taps, clock and repair buffers
included, filler and decap excluded) over the core less the macro outlines
and the hard placement blockages. The lane has no hard blockage. The outline
is sized from the measured cell area after placement:

============================================ ==================================
item                                         figure
============================================ ==================================
bank macro outline                           8.36 x 33.6 um = 280.9 um2
16 bank macros                               4,494.3 um2
cells after synthesis                        36,316 (4,785 um2)
cell area after placement, taps included     4,980.8 um2 (first placement
                                             of this RTL, at 60.6%)
placeable area at 52%                        4,980.8 / 0.52 = 9,578.5 um2
core area                                    9,578.5 + 4,494.3 = 14,072.8 um2
core chosen, about the plan's aspect         2527 sites x 382 rows =
                                             136.458 x 103.14 um = 14,074.3 um2
die                                          core, a 1.08 um pin strip at the
                                             west, one row (0.27 um) north and
                                             south: 137.538 x 103.68 um
cells after placement                        37,305 and 3,143 taps and endcaps
utilization measured                         5,024.2 / 9,580.0 um2 = 52.4%
============================================ ==================================

That outline was sized on the placed cells alone. Scan flops and the clock
tree then added 21% to the cell area (``mcr_lane_scan_1``), which would have
put the finished lane at 64%. The outline was therefore sized again on the
cell area after the clock tree:

============================================ ==================================
item                                         figure
============================================ ==================================
cell area after the clock tree, with scan    6,148.0 um2 (``mcr_lane_scan_1``)
placeable area at 52%                        6,148.0 / 0.52 = 11,823 um2
core area                                    11,823 + 4,494.3 = 16,317 um2
core chosen                                  2687 sites x 408 rows =
                                             145.098 x 110.16 um = 15,984 um2
die                                          146.178 x 110.7 um
utilization at placement                     5,489.3 / 11,489.7 um2 = 47.8%
utilization after the clock tree             6,148.0 / 11,489.7 um2 = 53.5%
============================================ ==================================

The core was chosen a little under the computed area so that the top stays
near 1.4:1. Both sides grew, by 8.6 um in width (the port register strip)
and 7 um in height (the logic band). The own floorplan check holds a placed
database to 52% / 1.12 = 46.4% and the finished one to 52%, both within
3 points.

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
phase 0 (north)    76.8 to 110.4     35.856, 63.396, 90.936, 118.476
phase 1 (south)    0.288 to 33.888   35.856, 63.396, 90.936, 118.476
================== ================= ==============================================

The positions are read from the final database of run ``mcr_lane_scan_2``.
The east bank of a pair is 19.17 um east of its west bank. ``place_macro``
puts each bank on the site grid and its pins on the M4 tracks (0.048 um
pitch), which moves it by less than one track. The rows of standard cells
keep a halo of 1.08 um from every bank.

========================== ===================================================
region                     size
========================== ===================================================
port register strip        34.78 um wide (x 1.08 to 35.856), full height
pin channels               8 channels of 10.81 x 33.6 um
logic band                 42.91 um high (y 33.888 to 76.8), full width
========================== ===================================================

Pin edge
~~~~~~~~

The 866 ports are on the west edge over 66 um, centred on the logic band
(y 18.84 to 84.84 um), on M4 and M6. ``flow/mcr_lane/pin_place.tcl`` groups
the ports by interface with port-name queries, gives each group a share of
the span by its pin count, and lets ``place_pins`` choose the slots in each
share, at least two tracks apart. The flow places the pins again after the
floorplan, within the same shares. A port that no group names is placed at
the centre of the span and reported.

============ ===== ============== ==========================================
group        pins  span (um)      ports
============ ===== ============== ==========================================
outputs      44    18.84 to 22.19 ``req_*``, ``smp_valid``, ``smp_data``,
                                  ``bc_credit``, ``lane_idle``, ``scan_out``
broadcast    511   22.19 to 61.14 ``bc_valid``, ``bc_ctrl``, ``bc_cell_x``,
                                  ``bc_y``, ``bc_z``, ``bc_weight``
control      33    61.14 to 63.65 ``clk``, ``rst``, ``scan_en``, ``scan_in``,
                                  ``lane_index``, ``vol_exp``, ``invalidate``,
                                  ``req_credit``, ``smp_credit``
fill         278   63.65 to 84.84 ``fill_*``
============ ===== ============== ==========================================

Over the 66 um span the edge has 1,375 M4 tracks (0.048 um pitch) and 1,031 M6
tracks (0.064 um pitch), 2,406 in all, so the 866 pins take 36% of the raw
tracks. The M6 supply straps end at the core edge, 1.08 um inside the die,
and do not touch the pins.

Power grid
~~~~~~~~~~

The grid (``flow/mcr_lane/pdn.tcl``) ends on M6. The M6 straps are the lane's
supply pins, and the top joins them from M7.

============ ======================= ========= ======= ==========================
layer        use                     width     pitch   notes
============ ======================= ========= ======= ==========================
M1, M2       cell rails              0.018 um  0.54 um on every row boundary
M5           core straps, vertical   0.12 um   5.4 um  VDD and VSS 0.072 um apart
M6           core straps, pins       0.288 um  5.4 um  VDD and VSS 0.096 um apart
M5           channel straps,         0.12 um   1.8 um  VDD and VSS 0.072 um apart,
             vertical                                  full height, 16 pairs in the
                                                       four pin channels
M5           bank straps             0.12 um   1.08 um over each bank, reach the
                                                       M4 supply pins of the bank
============ ======================= ========= ======= ==========================

Every bank has its VDD and VSS on M4, running across its whole width. The
bank grid puts M5 straps over each bank at 1.08 um pitch, with vias down to
M4 and up to the core M6 straps.

The core M5 straps are cut inside each bank's halo, which left one pair over
the bank rows in each pin channel. In run ``mcr_lane_scan_1`` the cells in the
channels drew their current through up to 5 um of M1 and M2 rail, and the
static drop was 1.29% on VDD and 1.37% on VSS against the lane's share of
0.4%. ``pdn.tcl`` finds the four channels that hold pins (a mirrored bank's
east edge less than 12 um west of an unmirrored bank's west edge) and adds a
full-height M5 pair every 1.8 um in each, skipping any position within 0.9 um
of a core strap. The drop in run ``mcr_lane_scan_2`` was 0.31% on VDD and
0.30% on VSS (signoff's ``ir`` check, 2.0 mW per bank macro). The margin is
about 0.1% of VDD, and the worst nodes are clock buffers in the port strip.

Placement
~~~~~~~~~

The flow reaches global and detailed placement with ``make lane-place``,
which ends with ``flow/scripts/check_placed.tcl``. The check fails on an
unconstrained endpoint, on a constraint that matches nothing, on a macro that
is unplaced, outside the core, off the manufacturing grid or overlapping
another, and on an open supply pin.

=============================================== ===================
figure                                          value
=============================================== ===================
cells after placement, taps and endcaps apart   37,305
SLVT share of cells                             19.1%
utilization                                     52.4%
setup WNS, slow corner, placement parasitics    +112.1 ps
setup TNS                                       0
weighted routing congestion (global placement)  1.30
=============================================== ===================

The worst path runs from ``u_cache.replay_select`` to the registered tag
match (``u_cache.stage_match``), inside the brick cache (L5). The setup goal
at this stage is -47 ps. Routing congestion above 1 is estimated
in the pin channels and at the pin edge, so watch them first at global
routing. Figures from the bank macros rest on a typical-only abstract and are
estimates.

Top level
---------

The top is built around the four lane partitions. Each lane is placed in one
quadrant of the die with its pin edge facing a vertical spine in the middle.
The spine holds the top's own logic and the displacement store, and a
horizontal channel between the north and south lanes connects the spine to
the west and east edges. You build it with ``make -f flow/mcr.mk top-place``. Every position below is
computed from the lane abstract by ``flow/mcr/macro_place.tcl``, so when the
lane outline changes you only rerun ``lane-views`` and the stages after it.

Outline
~~~~~~~

The outline is derived from the lane outline, the spine and channel widths,
and an edge strip that holds the pins and keeps the lanes off the die edge.

================ ============================== ==========
dimension        derivation                     um
================ ============================== ==========
lane             lane abstract                  146.178 x 110.7
spine            vertical tracks, see below     45
channel          at most 12 (requirement)       12
edge strip       x and y                        2.5, 2.0
die width        2 x 146.178 + 45 + 2 x 2.5     342.356
die height       2 x 110.7 + 12 + 2 x 2.0       237.4
================ ============================== ==========

The ratio is 1.44:1. The core is the die less the edge strip, snapped to the
site and row grid, so the spine comes out at 44.93 um (148.716 to
193.644 um) and the channel at 11.61 um (112.86 to 124.47 um). The lanes sit
at the core corners. The flow reads the lane size from the lane abstract, so
a new lane outline needs only ``lane-views`` and the stages after it.

This outline is fixed at RTL freeze. The lane outline is derived from its
measured cell area at 52% (section Lane partition), the spine width from the
track count at the lane pin edge, and the channel from the requirement. The
top's own cells cannot set the outline, since the lanes fill 85% of the core.
After the clock tree the top's utilization is 51.6% (``mcr_cts_1``), against
the target of 54%.

Lanes
~~~~~

The lane abstract has its pins on its west edge. The west lanes (``u_lane0``
north, ``u_lane2`` south) are mirrored about the y axis (MY) and the east
lanes (``u_lane1`` north, ``u_lane3`` south) keep R0, so every pin edge faces
the spine. Because the two copies of each side have the same pin order at the
same height, a broadcast bit needs one vertical trunk for both lanes of a
half.

No lane is mirrored about the x axis. The lane pins lie on M4 tracks (48 nm
pitch, 12 nm offset) and M6 tracks (64 nm pitch, 16 nm offset). Flipped in y,
the M4 pins land on the top's tracks only if the flipped copy is shifted by an
odd multiple of 24 nm, and the M6 pins only for an even multiple of 8 nm that
is 32 nm from a multiple of 64 nm, so both cannot hold at once and
``place_macro`` stops with MPL-0005. The phase-0 bank row of the lane lies
along its north edge, so it is on the die's outer edge in the north lanes and
on the channel side in the south lanes. The store rows are level with an
outer bank row in either case.

Every lane is FIRM after placement. No horizontal top wire crosses a lane,
and the only top layer over a lane is M7 (vertical). The lane abstract
obstructs M1 to M5 over the whole lane, but M6 only over the 1.08 um strip
between its pin edge and its core, which holds the lane's own wires from its
pins. ``flow/mcr/macro_place.tcl`` obstructs the rest of each lane on M6 at
the top. The split is needed because the global router blocks the layer
above a block's highest obstruction over that obstruction's extent, so a
lane-wide M6 obstruction in the abstract would take M7 away as well (run
``mcr_route_2``).

Displacement store
~~~~~~~~~~~~~~~~~~

The eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um, pins on the west
edge on M4) of ``disp_store`` form two rows of four, one at each end of the
spine, flush with the core edge and so level with the lanes' outer bank rows.
Each row is two mirrored pairs whose pins face a 4 um pin channel inside the
pair, and the pairs stand back to back. A row is 41.4 um wide and is centred
in the spine. Banks 0 to 3 are the north row (R180 and MX), banks 4 to 7 the
south row (MY and R0).

The rows are not clear of the lane pin spans. The lane spreads its 866 pins
over a span centred on its height that starts about 16 um from its north and
south edges, and a store macro is 33.6 um tall, so the lowest 17.5 um of the
north lanes' span and the highest 17.5 um of the south lanes' span face a
store row across a gap of about 1.7 um. Those pins reach the spine on M6 over
the macros (which obstruct M1 to M4 only) or turn onto M5 and M7 in the gap.
Keeping the rows clear would need a pin span no longer than the lane height
less two macro heights (25 um at 92 um, 31 um at 98.55 um), against the 60 um
that the lane needs.

Top units and channel
~~~~~~~~~~~~~~~~~~~~~

The miss arbiter, fill master, command decoder, sequencer and collector are
placed by the global placer in the spine between the two store rows, where
their connections pull them. The channel's west arm carries the fill port and
the command stream from the west pins to the spine. It is blocked except for
a band of ten rows (2.7 um) along its middle, which holds the port buffers
of those ports and the repeaters that repair puts on their 150 um wires.
Without the band, detailed placement packed those cells into the crossing of
spine and channel at 91% density, where detailed routing then spent most of
its time (run ``mcr_route_3``). The band is kept closed while the global
placer runs, so that it draws no register away from the spine, and
``global_place.tcl`` opens it and places the port buffers next to their pins
along its west end, in the order of their pins and at about half its
density. Spread along the whole band (run ``mcr_route_4``) they left port
nets up to 146 um long on the external driver, which ended over the slew
limit. The east arm carries the output stream and status
to the east pins and holds the two pass-through register stages.

Pins
~~~~

================ ================================================ ======= ==========
edge             ports                                            layers  span
================ ================================================ ======= ==========
west             fill port, command stream, clocks and resets     M4, M6  channel
east             output stream, status, scan                      M4, M6  channel
north            ``bus_in_*``, above the east lanes               M5, M7  171.5-284
south            ``bus_out_*``, below the east lanes              M5, M7  171.5-284
================ ================================================ ======= ==========

The west ports fill the channel mouth on every M4 and M6 track. The two clock
ports are placed by ``io_constraints.tcl`` on M6 at fixed heights (1.4 um
below and 3.5 um above the die's centre line), and ``PLACE_PINS_ARGS``
keeps 0.2 um on each side of them free of other ports, because the clock
wires carry the tree's double spacing (run ``mcr_route_3`` left three
spacing markers between the clock ports and ports on the next tracks). A
placement trial put the nearest other ports 0.19 um from each clock port;
the change has not been routed yet.

The pass-through wires cross the east lanes on M7 between the north and south
pins and the two stages in the east arm, so the 257 bits never enter the
spine. The top routes on M1 to M7.

Track counts
~~~~~~~~~~~~

The raw track densities (tracks per um) are 25.9 on M2, 27.8 on M3, 20.8 on M4
and M5, and 15.6 on M6 and M7. Power straps are not deducted. Each cut counts
the nets that cross it.

========================== ============================================= ===== ===== =====
cut                        wires                                         wires raw   use
========================== ============================================= ===== ===== =====
spine beside the lane pins broadcast and fill bits shared by both lanes  1,292 2,890 45%
(horizontal, 45 um, M3,    of a half (801), per-lane ports (2 x 64),
M5, M7)                    one store row (363)
west arm (vertical, 12 um, fill port (331), command stream (35), clocks    370   748 49%
M2, M4, M6)                and resets (4)
lane pin edge (66 um, M4,  lane ports                                      866 2,406 36%
M6)
east arm (12 um)           output stream, status, scan                     198   748 26%
east lane (120 um, M7)     pass-through                                    257 1,875 14%
========================== ============================================= ===== ===== =====

The spine cut holds under 60% only while M3 carries through wires too. Without
M3 the 1,292 wires need 79% of the 1,640 tracks on M5 and M7, so at 60% use M3
must supply 308 tracks, which is 18.5 um of spine in which no cell takes M3.
That width is kept free as two hard placement blockages of 9.25 um, one beside
each lane's pin edge, from each store row to the channel.

Power grid
~~~~~~~~~~

============== ========== ============ ========= ===================================
layer          width (um) pitch (um)   direction joins
============== ========== ============ ========= ===================================
M1, M2         0.018      0.54 (rails) H         standard cells
M5             0.12       5.4          V         rails, store macro pins (M4)
M6             0.288      5.4          H         M5
M7             0.544      10.8         V         M6 and the lanes' M6 pins
M8             2.0        6.25         H         M7
M9             2.0        6.25         V         M8, bumps
============== ========== ============ ========= ===================================

The lanes are joined only from the M7 straps, which cross every lane. The M6
to M7 vias use a 78 nm cut pitch and the M8 to M9 vias 114 nm, because the
default arrays break the deck's via spacing. The bumps are 16 um pads on a
50 um pitch for each rail. M8 and M9 carry no signal, so they are filled
with straps of their widest width (2 um). With 6.25 um between straps of
one rail on M9, every pad lies over two or three straps of its rail, and the static drop is
judged from feed points on those straps (``signoff/mcr_power.toml``, written
by ``scripts/bump_sources.tcl`` from the routed top). On the routed top of run
``mcr_route_4`` the drop is 11.9% on VDD and 14.8% on VSS at 680 mW, against
the 1.6% share of the top. Each lane counts there with the 149.6 mW of its own
run, 126 mW of it in its bank macros, so the power density is about
8.4 W/mm2, where the straps of that run (one 1.6 um strap of each rail every
12.5 um on M8 and M9) were sized for the 2.4 W/mm2 of the macros at 2.0 mW
each. With the M8 and M9 straps of the table (run ``mcr_band_6``) the drop
is 2.78% on VDD and 3.28% on VSS, worst at the store macros, still over
the top's share.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area (taps, clock and repair buffers
included, filler and decap excluded) over the core less the macro and lane
outlines and the hard placement blockages. The hard blockages are the west
arm (but for its band) and the four spine strips, and the rows under them
are removed so that no tap lands there.

================================================ =================
item                                             run ``mcr_place_5``
================================================ =================
cells after placement (taps included)            22,368
cell area after placement                        2,897.2 um2
core area                                        70,071.3 um2
macro and lane outlines                          59,286.9 um2
hard blockages (merged with the outlines)        4,120.8 um2
placeable area                                   6,663.6 um2
utilization (own utilization script)             43.5%
================================================ =================

The utilization is 10.5 points under the target of 54%. The die is set by the
four lanes, and the placeable area that remains is the spine between the
strips, the pockets of the store rows and the channel's east arm. The east
arm alone is about 1,600 um2, of which the pass-through and the output stream
use about a third. The clock tree and hold repair will add to the cell area.

Placement
~~~~~~~~~

The free rows are narrow strips between blocks that cover 92% of the core.
Global placement therefore runs on a grid of 128 x 128 bins (2.5 x 1.7 um).
With the default 512 x 512 bins the density gradient at the strip edges made
the placer diverge at an overflow of 0.2 to 0.3. The routability mode of
global placement is off, because its estimate sees no capacity over the lane
abstracts. After global placement, ``flow/mcr/global_place.tcl`` stacks the
cells of each pass-through bit (port buffers, both stages and the inverters
between) in the east arm under the bit's pins, and moves any other cell that
lies over a block to the nearest edge of that block, before legalization.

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

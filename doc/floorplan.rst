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

Clock tree
~~~~~~~~~~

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

Scan chains
~~~~~~~~~~~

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

Power grid
~~~~~~~~~~

============== ========== ============ ========= ===================================
layer          width (um) pitch (um)   direction joins
============== ========== ============ ========= ===================================
M1, M2         0.018      0.54 (rails) H         standard cells
M5             0.12       5.4          V         rails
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

The bumps are 16 um pads on a 50 um pitch for each rail, 35 of each: the
VDD array starts at the south-west corner and the VSS array at the north-east
corner, each with its outer pads on the die edge, so both rails reach the
lanes' outer edges and both rows of store macros. The static drop is judged
from feed points on the M9 straps under each pad (``signoff/mcr_power.toml``,
written by ``scripts/bump_sources.tcl`` from the top's database).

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

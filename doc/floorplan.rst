Carmona-MCR floorplan
=====================

Lane partition
--------------

The lane (``mcr_lane``) is a hardened partition of 130.734 x 98.55 um. In its
base orientation all of its pins are on the west edge. The top places the
lanes mirrored so that every pin edge faces the spine. Sixteen bank macros
(``fakeregfile_128x64``, 8.36 x 33.6 um) stand in two rows: the eight phase 0
banks along the north (outer) edge and the eight phase 1 banks along the south
(inner) edge. The logic band between the rows holds the input queue, the
interpolators, the tag arrays and the gather trees. A strip along the west
edge, in front of both rows, holds the port registers.

The flow is run from the repository root with ``make lane-place`` (or
``make -f flow/mcr_lane.mk lane-place``). The figures below come from the
second placement of run ``mcr_lane_place_3``, on the lane RTL of that run.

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
cells after synthesis                        31,075 (3,962 um2)
cells after placement                        32,807 and 3,058 taps and endcaps
cell area after placement, taps included     4,270.5 um2 (first placement)
placeable area at 52%                        4,270.5 / 0.52 = 8,212.5 um2
core area                                    8,212.5 + 4,494.3 = 12,706.8 um2
core chosen                                  2401 sites x 363 rows =
                                             129.654 x 98.01 um = 12,707.4 um2
die                                          core, a 1.08 um pin strip at the
                                             west, one row (0.27 um) north and
                                             south: 130.734 x 98.55 um
utilization measured                         4,265.7 / 8,213.1 um2 = 51.9%
============================================ ==================================

The lane RTL came out at about 31,000 cells after synthesis against the
estimate of 25,000, so the outline is larger than the planned 120 x 92 um. If
the cell area changes, recompute the core as the macro area plus the placed
cell area over 0.52, keep the 363 rows and change the width in
``flow/mcr_lane/layout.mk``. The bank rows stay flush with the east edge, so
only the port register strip changes width.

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
phase 0 (north)    64.656 to 98.256  20.412, 47.952, 75.492, 103.032
phase 1 (south)    0.288 to 33.888   20.412, 47.952, 75.492, 103.032
================== ================= ==============================================

The east bank of a pair is 19.17 um east of its west bank. ``place_macro``
puts each bank on the site grid and its pins on the M4 tracks (0.048 um
pitch), which moves it by less than one track. The rows of standard cells
keep a halo of 1.08 um from every bank.

========================== ===================================================
region                     size
========================== ===================================================
port register strip        19.33 um wide (x 1.08 to 20.41), full height
pin channels               8 channels of 10.8 x 33.6 um
logic band                 30.77 um high (y 33.888 to 64.656), full width
========================== ===================================================

Pin edge
~~~~~~~~

The 866 ports are on the west edge over 66 um, centred on the logic band
(y 16.27 to 82.28 um), on M4 and M6. ``flow/mcr_lane/pin_place.tcl`` groups
the ports by interface with port-name queries, gives each group a share of
the span by its pin count, and lets ``place_pins`` choose the slots in each
share, at least two tracks apart. The flow places the pins again after the
floorplan, within the same shares. A port that no group names is placed at
the centre of the span and reported.

============ ===== ============== ==========================================
group        pins  span (um)      ports
============ ===== ============== ==========================================
outputs      44    16.27 to 19.63 ``req_*``, ``smp_valid``, ``smp_data``,
                                  ``bc_credit``, ``lane_idle``, ``scan_out``
broadcast    511   19.63 to 58.57 ``bc_valid``, ``bc_ctrl``, ``bc_cell_x``,
                                  ``bc_y``, ``bc_z``, ``bc_weight``
control      33    58.57 to 61.09 ``clk``, ``rst``, ``scan_en``, ``scan_in``,
                                  ``lane_index``, ``vol_exp``, ``invalidate``,
                                  ``req_credit``, ``smp_credit``
fill         278   61.09 to 82.28 ``fill_*``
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
M5           bank straps             0.12 um   1.08 um over each bank, reach the
                                                       M4 supply pins of the bank
============ ======================= ========= ======= ==========================

Every bank has its VDD and VSS on M4, running across its whole width. The
bank grid puts M5 straps over each bank at 1.08 um pitch, with vias down to
M4 and up to the core M6 straps. The static drop has not been analysed yet.
The lane's share of the drop limit is 0.4%.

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
cells after placement, taps and endcaps apart   32,725
SLVT share of cells                             12.4%
utilization                                     51.9%
setup WNS, slow corner, placement parasitics    -73.7 ps
setup TNS                                       -144.2 ps
weighted routing congestion (global placement)  1.30
=============================================== ===================

The two failing endpoints are on the replay control of the brick cache (L5),
and the slack of that path moved by about 55 ps between two placements. The
setup goal at this stage is -47 ps. Routing congestion above 1 is estimated
in the pin channels and at the pin edge, so watch them first at global
routing. Figures from the bank macros rest on a typical-only abstract and are
estimates.

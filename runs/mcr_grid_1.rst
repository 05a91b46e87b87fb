mcr_grid_1: the top's static drop, traced to where the lanes' current enters
=============================================================================

The drop of run ``mcr_band_6`` (2.78% on VDD and 3.28% on VSS) was read
from a sign-off run in a separate checkout that had no sign-off folder of
the lane. The sign-off command then counts each lane with 0 W instead of its
own run's power, without a message: its ``ir/VDD.tcl`` holds
``"u_lane0" "0.0"``, and the report gives a total power of 81.5 mW where the
main checkout's runs give 680 mW. With the lanes at their own run's
149.6 mW each, the same database drops 5.18% on VDD and 6.25% on VSS. The
run's record and signoff/pending carried the wrong figures until this
record.

Analysis
--------

The sign-off command's script for the drop (``ir/NET.tcl``) was run again by
hand on the database of ``mcr_band_6`` with the lanes' power restored, and
its current file was read. Each lane's 216 mA enters through the M6 to M7
vias, but not evenly: the solver feeds a block's current in at one end and
at the centre of each pin shape. The lane's abstract draws each M6 supply
strap as one 145 um shape, so half of a strap's current entered at the
lane's outer edge and half at its centre, and travelled along the 0.288 um
strap to the nearest M7 strap, up to 2 um at the edge and 4.7 um at the
centre. Lines of the current file for one strap of ``u_lane2``, from its
outer end inward (segment, amperes)::

    M6 2.554 to 5.562      3.665e-03
    M6 5.562 to 16.362     4.779e-04
    ...
    M6 70.362 to 75.087    3.410e-03
    M6 75.087 to 81.162    2.805e-03

The store macros drew 8.0 mW each (Liberty's power and the 2.0 mW of
``power.macro_mw``) through one or two 0.12 um M5 straps of each rail,
since the core's M5 pitch of 5.4 um is wide against the macro's 8.36 um.

Trials
------

Each trial built the grid on the floorplan database of ``mcr_band_6``,
kept only the lanes and the store macros (662 of the 680 mW) and ran the
sign-off command's drop script with the bump feed points of the trial. They
are estimates: the standard cells' 18 mW and the routed database are left
out.

=================================================================== ============ ============
trial                                                               VDD          VSS
=================================================================== ============ ============
grid of ``mcr_band_6``, bumps of ``mcr_band_6``                      5.17%        6.25%
core M7 every 5.4 um                                                 3.66%        4.40%
core M7 every 2.7 um                                                 2.40%        3.71%
core M7 every 1.344 um                                               1.96%        3.40%
core M7 every 2.7 um, bumps every 25 um (diagnosis only)            1.94%        1.73%
core M7 every 2.7 um, lane straps drawn in 5.4 um pieces             2.12%        2.51%
lane grid with M7 every 2.7 um, pieces, centred bumps               2.84%        3.21%
as above, store grid with M5 every 1.08 um and M6 every 2.7 um      1.64%        2.10%
as above, store grid M7 every 2.7 um                                1.27%        1.93%
as above, bumps from opposite corners                               1.11%        1.39%
as above, store M5 every 1.35 um (the flow now)                     1.13%        1.28%
as above, lane straps as single shapes                              2.65%        2.86%
=================================================================== ============ ============

Changes
-------

- ``flow/mcr/pdn.tcl``: a macro grid over each lane with M7 straps of both
  rails every 2.7 um, joined to the lane's M6 pins and to M8; a grid over
  each store macro with M5 every 1.35 um, M6 and M7 every 2.7 um, joined
  from the macro's M4 pins to M8. The core's M7 stays at 10.8 um, so the
  spine keeps its vertical tracks. Over a lane, 55% of the M7 tracks stay
  free for the pass-through's 257 wires.
- ``flow/mcr/lane_views.tcl``: the lane's abstract draws each M6 supply
  strap in pieces 5.4 um long. The metal is the same, but the solver now
  feeds the current in along the strap. Without the pieces the drop stays
  at 2.65% and 2.86% (last row).
- ``scripts/bump_sources.tcl``: VDD bumps from the south-west corner and
  VSS bumps from the north-east corner, each with its outer pads on the die
  edge, 35 of each rail. The old arrays started both at 25 um and 50 um from
  the south-west corner, which left the VSS bumps 42 to 50 um from the die
  edges and over neither row of store macros.

Not checked here: routing over the new straps (the next full run), and the
drop on the routed database with every cell's power.

mcr_place_1: lane orientation and power grid
============================================

These were the first floorplan runs of the top, on the stand-in lane
abstract (120 x 92 um, 866 pins on the west edge, M4 and M6) and a stand-in
top RTL. They decided how the lanes are mirrored and fixed a power grid step
that did not finish.

North lanes flipped about the x axis
------------------------------------

The north lanes were first placed as R180 (west) and MX (east), so that the
lane's outer bank row would lie on the die's outer edge in all four quadrants.
``place_macro`` refused the first of them::

    [ERROR MPL-0005] Couldn't align pin g_lane\[0\].u_lane/req_brick[12] from the
    RightWayOnGridOnly layer M6 with the track-grid.

The lane pins lie on M4 tracks (48 nm pitch, 12 nm offset) and M6 tracks
(64 nm pitch, 16 nm offset). A copy flipped in y puts its M4 pins on the top's
tracks only when its offset from an upright copy is an odd multiple of 24 nm,
and its M6 pins only when that offset is an even multiple of 8 nm, so no
position serves both. Every lane is now R0 (east) or MY (west). The pin edges
still face the spine, and the store rows are level with a bank row of every
lane, which is the phase-1 row in the south lanes.

Power grid step
---------------

The grid step ran for more than eight minutes at ``Inserting grid: top``
with its memory growing past 4 GB, and was stopped. A plain M1, M2, M5 and M6
grid did the same inside the flow, and took 0.9 s when run alone on the same
database. The hook ended with ``pdngen``, and the flow calls ``pdngen`` again
after the hook. With the call taken out of the hook the step takes 11 s,
M8 and M9 included.

============================== ============ ============
step                           before       after
============================== ============ ============
north lane orientation         R180, MX     MY, R0
2_2_floorplan_macro            MPL-0005     passes
2_4_floorplan_pdn              > 8 min      11 s
============================== ============ ============

Not checked here: the via spacing of the M6 to M7 and M8 to M9 arrays, which
only the DRC deck sees.

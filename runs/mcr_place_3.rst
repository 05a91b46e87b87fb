mcr_place_3: first complete placement
=====================================

The first run to pass ``make -f flow/mcr.mk top-place``: the top RTL
(``rtl/top``) with the lanes as black boxes, the stand-in lane views
(120 x 92 um), the die at 290 x 200 um, the west arm and four spine strips as
hard blockages. It set the utilization and the timing picture at placement.

Two faults were fixed on the way. With the spine strips 9.25 um wide and not
on the site grid, tapcell left 957 endcaps and taps inside the blockages, and
detailed placement failed its row check::

    [WARNING DPL-0004] Placed in rows check failed (957).
    [ERROR DPL-0033] detailed placement checks failed.

The blockages are now snapped to the site grid, and the rows under them are
cut before tapcell. The placement report script then stopped on a method of
``dbBox`` that only ``Rect`` has, and was corrected.

Figures from ``build/mcr/reports/asap7/mcr/base/3_mcr_place.rpt``::

    cells 19927
    cell_area_um2 2990.0
    placeable_area_um2 5836.0
    utilization_pct 51.2
    wns_clk_ps -118.1
    wns_bus_clk_ps -7.0
    tns_ps -368.9

========================== ================ ================
item                       mcr_place_2      mcr_place_3
========================== ================ ================
detailed placement         DPL-0036         passes
cells failed to legalize   110              0
endcaps off row            957 (DPL-0004)   0
utilization                not reached      51.2% (goal 54%)
``clk`` WNS                not reached      -118.1 ps (goal -47)
``bus_clk`` WNS            not reached      -7.0 ps (goal -50)
========================== ================ ================

The worst ``clk`` paths all end in ``u_fill_master``: ``brick_index[14]``
(-118.1 ps), ``carry`` (-89.6), ``addr[23]`` (-55.4), ``brick_index[15]``
(-48.0) and ``brick_index[13]`` (-33.1). Each is a ripple chain of 25 full
and half adders that starts at ``term_y``, 998 ps of arrival against 880 ps
required. This is a fault of the RTL, not of the floorplan. ``out_tdata[5]``
misses its 470 ps budget by 17.8 ps and ``bus_out_data[226]`` its 500 ps
budget by 7.0 ps. Both are port paths that the clock tree and repair should
close.

Global placement could not reach its routability target: its estimate stayed
at 1.10 in the worst 0.5% of the bins and it reverted to the best snapshot
(GPL-0089). Repair design inserted 236 buffers on 131 nets with slew
violations. The ``scan_en`` net has a slew of 1015 ps at the clock gates
(limit 320 ps): ``buffer_ports`` skips an input under case analysis, and the
net still needs a buffer tree.

Not checked: the lane views are those of a stand-in lane, so paths into the
lanes and the lane outline do not yet match the real partition (130.734 x
98.55 um). No clock tree, no global route and no IR analysis were run.
``signoff run signoff/mcr.toml --early`` on ``3_place.odb`` passed lock,
placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL). It noted
that the 64 lane scan outputs have no driver yet and that the reset inputs are
timed by their ``set_max_delay`` alone.

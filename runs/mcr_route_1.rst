mcr_route_1: the top's global routing does not converge
========================================================

This run took the clock-tree database of ``mcr_cts_1`` into global routing
(``do-5_1_grt``, in a copy of the work folder, 4 threads). Global routing
found overflow after its first pass and ran its 30 extra iterations at one
to four minutes each, then started over, and was stopped after about two
hours. The routing resources it saw::

    M2         Horizontal     555604        400602          27.90%
    M3         Vertical       678317        505306          25.51%
    M6         Horizontal     400495        273592          31.69%
    M7         Vertical       406561        274309          32.53%

The congestion report of iteration 25 lists 18,095 congested gcells, and
every one has no capacity at all::

    violation type: Horizontal congestion
        srcs: net:bus_in_data[105]
        comment: capacity:0 usage:1 overflow:1
        bbox = (312.9300, 216.0300) - (313.5000, 216.6000) on Layer -

============================== ========
where                          entries
============================== ========
over a lane                    17,909
in the spine                   61
elsewhere                      125
============================== ========

The nets are the pass-through (``bus_in_data`` 4,295, ``bus_out_data``
3,644), the displacement broadcast (``bc_ctrl`` 4,092, ``bc_cell_x`` 683)
and the fill broadcast (``fill_data`` 440, ``fill_brick`` 372). The lane
abstract obstructs M1 to M6 over the whole lane, from its pin edge to the
far edge (``write_abstract_lef -bloat_occupied_layers``), so every lane pin
lies in a gcell without capacity, and the router runs lane nets over the
lane to reach them. The pass-through nets should cross the east lanes on M7,
which the abstract leaves free, yet their congested gcells are reported
with no capacity too, so M7 over the lanes is blocked as well by something
not found in this run (the lane obstructions that ``macro_place.tcl`` adds
are on M2, M4 and M6 only).

Next: write the lane abstract with its pin edge left free of obstruction,
find what takes M7 over the lanes, and route again. Not run: detailed
routing, the final report and GDS of the top.

mcr_place_6: the top with scan on the final outline
===================================================

This run took the top through ``make top-place`` with scan and with lane
views from the lane's clock-tree database of ``mcr_lane_scan_1``
(146.178 x 110.7 um). The die grew to 342.356 x 237.4 um. ``scan_swap.tcl``
turned 4,113 flops into ``SDFHx1`` and kept the eight synchronizer flops,
and ``scan_stitch.tcl`` built 16 chains, the last two on ``bus_clk``::

    scan_swap: 4113 flops to swap, 8 synchronizer flops kept
    scan_stitch: chain 78 scan_in[78]   -> scan_out[78]   bus_clk rise  257 flops
    scan_stitch: 4113 flops in 16 chains, 13035 um of chain wire
    [INFO GPL-1001] Global placement finished at iteration 338
    cells 22432
    utilization_pct 45.6
    wns_clk_ps -109.4
    wns_bus_clk_ps 181.1
    tns_ps -849.6

The ``clk`` misses are all ``scan_out`` ports of lane chains, timed with
ideal clocks while the lane's clock-to-output carries its own 317 ps
insertion delay at the slow corner. The tree of ``mcr_cts_1`` removed them.
Before scan the same floorplan on the older lane view gave +118.6 ps
(``mcr_place_5``). A first trial with scan had timed the ``bus_clk`` chains
and ``scan_en`` against ``clk``, and missed by 441.6 and 555.5 ps; the
constraints now time ``scan_in`` and ``scan_out`` 78 and 79 on ``bus_clk``,
and the flow drops the setup checks of ``scan_en``, which both sign-off
modes hold constant.

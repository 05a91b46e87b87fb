mcr_cts_5: the lanes' clock matched by holding the top's tree back
==================================================================

The top's registers come about 445 ps after the clock port at the slow
corner, and a lane's registers about 330 ps after its clock pin
(``register_clock_mean_ps`` of the slow view). The tree stage fed each lane
pin from the tree net that brought it nearest the wanted 75 to 115 ps, but
no net reaches a lane pin before about 200 ps: the port is at the west edge,
the lane pins face the spine 145 to 190 um away, and the locked BUFx2 driver
and two port buffers take 116 ps to x = 133 um. In ``mcr_route_9`` and in
the first attempts of ``mcr_route_10`` the lanes' registers therefore came
100 to 150 ps after the top's, which cost setup out of the lanes and hold
into them.

This trial ran ``do-cts`` in a build of its own on the placed database of
``mcr_route_10`` (the signed-off lane's views with their slew limit and the
hold uncertainty at the lane clock pins), at four threads, twice: once with
the tree stage as committed before, once with the change below.

Change
------

``clock_repair.tcl`` now finds the net where the tree first branches (the
output of the second port buffer, ``net10489``), feeds every lane from it
through repeaters, and then inserts BUFx12 buffers after that point, ahead
of all of the tree's other loads, one at a time, until the top's register
mean is no more than half a buffer's delay before the lanes' register mean.
The lanes' mean is taken from the latency file of the lane's slow view. The
view's longest clock tree path (370 ps) also spans the banks and clock
gates, so it had set the wanted lane arrival 40 ps too early.

::

    clock_repair: tree branches at net10489, driven by wire10490 at 115.9 ps, 2 loads
    clock_repair: u_lane3/clk on clkbuf_lane_0 from net10489 through 2 repeaters, 226.9 ps
    clock_repair: clkbuf_root_delay_0 after the branch point, registers at 474.2 ps, lane registers at 547.0 ps
    clock_repair: clkbuf_root_delay_3 after the branch point, registers at 543.2 ps, lane registers at 547.0 ps
    clock_repair: 4 delay buffers, registers on clk at a mean of 543.2 ps, lane registers at 547.0 ps
    clock_repair: 821 port registers, 0 more than 46.9 ps off the mean in this session

Result
------

==================================== ================ ================
tree stage, placement parasitics     before           with the change
==================================== ================ ================
top register mean, SS                444.7 ps         543.2 ps
lane registers, SS                   577 to 598 ps    544 to 550 ps
setup before repair                  -115.0 ps        -8.1 ps
hold before repair                   -59.1 ps         -74.3 ps
endpoints with hold misses           524              374
hold buffers inserted                678              588
setup, hold after repair             +12.5, +9.5 ps   +22.7, +9.8 ps
==================================== ================ ================

With the lanes on time, no endpoint at a lane pin missed hold before the
repair at the fast corner. A reading of the database before repair (an
extra ``write_db`` in the trial copy only) sorted the 696 endpoints that
missed hold at the fast corner, with the platform's clock wire estimate:
554 between the top's own registers, 56 on scan inputs, 46 into the store
macros, 28 from the ports and 12 out of the lanes. The top's own tree
spreads its ungated registers over 526 to 606 ps at the slow corner (M5
clock wire estimate), and gated branches lie within 30 ps of the mean; that
spread, not the lanes, now sets the hold buffer count. The worst hold path,
``u_fill_master.r_id[3]`` from its port, was 74 ps short before repair.

Not run: global routing and later stages of this trial. The change went
into the flow and ``mcr_route_10`` took it from the tree stage on.

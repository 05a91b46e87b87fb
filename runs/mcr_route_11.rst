mcr_route_11: the top on the lane of design review V15, stopped in global routing
=================================================================================

This run started ``make top-final`` on commit 111acb3 with an empty top
build folder, on the views of the signed-off lane ``mcr_lane_v15_2``. It
is the first top built with the scan reorder fix, the HB hold cells and
the tree stage's new steps for far branch buffers, stray leaves and stray
registers.

Tree stage
----------

The tree stage did what the trial on ``mcr_route_10``'s placement had
shown::

    clock_repair: clkbuf_4_13_0_clk_regs moved 117.6 um to its 9 loads, now at (168.5, 200.1) um
    clock_repair: clkbuf_4_12_0_clk_regs moved 87.7 um to its 8 loads, now at (172.0, 169.2) um
    clock_repair: clkbuf_stray_0 clocks 1 registers 47.4 um from leaf clkbuf_2_1__f_u_out_slice.skid_clk, fed from clknet_0_u_out_slice.skid_clk
    clock_repair: 7 delay buffers, registers on clk at a mean of 582.8 ps, lane registers at 577.9 ps
    clock_repair: stray leaf clkbuf_leaf_154_clk_regs, 124.7 um from its parent, fed from clknet_1_0_0_clk_regs through 3 repeaters, registers 582.3 ps, before 625.2 ps, mean 582.8 ps
    [INFO RSZ-0032] Inserted 429 hold buffers.
    hold_buffers: 429 HB cells in the design

After the repair the tree read +27.1 ps of setup and +8.3 ps of hold. A
reading of the slow corner alone, in a session of its own with placement
parasitics, put no port register further than 35.0 ps from the mean of the
top's registers (405 registers on port paths, worst
``u_cmd_slice.out_valid``), and no register further than 30 um from its
leaf buffer. That reading is a diagnostic run by hand, not the sign-off's
clocks check. On ``mcr_route_10``'s tree the same reading found nine port
registers over 46.9 ps, the worst at +135.3 ps.

Global routing
--------------

The first global route needed all 30 extra iterations to reach no
overflow (``mcr_route_10``: 4). The slew repair then inserted about 340
buffers, and the incremental route that followed failed::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    Total          4695538        980772           20.89%             0 /  0 /  0
    ...
    repair_design -verbose -slew_margin 35
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_bus_clk

The router then went on with the bus clock's non-default rule dropped. That
process was found still running 23 minutes later, after the next run had
started in the same folder, and was stopped there, so whether it would
have ended without overflow is not known.

All 68 overflowing gcells of the last congestion report lie at x 230 to
240 um, from y 100 to 140 um, where the east arm crosses between the east
lanes. Each misses by one or two horizontal tracks, and some are gcells
over a lane with no horizontal capacity at all. The placement shows why:
past the soft blockage over the arm's first 30 um the cells stand at 64%
density from x 216 to 222 um and 81 to 83% from 222 to 234 um (56, 79 and
77% in ``mcr_route_10``), mostly the collector and the repair buffers of
the lanes' sample buses. The arm is 11.88 um tall, and every horizontal
net from the spine to the east edge crosses that cut.

Fix
---

Global placement now keeps every third row of the arm closed over the 42
um after its entrance, which leaves the rows to the legalizer but spreads
the spine's logic east, where the arm holds about 20% (commit of this
record). The next run starts again from the floorplan.

mcr_route_12: the top on the lane of design review V15, with the east arm thinned
=================================================================================

This run repeated ``mcr_route_11`` from the floorplan on the flow of commit
3520dff, in which global placement keeps every third row of the east arm
closed over the 42 um past the soft blockage at its entrance. Synthesis
and the lane views are those of ``mcr_route_11``.

Placement
---------

Cell density in the east arm, from ``3_place.odb``, in 6 um columns:

============== ================= =================
x (um)         ``mcr_route_11``  this run
============== ================= =================
216 to 222     0.64              0.56
222 to 228     0.81              0.61
228 to 234     0.82              0.60
234 to 240     0.69              0.58
240 to 246     0.60              0.57
246 to 252     0.63              0.32
============== ================= =================

Tree stage
----------

::

    clock_repair: clkbuf_4_13_0_clk_regs moved 71.2 um to its 10 loads, now at (169.4, 198.3) um
    clock_repair: clkbuf_stray_0 clocks 1 registers 58.1 um from leaf clkbuf_2_0_0_u_grid_sequencer.stage_clk, fed from clknet_0_u_grid_sequencer.stage_clk
    clock_repair: clkbuf_stray_1 clocks 1 registers 76.7 um from leaf clkbuf_2_0_0_u_grid_sequencer.stage_clk, fed from clknet_0_u_grid_sequencer.stage_clk
    clock_repair: 7 delay buffers, registers on clk at a mean of 572.6 ps, lane registers at 576.0 ps
    clock_repair: stray leaf clkbuf_leaf_154_clk_regs, 126.6 um from its parent, fed from delaynet_4_clk through 4 repeaters, registers 575.2 ps, before 603.4 ps, mean 572.6 ps
    hold_buffers: 452 HB cells in the design

After the repair the tree read +13.7 ps of setup and +10.0 ps of hold. The
same one-corner reading as in ``mcr_route_11`` puts the worst of 405 port
registers 36.7 ps after the mean at the slow corner, none over 46.9 ps.

Global routing
--------------

::

    [INFO GRT-0102] Start extra iteration 4/30
    Total          4695394        965427           20.56%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:25
    [INFO RSZ-0038] Inserted 459 buffers in 247 nets.
    [INFO RSZ-0032] Inserted 347 hold buffers.
    hold_buffers: 799 HB cells in the design

The incremental routes after the slew and timing repairs ended without
overflow. After the repair, setup read +10.4 ps and hold +10.3 ps with
global routing parasitics. The own floorplan check reads 57.39% on
``5_1_grt.odb``, over the band of 54% +/- 3 points.

Detailed routing runs with eight threads and had not ended
when this record was written; the later stages (routed repair pass-through,
fix stage, final) and the sign-off have not run on this top.

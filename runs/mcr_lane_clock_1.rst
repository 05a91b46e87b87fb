mcr_lane_clock_1: where the lane's hold buffers come from
=========================================================

This run took the placed lane through the clock tree stage several times, in
the work folder ``build/mcr_lane`` at 6 threads, to find why hold repair adds
thousands of buffers, and to size the outline on the cell area after the
tree. Each tree was saved before repair (``4_1_cts_tree.odb``, written by
``clock_repair.tcl``) and read by ``flow/scripts/hold_paths.tcl``, which
sorts every endpoint short of the 10 ps margin at the fast corner by the
kind of its start and end, and by whether launch and capture share a clock
leaf::

    LANE_DB=build/mcr_lane/results/asap7/mcr_lane/base/4_1_cts_tree.odb \
      openroad -no_init -no_splash -exit flow/scripts/hold_paths.tcl

The first tree is the committed flow on the placed lane of the one-stage
lookup (the lane as built for the top at that commit). The later ones are on
the registered-claim RTL, which has the same 4,938 scan flops within a few
and the same clock gates.

Before
------

::

    [INFO RSZ-0046] Found 3354 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5276 hold buffers.
    hold_paths: port -> reg                         850     -38.8       1.4
    hold_paths: port -> scan                         13     -31.2       2.3
    hold_paths: reg -> bank across leaves           397     -36.8
    hold_paths: reg -> reg across leaves            385      -5.0       4.5
    hold_paths: reg -> scan across leaves          1729     -32.8       1.4

The last two columns are the worst slack and the mean of capture less launch
clock (for ports, the capture register less the registers' mean). Three
causes stand out.

Shift paths across leaves (1,729 endpoints). No shift path inside one leaf
missed. Every miss runs from a flop of one leaf into the scan input of a
flop of another, for example ``fill_data_in[213]`` on
``clknet_leaf_71_clk_regs`` into ``u_queue.g_entry[2].entry[15]`` behind the
entry's clock gate, 23 ps later. The chains were stitched by location
after global placement, before any leaf existed, so about a third of the
links crossed leaves.

Banks clocked late (397 endpoints). ``clock_repair.tcl`` aims each bank's
clock 60 ps before the registers' mean at the fast corner, but took taps
from leaf nets only. The earliest leaves come at about 150 ps against a goal
of 120.5 ps, and the bank buffer with its 25 fF pin takes 40 ps, not the
20 ps of the estimate. ``rclk`` of bank 5 arrived at 199 ps, 17 ps after the
mean, and ``u_cache.read_address[38]`` on the early ``read_clk`` branch
missed the bank's 50 ps hold by 36.8 ps.

Input ports (863 endpoints). The budget gives each input a minimum delay of
0 from the register nearest the mean, which here sits behind a clock gate
on the gates' own tree. Launch and capture share no clock path, so the 5%
derates act on the whole latency of both, about 18 ps at the fast corner,
and the 11 ps from the pin to the register cannot cover that, the 8 ps
uncertainty and the hold time. Each input then needs three or four BUFx2.

Trials that were dropped
------------------------

``-no_insertion_delay`` puts the 63 gates and the registers on one tree
(``Clock net "clk" has 1208 sinks``) and stops balancing the gated branches.
The gated registers then came up to 80 ps late::

    worst slack max -216.04
    worst slack min -138.83
    [INFO RSZ-0032] Inserted 5694 hold buffers.
    clock_repair: slow setup WNS -101.2 ps, hold WNS 12.0 ps

Hanging the gates on the register tree by script, each on the net whose
arrival fits the mean less the gate's own 44 to 79 ps, after taking their
tree and the head chain of delay buffers away, missed its estimates by up to
60 ps. The gates of 300 registers need taps within 40 ps of the port, and the
long upper nets of the tree slowed once they carried them::

    clock_repair: 63 clock gates taken off their tree, 40 of its buffers removed
    clock_repair: ungated mean 133.3 ps at the fast corner, 4938 registers from 137.9 to 230.1 ps
    [INFO RSZ-0032] Inserted 5384 hold buffers.

Both were taken out again, so the gates keep the tree builder's own tree.

Fixes
-----

- ``flow/scripts/scan_order.tcl``, sourced by ``clock_repair.tcl`` once the
  tree and the bank buffers are in, takes every scan input off its chain and
  stitches the chains again by clock leaf: the leaves in order of their
  mean arrival, latest first, toured by distance within 4 ps windows, and
  the flops of each leaf toured by distance. The order is cut into the 16
  chains of 308 or 309 flops, each on its old ports. The last flop of each
  chain drives its scan output's port buffer through a new BUFx2 beside it.
  It writes ``scan_chains.json`` again and walks every chain back from its
  port.
- The bank buffers may hang on any net of the ungated tree, with 40 ps for
  the buffer in the estimate.
- A BUFx12 (``clkbuf_port``) stands beside the clock pin and drives the
  tree, so that the lane alone and the top both drive only its input.
- ``MAKE_TRACKS`` goes on make's command line, because the platform's
  configuration overwrites it.

After
-----

::

    scan_order: 4938 flops on 486 leaves, clocked 199.4 to 239.1 ps at the fast corner
    scan_order: 4938 flops in 16 chains, 486 leaf groups, 15626 um of chain wire
    [INFO RSZ-0046] Found 1266 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3060 hold buffers.
    clock_repair: slow setup WNS 17.4 ps, hold WNS 15.0 ps
    clock_repair: fast setup WNS 202.3 ps, hold WNS 10.0 ps
    hold_paths: port -> reg                         782     -29.2      -4.6
    hold_paths: port -> scan                         12     -27.5       1.8
    hold_paths: reg -> reg across leaves            324     -23.2      10.7
    hold_paths: reg -> scan across leaves           136     -10.9      -0.1

=============================== ================== ==================
item                            committed tree     this run
=============================== ================== ==================
endpoints under 10 ps, fast     3,374              1,254
shift endpoints across leaves   1,729              136
bank input endpoints            397                0
input port endpoints            863                794
hold buffers after repair       5,276              3,060
hold WNS after repair, fast     +7.7 ps            +10.0 ps
setup WNS after repair, slow    +27.8 ps           +17.4 ps
cell area after the tree        not measured       5,349.5 um2
=============================== ================== ==================

The cell area after the tree sized the new outline, 140.778 x 106.38 um, at
52% (floorplan document, section Lane partition).

What is open
------------

The inputs are now most of the hold buffers. In the routed lane of
``mcr_lane_clock_2``, 2,637 of the 3,555 hold cells lie between an input
port and its register. They follow from the budget, which counts the outside register's launch as
0 ps after the mean, and no tree change removes that. A minimum input delay
of the outside flop's clock-to-output (about 25 ps at the fast corner), or
delay cells (``HB*xp67``, barred with the other ``*xp*`` cells), would. The
gates still have a tree of their own, with the delay chain at the head of
the register tree. The clock pin's buffer adds about 20 ps to every
register's latency, so the derates take about 2 ps more from each hold
path.

mcr_route_4: the top routed to GDS and through a whole sign-off run
===================================================================

This run took the top from synthesis to GDS on the views of the rebuilt
lane, whose whole ``signoff run`` again gave SIGNOFF PASS (28 checks, its
figures within 2% of ``runs/signoff.csv``). Up to detailed routing the
flow files are those of commit 881275c: the west arm's band of six rows with
the port buffers spread along it, and repair of slew (20% under the limit)
and timing after global routing (record ``mcr_band_4``). The repair stage
ran on ``route_repair.tcl`` of commit 0742116, and its pass-through and the
final stage on the files of commit 8423e37. Global and detailed routing ran at 8
threads. Command::

    make top-final MCR_ROUTE_CORES=8

Placement, clock tree and global routing
----------------------------------------

======================================== =====================
figure                                   ``mcr_route_4``
======================================== =====================
cells after placement (report)           22,234
utilization after placement (report)     43.3%
crossing / band density after placement  63.9% / 41.9%
setup after placement, ideal clocks      -86.6 ps
setup / hold before repair at the tree   -148.2 / -84.7 ps
hold buffers at the tree                 3,466
setup / hold after repair at the tree    +1.5 / +9.2 ps
global routing                           4 extra iterations, 37 s, no overflow
======================================== =====================

The repair after global routing found 411 slew misses and put 124 buffers
on 389 nets, brought setup from -36.8 ps to within 0.4 ps of its 10 ps
margin, and added 216 hold buffers::

    M2              400846        101474           25.31%             0 /  0 /  0
    M3              492616        174669           35.46%             0 /  0 /  0
    M4              419949        173284           41.26%             0 /  0 /  0
    M5              437496        175013           40.00%             0 /  0 /  0
    M6              349070        116796           33.46%             0 /  0 /  0
    M7             1724936        190118           11.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 580401 um

Detailed routing converged to no violation in 47 minutes, while other
runs shared the machine::

    iteration   0       1      2      3    4   5   6   7
    violations  12,624  2,189  1,724  122  4   1   1   0

Repair on the routed database
-----------------------------

``route_repair.tcl`` extracted the routed database::

    route_repair: before corner=slow setup_wns_ns=-0.0222 setup_tns_ns=-0.3627 hold_wns_ns=0.0086 hold_tns_ns=0.0000
    route_repair: before corner=fast setup_wns_ns=0.1612 setup_tns_ns=0.0000 hold_wns_ns=0.0003 hold_tns_ns=0.0000
    route_repair: before max_slew_violations=157 max_cap_violations=0

Its repair put 35 buffers on 97 nets and resized 3 cells, and detailed
routing of the 694 touched nets stopped five minutes in::

    [ERROR DRT-1231] Pin u_cmd_decoder.queue_point\[166\]$_DFF_P_/SE does not have access point

The pin's net (``net5690``, a branch of the scan enable) was not touched; a
repair buffer placed beside the flop changed its pin access. The script now
also routes again the nets of every cell within one row and 2 um of a new
or changed cell; that change has not run yet. For this run the stage was
repeated with ``ROUTE_REPAIR_SKIP=1``, which passes the routed database on
unchanged, so the final stage and sign-off saw the misses above.

The top's GDS first lacked the lane's layout (``GDS_ALLOW_EMPTY`` let the
merge leave ``mcr_lane`` empty, and sign-off's DRC check reported it). The
flow now merges the lane's GDS into the top's, and the final stage was run
again for it.

Final figures (flow report)::

    final: slow  setup WNS   -22.2 ps, TNS   -362.7 ps, hold WNS     8.6 ps, TNS      0.0 ps, mean clock arrival 597.8 ps
    final: fast  setup WNS   161.2 ps, TNS      0.0 ps, hold WNS     0.3 ps, TNS      0.0 ps, mean clock arrival 356.7 ps

The setup misses end on ``u_fill_master.fill_data``. The path starts at
``u_fill_master.r_id[0]`` (clock at 686.6 ps), runs through three repeaters,
a select of fanout 31 and a buffer of fanout 65, and is captured on the fill
gate's branch at 544.0 ps, 142 ps earlier (design review R21).

Sign-off
--------

The whole run (``signoff run signoff/mcr.toml -j 8 --record``) on the
final database with the lane's layout merged::

    SIGNOFF FAIL mcr (not signed off): 23 passed; failed: drc, lvs, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS and record failed only because their pending rows had nothing
left to hold (``nothing fails under the pending row``), so those rows were
removed; with them out the run is OPEN on four items. The first run, on
the GDS without the lane, had also failed ``structure`` on the AR channel's
fixed fields and ``axi_rresp[0]``, which the configuration now lists under
``[[allow]]`` with their reasons. The open items::

    fail slew/func/SS: 138 pins over; worst place5500/A 0.4144 ns (at most 0.32), input1140/A 0.3844 ns (at most 0.32)
    fail setup/func/SS: -0.022206 ns (at least 0), u_fill_master.r_id[0]$_DFF_P_/QN to u_fill_master.fill_data[63]$_SDFF_PP0_/D; 33 of 12119 endpoints miss, by 0.3636 ns in all
    fail port_skew/func/SS/clk: 0.050188 ns (at most 0.046875), u_fill_master.r_id[1]$_DFF_P_/CLK at 0.648, mean 0.5978; 5 of 428 port registers over
    fail drop/VDD: 11.911 % (at most 1.6), 83.4 mV at u_lane3 (331.959, 57.422)
    fail drop/VSS: 14.777 % (at most 1.6), 103 mV at u_lane2 (10.481, 57.337)

The drop was first read at 18.6% (VDD): the committed feed points had been
written for the outline before RTL freeze (325 x 223 um) and left the east
and north strips of the final die without bumps. ``scripts/bump_sources.tcl``
wrote them again from this run's database (35 VDD and 24 VSS bumps). The
total power is 680 mW, of which the four lanes bring 149.6 mW each, and the
voltage file holds one node for each lane, at its outer edge, where the
worst drop lies. The grid above M6 was sized for the 2.4 W/mm2 of the
macros at 2.0 mW each; it has not been sized again for this power.

The sign-off command's own analysis script for VDD (``ir/VDD.tcl``) was run
again outside it on this database, with wider straps drawn over the
existing ones (centred on them, vias left as they were) and with the
lanes' power scaled, to see how far the grid alone goes. The first row
repeats the sign-off figure::

    M7 width  M8, M9 width  lane power   worst drop         average drop
    0.544     1.6           149.6 mW     83.4 mV (11.9%)    28.2 mV
    0.544     4.8           149.6 mW     49.7 mV (7.1%)     10.9 mV
    1.6       4.8           149.6 mW     46.4 mV (6.6%)     10.3 mV
    0.544     1.6           55.6 mW      45.1 mV (6.4%)     16.4 mV
    0.544     4.8           55.6 mW      26.1 mV (3.7%)      6.8 mV

The 55.6 mW rows take the lane's bank macros at 2.0 mW each in place of
their Liberty power plus 2.0 mW. The worst node is in each case a lane's
pin at its outer edge; the worst standard cell drops 8 mV with 4.8 um
straps. The current in the segments around that lane node is 2 to 3 mA, so
the lane's current reaches the grid spread over its pins. Wider straps on
M8 and M9 alone do not reach the 1.6% share at either power, so the top
grid over the lanes needs another structure (denser M7 over the lanes'
outer halves, or more of M8 and M9), or a different split of the 2%
between the levels. None of these is in the flow.

Own scripts
-----------

========================================= ===========================================
script                                    result on ``mcr_route_4``
========================================= ===========================================
scan shift simulation (with the lanes)    PASS, 80 chains, 26,205 flops, 410 shift cycles
four-state reset simulation               PASS, 3,218 checks
flat timing, slow corner                  FAIL, setup -66.9 ps, hold -19.4 ps
flat timing, fast corner                  FAIL, setup +141.8 ps, hold -3.0 ps
floorplan and scan check                  FAIL on utilization, 48.99% against 54% +/- 3
SLVT share                                PASS, 3.16% (766 of 24,218 cells)
channel width                             PASS, 11.80 um
========================================= ===========================================

The flat setup misses are the lanes' scan outputs to the top's
``scan_out`` ports, which pass in the top's own timing on the lanes' views;
where the views and the flat lane part on these paths has not been studied.
The flat hold
misses are fill port inputs to ``u_fill_master.r_data``: the flat run's
constraints count the port budget from a mean clock arrival of 531.7 ps,
over the lanes' registers too, where the top's own run has 597.8 ps. The
flat timing script printed one warning for each unconnected driver pin
(4,098 lines) while it counted unannotated nets; the count was right, and
the script now skips those pins.

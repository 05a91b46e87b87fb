mcr_lane_route_2: clock tree and global route without scan, detailed route stopped
===================================================================================

This run took the lane without scan through ``make lane-route`` on the
outline of ``mcr_lane_place_5`` (137.538 x 103.68 um), with the bank clock
fix of ``mcr_lane_route_1``. Each bank clock pin has its own BUFx12, fed
from a leaf of the ungated tree about 60 ps ahead of the registers' mean
at the fast corner. The repair hook then read the constraints again with
the tree built, so that the port budgets count from the registers' mean
arrival, and repaired both corners with margins of 10 ps::

    clock_repair: register mean 183.3 ps at the fast corner, banks aimed at 123.3 ps
    worst slack max 2.08
    worst slack min -77.54
    [INFO RSZ-0046] Found 1535 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4715 hold buffers.
    clock_repair: slow setup WNS 14.8 ps, hold WNS 20.2 ps
    clock_repair: fast setup WNS 242.4 ps, hold WNS 6.9 ps

Global routing on M2 to M6 ended without overflow, and its repair added
30 buffers for slew and 147 hold buffers::

    M2              257312        122153           47.47%             0 /  0 /  0
    M3              331438        159702           48.18%             0 /  0 /  0
    M4              258722         79696           30.80%             0 /  0 /  0
    M5              272959         79611           29.17%             0 /  0 /  0
    M6              230771         71251           30.88%             0 /  0 /  0
    Total          1351202        512413           37.92%             0 /  0 /  0

The repair hook also looks for a chain of single buffers at the head of the
ungated register tree, to bypass the delay buffers that leave the port
registers late. The chain that it found leads to 33 registers only, which
came 11.4 ps after the rest, so nothing was bypassed and the tree is the
one of ``mcr_lane_route_1``. Of the hold buffers, most sit on the input
port paths, whose capture registers lie about 75 ps after the mean at the
slow corner.

============================== ============ ============ ============
figure                         after tree   after repair global route
============================== ============ ============ ============
setup WNS, slow (ps)           +2.1         +14.8        +11.8
hold WNS, slow (ps)            -77.5        +20.2        --
hold WNS, fast (ps)            -51.2        +6.9         --
hold WNS, both corners (ps)    -77.5        +6.9         +8.9
setup and hold TNS (ps)        --           0            0
hold buffers                   0            4,715        4,862
standard cells                 41,635       41,635       46,559
standard cell utilization     55.1%        55.1%        58.9%
clock skew, setup (ps)         229.4        --           232.5
overflow                       --           --           0
============================== ============ ============ ============

The tree step's own figures in ``4_1_cts.json`` (-98.1 ps setup, -383.8 ps
hold) are read before the repair hook runs. The skew figure is ORFS's and
counts the banks' early clock and the clock gates' trees.

Detailed routing did not converge and was stopped. On six threads, with
the machine shared, it took 100 minutes for three passes::

    [INFO DRT-0199]   Number of violations = 12252.
    [INFO DRT-0199]   Number of violations = 2129.

The second pass removed only 300 of the 2,430 violations left by the first,
and the run was ended in its third pass. No DRC report was written (the
first comes at pass five), so the violations have not been located. The
likely places are the bank pin channels (about 210 M4 pins on each bank's
33.6 um edge, two banks facing in 10.8 um) and the 866 pins on 66 um of the
west edge.

Not run: detailed routing to the end, fill, the final report, the SPEF, the
GDS, the layout picture and the sign-off run. The port registers' clock
skew (about 75 ps at the slow corner, against 5% of the period or 30 ps of
the mean) will fail the sign-off check ``clocks`` until the register tree
is balanced. The fast corner keeps 6.9 ps of hold after repair, short of
the 10 ps margin, and flat timing at the top will read 4 to 6 ps less. The
bank figures rest on the typical-only bank view.

Carmona-MCR runs
================

One row for each run that decided something. Slack is the slow corner's
setup slack with the 5% and 10% derates and 30 ps of uncertainty, on ideal
clocks with placement parasitics up to placement, and on the built tree with
placement parasitics after it. Overflow is the global placer's final overflow
or its routability estimate, or the global router's overflow. Hold is the
worst of both corners after the tree. For a routed run, slack and hold come
from the sign-off command on extracted parasitics, and DRC is the router's
count after detailed routing. The record of
each run is the file of the same name in this folder. ``mcr_lane_v15_3``,
``mcr_lane_eco_5`` and ``mcr_eco_5`` are recorded in ``mcr_route_16.rst``.

======================== ========= ================== ========= ========= ====== ============ ===== ==========================
run                      level     stage reached      WNS (ps)  TNS (ps)  hold   overflow     DRC   area
======================== ========= ================== ========= ========= ====== ============ ===== ==========================
``mcr_lane_place_1``     lane      floorplan (fails)  --        --        --     --           --    stub RTL, pin layers
``mcr_lane_place_2``     lane      placement          --        --        --     not read     --    42.5% utilization
``mcr_lane_place_3``     lane      detailed place     -73.7     -144.2    --     1.30 (est.)  --    130.73 x 98.55 um, 51.9%
``mcr_lane_place_4``     lane      detailed place     +112.1    0         --     1.30 (est.)  --    137.54 x 103.68 um, 52.4%
``mcr_lane_place_5``     lane      detailed place     +137.4    0         --     not read     --    137.54 x 103.68 um, 52.9%
``mcr_lane_route_1``     lane      clock tree (fails) -128.8    --        -227.4 --           --    RSZ-0060, banks on one leaf
``mcr_lane_route_2``     lane      detailed route     +11.8     0         +6.9   0 (global)   --    137.54 x 103.68 um, stopped
``mcr_lane_scan_1``      lane      GDS, sign-off      +4.1      0         +4.7   0 (global)   0     146.18 x 110.70 um, 53.6%
``mcr_lane_scan_2``      lane      GDS, sign-off      +19.3     0         +5.8   0 (global)   0     146.18 x 110.70 um, 53.7%
``mcr_lane_clock_1``     lane      clock tree         +17.4     0         +10.0  --           --    146.18 x 110.70 um, 46.6%, chains by leaf
``mcr_lane_clock_2``     lane      GDS, sign-off      +33.7     0         +7.0   0 (global)   0     140.78 x 106.38 um, 52.4%
``mcr_lane_clock_3``     lane      final (stopped)    --        --        --     --           471   clock leaf moved after routing
``mcr_lane_clock_4``     lane      GDS, sign-off      +5.0      0         +5.2   0 (global)   0     140.78 x 106.38 um, 52.45%, PASS
``mcr_place_1``          top       floorplan          --        --        --     --           --    stand-in lane and RTL
``mcr_place_2``          top       global placement   --        --        --     not read     --    DPL-0036 in legalization
``mcr_place_3``          top       detailed place     -118.1    -368.9    --     1.10 (est.)  --    stand-in lane, 51.2%
``mcr_place_4``          top       global (diverged)  --        --        --     0.89-0.97    --    325.08 x 223.36 um
``mcr_place_5``          top       detailed place     +118.6    0         --     0.099        --    325.08 x 223.36 um, 43.5%
``mcr_place_6``          top       detailed place     -109.4    -849.6    --     0.099        --    342.36 x 237.40 um, 45.6%, scan
``mcr_cts_1``            top       clock tree         +10.1     0         +9.9   --           --    342.36 x 237.40 um, 51.6%
``mcr_route_1``          top       global route       --        --        --     see record   --    342.36 x 237.40 um
``mcr_route_2``          top       detailed route     -1.2      -1.2      +9.7   0            11    342.36 x 237.40 um, 50.8%
``mcr_route_3``          top       detailed route     +10.0     0         +9.5   0            --    342.36 x 237.40 um, 51.0%
``mcr_band_4``           top       detailed route     -43.4     -259.1    -12.6  0            0     band trial, route_repair timing
``mcr_route_4``          top       GDS, sign-off      -22.2     -363.6    +0.3   0            0     342.36 x 237.40 um, 49.0%
``mcr_band_5``           top       routed repair      -11.0     -35.9     -4.1   0            1     port buffers at the pins
``mcr_band_6``           top       GDS, four items    -17.3     -17.3     -1.3   0            1     M8, M9 filled, drop 5.18%
``mcr_grid_1``           top       floorplan (grid)   --        --        --     --           --    drop estimate 1.13% / 1.28%
``mcr_route_5``          top       GDS, sign-off      -7.4      -7.4      +3.5   0            1     342.36 x 237.40 um, 49.3%
``mcr_route_6``          top       GDS, sign-off      -12.5     -29.7     -3.5   0            0     342.36 x 237.40 um, 49.4%
``mcr_route_7``          top       GDS, sign-off      -0.9      -0.9      +2.3   0            0     342.36 x 237.40 um, routed repair
``mcr_lane_slots_8``     lane      bench only         --        --        --     --           --    8 slots: 4 to 11 times the bursts
``mcr_lane_lookup_1``    lane      detailed place     +49.3     0         --     not read     --    146.18 x 110.70 um, 43.1%, one-stage lookup
``mcr_lane_lookup_2``    lane      detailed place     -87.5     -164.3    --     not read     --    held check from the port, input budget
``mcr_lane_lookup_3``    lane      detailed place     +52.6     0         --     not read     --    146.18 x 110.70 um, 42.9%, victim masked
``mcr_cts_2``            top       clock tree         +10.5     0         +10.0  0.190        --    340.90 x 262.44 um, 54.6%
``mcr_cts_3``            top       clock tree         +19.9     0         +9.9   0.191        --    340.90 x 262.44 um, 54.0%
``mcr_route_8``          top       global route       +12.9     0         +10.0  0            --    340.90 x 262.44 um, 53.8%, stopped
``mcr_route_9``          top       GDS, part sign-off +6.8      0         +3.2   0 (global)   4     330.10 x 258.12 um, 55.69%
``mcr_lane_eco_1``       lane      route (fails)      --        --        --     --           --    ECO on the old lane, 99 cells
``mcr_lane_eco_2``       lane      GDS, sign-off      -223.7    -7324.0   +7.4   --           0     140.78 x 106.38 um, 99 cells added
``mcr_cts_4``            top       clock tree         +16.2     0         +9.4   0.194        --    340.90 x 262.44 um, 54.2%, own tracks
``mcr_lane_eco_bench_2`` lane      bench only         --        --        --     --           --    ECO monitor by slot, +2.0% first tile
``mcr_lane_eco_bench_3`` lane      bench only         --        --        --     --           --    ECO retries refetch, collision +11%
``mcr_cts_5``            top       clock tree         +22.7     0         +9.8   --           --    330.10 x 258.12 um, lanes on time
``mcr_lane_eco_3``       lane      GDS, sign-off      +4.3      0         +5.4   --           0     140.78 x 106.38 um, 141 cells added, PASS
``mcr_route_10``         top       GDS, sign-off      +9.3      0         +3.1   0            1     330.10 x 258.12 um, 57.69%, FAIL equiv
``mcr_lane_v15_1``       lane      global route fails +14.0     --        --     GRT-0232     --    V15 pin rule, 3,402 hold buffers
``mcr_lane_v15_2``       lane      GDS, sign-off      +6.7      0         +3.9   0 (global)   0     140.78 x 106.38 um, 51.25%, HB hold, PASS
``mcr_route_11``         top       global route fails +27.1     0         +8.3   GRT-0232     --    330.10 x 258.12 um, east arm at 80-83%
``mcr_route_12``         top       GDS, sign-off      +3.2      0         +1.7   0            0     330.10 x 258.12 um, 57.40%, FAIL 3 items
``mcr_lane_eco_4``       lane      GDS, sign-off      +6.2      0         +2.7   --           0     140.78 x 106.38 um, 143 cells added, PASS
``mcr_eco_1``            top ECO   GDS, sign-off      +3.2      0         +1.7   --           0     on ``mcr_route_12``, FAIL 3 items
``mcr_route_13``         top       GDS, sign-off      +16.0     0         +2.4   0            0     330.10 x 258.12 um, 53.20%, FAIL drop
``mcr_lane_hold_1``      lane      GDS (trial)        -5.1      -5.1      +11.9  0 (global)   0     hold repaired to 17 ps, 2,565 HB
``mcr_eco_2``            top ECO   GDS, sign-off      +16.0     0         +2.4   --           0     on ``mcr_route_13``, OPEN drop
``mcr_route_14``         top       GDS, sign-off      +27.5     0         +2.6   0            0     330.10 x 258.12 um, 53.25%, OPEN drop
``mcr_eco_3``            top ECO   GDS, sign-off      +27.5     0         +2.6   --           0     on ``mcr_route_14``, OPEN drop
``mcr_route_15``         top       GDS, sign-off      +16.0     0         +3.2   0            0     330.10 x 258.12 um, 53.04%, PASS
``mcr_eco_4``            top ECO   GDS, sign-off      +16.0     0         +3.2   --           0     on ``mcr_route_15``
``release_1``            both      clean, release     +16.0     0         +3.2   0            0     4ab4ba8 rebuilt, --release PASS x4
``mcr_lane_v15_3``       lane      GDS, sign-off      +6.7      0         +3.9   0 (global)   0     as ``mcr_lane_v15_2``, scan_en timed, PASS
``mcr_lane_eco_5``       lane ECO  GDS, sign-off      +6.2      0         +2.7   --           0     on ``mcr_lane_v15_3``, 143 cells added, PASS
``mcr_route_16``         top       GDS, sign-off      +16.1     0         +3.4   0            0     330.10 x 258.12 um, 53.42%, PASS
``mcr_eco_5``            top ECO   GDS, sign-off      +16.1      0         +3.4   --           0     on ``mcr_route_16``, PASS
======================== ========= ================== ========= ========= ====== ============ ===== ==========================

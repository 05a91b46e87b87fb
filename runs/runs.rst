Carmona-MCR runs
================

One row for each run that decided something. Slack is the slow corner's
setup slack with the 5% and 10% derates and 30 ps of uncertainty, on ideal
clocks with placement parasitics. Overflow is the global placer's final
overflow or its routability estimate. Hold, DRC and routing figures come only
after the clock tree and routing, which no run has reached yet. The record of
each run is the file of the same name in this folder.

====================== ========= ================== ========= ========= ====== ============ ===== ==========================
run                    level     stage reached      WNS (ps)  TNS (ps)  hold   overflow     DRC   area
====================== ========= ================== ========= ========= ====== ============ ===== ==========================
``mcr_lane_place_1``   lane      floorplan (fails)  --        --        --     --           --    stub RTL, pin layers
``mcr_lane_place_2``   lane      placement          --        --        --     not read     --    42.5% utilization
``mcr_lane_place_3``   lane      detailed place     -73.7     -144.2    --     1.30 (est.)  --    130.73 x 98.55 um, 51.9%
``mcr_lane_place_4``   lane      detailed place     +112.1    0         --     1.30 (est.)  --    137.54 x 103.68 um, 52.4%
``mcr_lane_place_5``   lane      detailed place     +137.4    0         --     not read     --    137.54 x 103.68 um, 52.9%
``mcr_place_1``        top       floorplan          --        --        --     --           --    stand-in lane and RTL
``mcr_place_2``        top       global placement   --        --        --     not read     --    DPL-0036 in legalization
``mcr_place_3``        top       detailed place     -118.1    -368.9    --     1.10 (est.)  --    stand-in lane, 51.2%
``mcr_place_4``        top       global (diverged)  --        --        --     0.89-0.97    --    325.08 x 223.36 um
``mcr_place_5``        top       detailed place     +118.6    0         --     0.099        --    325.08 x 223.36 um, 43.5%
====================== ========= ================== ========= ========= ====== ============ ===== ==========================

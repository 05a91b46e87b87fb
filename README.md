# Carmona-MCR

Carmona-MCR is the motion-compensated 4D reslicer of a cardiac volume
ultrasound processor. For every voxel of an output tile it interpolates a
displacement toward two stored cardiac phases, gathers a trilinear sample from
each phase out of a brick cache, and blends the two by a temporal weight. It
is built on ASAP7 with a 1.0667 GHz core clock as one top level (`mcr`) with
eight displacement-store SRAMs and four hardened lane partitions (`mcr_lane`),
each with sixteen bank SRAMs. On cache hits it delivers four samples per
cycle on a 32-bit AXI4-Stream. A 256-bit pass-through bus on its own 1.0 GHz
clock crosses the block through two register stages.

**Status: not signed off.** Both levels have been placed, the lane with its
setup met at placement. No clock tree, routing, GDS or whole sign-off run
exists yet, and the top's placement with the real lane outline does not
converge. What is closed and what is open is listed below.

![Top level placed with the lane stand-in view (run mcr_place_3)](runs/mcr_place.png)

## Targets and measured results

Each figure names the run that gave it. Run records are in `runs/`, with a
table of all runs in `runs/runs.rst`, and each record says which RTL it ran
on. Bench, coverage and mutant figures were taken on the RTL of this landing.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner setup at placement | 0.9375 ns, WNS at least -47 ps | lane +137.4 ps; top -118.1 ps (stand-in lane view) | `mcr_lane_place_5`, `mcr_place_3` |
| `bus_clk` setup at placement | 1.0 ns, WNS at least -50 ps | -7.0 ps | `mcr_place_3` |
| hold (FF), routed timing, OCV on extracted parasitics | 8 ps uncertainty, 5% OCV | not run | none |
| hit throughput | at least 3.96 samples per cycle | 4.00 | bench run `workload`, sign-off bench check |
| lane hit latency | at most 16 cycles | 16 | specification, section Pipeline |
| lane cells | 25,000 estimate, 50,000 limit | 36,304 at synthesis, 37,330 placed and 3,143 taps | `mcr_lane_place_5` |
| top cells of its own | 14,000 estimate, 28,000 limit | 17,737 at synthesis, the 12 macro and lane instances included; 16,231 in `mcr_place_3` before the adder setting changed | CI synthesis of this landing, `mcr_place_3` |
| utilization | lane 52%, top 54% | lane 52.9%, top 51.2% (stand-in lane) | `mcr_lane_place_5`, `mcr_place_3` |
| plain channel width | at most 12 um | 11.86 um | channel script on `mcr_place_3` |
| SLVT share | at most 28% per level | lane 25.0% placed, top 0% | `mcr_lane_place_5`, `mcr_place_3` |
| static IR drop | 0.4% lane, 1.6% top | not run | none |
| routing layers | lane M1 to M6, top M1 to M7 | set in both flows, not routed | flow settings |
| scan | full scan, chains of at most 500 | not inserted | none |
| coverage | 90% lines and branches | top 99.6% lines, 99.1% branches; lane 100% and 100% | sign-off coverage check, 12 runs |
| mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 17 of 20; lane 29 of 30 and 19 of 20 | sign-off mutants check |

## Closed

- The specification, the interface specification, the design review table,
  the floorplan document and the protocol model write-up (`doc/`).
- Murphi models of the brick cache protocol (`make model`, outside CI). Both
  revisions pass; the planted faults give counterexamples.
- A bit-exact reference model in Python with its own self-test.
- The whole RTL at full size: top units, four lanes, 72 SRAM macros.
- A self-checking testbench of twelve runs written from the specification,
  passing under the sign-off command's bench check.
- Lane constraints and flow through detailed placement on a designed
  floorplan, with a placed-design check; top constraints and flow through
  detailed placement on a stand-in lane view.
- Own checks of utilization, SLVT share, channel width and the floorplan and
  scan rules, each seen to fail on a bad layout.

## Open

- The top's global placement with the real lane view (137.5 x 103.7 um)
  diverges (`runs/mcr_place_4.rst`). The top's last placed figures rest on a
  120 x 92 um stand-in.
- The top's setup at placement missed by 118 ps in `mcr_place_3`, on a ripple
  adder that the synthesis settings have since removed; not yet re-measured.
- `BRICK_SLOTS` stays at 16. At 8 slots, nearer the cell estimate, three
  bench runs make no progress (design review, R18).
- The lookup spans two pipeline stages (design review, R19).
- Scan insertion, clock trees, routing, GDS, hold, power and IR drop, the
  flat timing across levels, the scan shift and four-state simulations, and
  every whole `signoff run` are not done.
- Lanes cannot be mirrored north to south, and the store rows overlap the
  lane pin spans (design review, R20).
- The ECO revision is not started.

## Using the repository

The machine needs the sign-off command `signoff` (1.6d), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
its built-in `read_slang`, Verilator 5, Icarus Verilog and KLayout. The test
command is

    bash .ci/run

which installs its packages and runs `make ci`: the reference model's
self-test, the own checks on their good and bad layouts, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane flow through placement with its
placed-design check, `signoff run --early` on the placed lane and on the top's
synthesized netlist, and the floorplan check of the placed lane.

| command | what it does |
|---|---|
| `make lane-place` | lane synthesis, floorplan and placement in `build/mcr_lane` |
| `make top-place` | lane views, top synthesis, floorplan and placement in `build/mcr` |
| `make model` | Murphi models, about ten minutes (needs the `rumur` package) |
| `make ci` | what CI runs |

On this machine a clean clone of this landing took about 25 minutes through
`bash .ci/run`, with the same lane figures as `mcr_lane_place_5` (37,330
placed cells, 52.86% utilization), since every flow step runs at a fixed
thread count. Each flow stage is rerun only when the checksum of its inputs
changes.
`build/` is a scratch folder and is never committed.

Open items stand in `signoff/pending` with their figures.

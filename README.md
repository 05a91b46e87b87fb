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

**Status: the lane is signed off; the top is not.** The lane is routed to
GDS with scan, and its second run (`mcr_lane_scan_2`) gives SIGNOFF PASS in a
whole `signoff run` (figures recorded in `runs/signoff.csv`). The top was
built again on the views of that lane (`mcr_route_3`): +10.0 ps setup and
+9.5 ps hold after its clock tree, no overflow at global routing, and four
spacing markers left in detailed routing, which was still running at this
landing. The top has no GDS, parasitics or whole sign-off run yet. The RTL is
frozen and the outline is fixed at 342.356 x 237.4 um. What is closed and
what is open is listed below. The figures come from the runs named in the
table; `mcr_route_3` ran on the flow files of commit c1010fe up to detailed
routing, and its repair and final stages had not started. Commit 72d3c53
added free tracks beside the top's clock ports, checked only on a placement
trial's pin placement.

![Top level after its clock tree (run mcr_cts_1): lanes and store macros blue, pin strips and the west arm red, cells orange to red by density](runs/mcr_cts.png)

The routed lane (run `mcr_lane_scan_1`) is in `runs/mcr_lane_final.png`.

## Targets and measured results

Each figure names the run that gave it. Run records are in `runs/`, with a
table of all runs in `runs/runs.rst`. Figures that rest on the SRAMs'
typical-only view or on placement parasitics are estimates. Bench, coverage
and mutant figures come from the sign-off command's checks on the RTL of
this landing.

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner | 0.9375 ns; within 5% at placement | lane +19.3 ps routed, sign-off timing; top +10.0 ps after the clock tree (placement parasitics); at placement lane +137.4 ps (no scan), top +118.6 ps | `mcr_lane_scan_2`, `mcr_route_3`, `mcr_lane_place_5`, `mcr_place_5` |
| `bus_clk` setup | 1.0 ns | +181.1 ps at placement with scan | `mcr_place_6` |
| hold, both corners | 8 ps uncertainty | lane +5.8 ps (fast) routed, sign-off timing; top +9.5 ps after the clock tree, placement parasitics | `mcr_lane_scan_2`, `mcr_route_3` |
| routed timing with extracted parasitics and 5% OCV | as above | lane: slack, corners and parasitics pass at both corners and both modes; top not yet routed in detail | `mcr_lane_scan_2` |
| hit throughput | at least 3.96 samples per cycle | 4.00 | bench run `workload`, sign-off bench check |
| lane hit latency | at most 16 cycles | 16 | specification, section Pipeline |
| lane cells | 25,000 estimate, 50,000 limit | 36,288 at synthesis; 44,731 routed, plus 3,390 taps | `mcr_lane_scan_1` |
| top cells of its own | 14,000 estimate, 28,000 limit | 17,737 at synthesis with the 12 macro and lane instances; 24,664 after the clock tree, plus 2,657 taps | `mcr_cts_1` |
| utilization | lane 52%, top 54% | lane 53.65% routed; top 51.02% after the clock tree, 0.02 points inside the 3-point band | own floorplan check on `mcr_lane_scan_2` and on the clock-tree database of `mcr_route_3` |
| plain channel width | at most 12 um | 11.80 um | channel script on `mcr_cts_1` |
| SLVT share | at most 28% per level | lane 21.34% routed, top 3.2% | SLVT script on `mcr_lane_scan_2`, `mcr_cts_1` |
| static IR drop | 0.4% lane, 1.6% top | lane 0.31% (VDD), 0.30% (VSS); top not run | sign-off ir check, `mcr_lane_scan_2` |
| routing layers, DRC, LVS | lane M1 to M6, top M1 to M7 | lane routed on M2 to M6 with no violation, sign-off routing, DRC and LVS pass; top global route on M2 to M7 with no overflow, detailed routing unfinished, at 4 spacing markers from iteration 21 on | `mcr_lane_scan_2`, `mcr_route_3` |
| power, workload | none | lane 149.6 mW, 126.0 mW of it in the bank macros | sign-off power check, `mcr_lane_scan_1` |
| scan | full scan, chains of at most 500 | 16 chains per level, at most 346 flops; shift simulation passes on the routed lane (16 chains) and on the top's clock-tree netlist with the lanes (80 chains, 26,205 flops) | `mcr_lane_scan_1`, `mcr_cts_1`, `scripts/scan_shift_sim.py` |
| four-state reset simulation | no unknown control output | passes on the routed lane (1,236 checks) and on the top's clock-tree netlist (3,218 checks) | `scripts/four_state_sim.py` |
| flat timing across levels | setup and hold at both corners | not run: needs both levels' routed parasitics | none |
| coverage | 90% lines and branches | top 99.6% lines, 99.1% branches; lane 100% and 100% | sign-off coverage check, 12 runs |
| mutants | 26 of 30, 14 of 20 control | top 27 of 30 and 17 of 20; lane 29 of 30 and 19 of 20 | sign-off mutants check |

## Closed

- The specification, the interface specification, the design review table
  (R1 to R23), the floorplan document and the protocol model write-up
  (`doc/`).
- Murphi models of the brick cache protocol (`make model`, outside CI). Both
  revisions pass; the planted faults give counterexamples.
- A bit-exact reference model in Python with its own self-test.
- The whole RTL at full size: top units, four lanes, 72 SRAM macros. The RTL
  is frozen (specification, first section).
- A self-checking testbench of twelve runs written from the specification,
  passing under the sign-off command's bench check, with coverage and mutants
  in CI.
- The lane routed to GDS with scan (`mcr_lane_scan_2`), signed off by a
  whole `signoff run` (SIGNOFF PASS, 27 checks), with the bank pin channels strapped for
  the static drop (0.31%) and the clock and pin slew repaired.
- The top's global routing on the signed-off lane's abstract, with no
  overflow (`mcr_route_3`).
- A timing repair stage on the top's routed database
  (`flow/mcr/route_repair.tcl`), which passes the database through when
  every corner meets; its repair branch has not been seen to finish.
- Both levels placed at full size on designed floorplans with slow-corner
  setup within 5% of the period (`mcr_lane_place_5`, `mcr_place_5`), and
  again with scan and the final outline (`mcr_lane_scan_1`, `mcr_place_6`).
- Scan insertion by own odb scripts at both levels, and the scan shift
  simulation through every chain.
- Clock trees at both levels, with the SRAM clock pins on the register tree.
- The four-state reset simulation at both levels.
- Own checks of utilization, SLVT share, channel width and the floorplan and
  scan rules, each seen to fail on a bad layout.

## Open

- The top's detailed routing (`mcr_route_3`, on the views of the signed-off
  lane) had four spacing markers left from iteration 21 on and was still
  running at this landing, so the top has no GDS,
  parasitics, IR drop, flat timing or whole `signoff run`. Three of the four
  markers are clock ports on the west edge, whose wires carry the tree's
  double spacing next to ports on the neighbouring M6 tracks (the flow now
  keeps 0.2 um free beside each clock port, not yet routed); the fourth is
  at a corner of
  `u_lane2`. The router's slow middle iterations lay
  at the crossing of spine and channel, where detailed placement packed 91%
  of cell area: 197 repeaters of the west arm's wires and other cells that
  global placement left over the arm's blockage were legalized there. Three
  trials opened a band of rows in the arm for the repeaters; each lowered
  the crossing's density, but each failed in the clock-tree step (hold
  repair or legalization in the band), so none is in the flow (record
  `runs/mcr_route_3.rst`).
- The repair branch of `route_repair.tcl` was run once on a copy of the
  routed lane: its detailed routing still had 449 violations after two
  iterations and was stopped.
- The top's clock tree delays the ungated registers by about 340 ps to meet
  the lanes' insertion and leaves the gated branches earlier, so hold repair
  adds 3,453 buffers in `mcr_route_3` (design review, R21). The lane's tree needs 4,715 hold
  buffers without scan and 5,933 with it (R22).
- Flat timing across the levels has not run.
- The top's utilization is 51.02% after its clock tree (`mcr_route_3`), at the
  edge of the 3-point band around 54%; the routed figure is not measured.
- `BRICK_SLOTS` stays at 16. At 8 slots, nearer the cell estimate, three
  bench runs make no progress (design review, R18).
- The lookup spans two pipeline stages (design review, R19).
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
self-test, the own checks on their good and bad layouts and the scan shift
simulation's own test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane flow through
placement (with scan) and its placed-design check, `signoff run --early` on
the placed lane and on the top's synthesized netlist, and the floorplan and
scan check of the placed lane.

| command | what it does |
|---|---|
| `make lane-place` | lane synthesis, floorplan, scan and placement in `build/mcr_lane` |
| `make lane-final` | the lane on through clock tree, routing, final report and GDS |
| `make top-place` | lane views, top synthesis, floorplan, scan and placement in `build/mcr` |
| `make top-final` | the top on through clock tree, routing, final report and GDS |
| `make signoff` | both levels to GDS, `signoff run` at each, and the own scripts on the final databases (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make model` | Murphi models, about ten minutes (needs the `rumur` package) |
| `make ci` | what CI runs |

A clean clone of this landing's flow files passed `bash .ci/run` in about
28 minutes on this machine while other runs shared it, with the mutant
checks the longest step.

The sign-off configurations read the flow's results folders by default;
`-D results=FOLDER` (and `-D lane_results=FOLDER` at the top) reads a run
made elsewhere. Each flow stage is rerun only when the checksum of its inputs
changes, and every flow step runs at a fixed thread count, so runs repeat.
`build/` is a scratch folder and is never committed.

The own scripts that stand beside the sign-off command are
`scripts/utilization.tcl`, `slvt_share.tcl`, `channel_width.tcl`,
`floorplan_check.tcl` (with the rules of each level), `scan_shift_sim.py`,
`four_state_sim.py` and `flat_timing.tcl`.

Open items stand in `signoff/pending` with their figures.

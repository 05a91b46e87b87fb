mcr_band_6: the band trial with the top's M8 and M9 filled with straps
=====================================================================

This run took the top from synthesis to GDS in a build folder of its own,
on the rebuilt lane's final views, with the changes of ``mcr_band_5`` (ten
rows in the west arm's band, the west port buffers next to their pins, slew
repaired 35% under the limit at global routing) and one more: the M8 and M9
straps are 2 um wide on a 6.25 um pitch, two of each rail every 12.5 um, in
place of one 1.6 um strap. 2 um is the layers' widest width in the
technology LEF; 4.8 um straps stopped the floorplan (PDN-0107). The flow
files of this run are those of the commit that brings this record, where
they are now the flow. The routed repair stage was passed through
(``ROUTE_REPAIR_SKIP=1``), because ``mcr_band_5`` had shown that its routing
keeps one marker. Command, in a separate checkout::

    ROUTE_REPAIR_SKIP=1 make top-final MCR_LANE_RESULTS=<lane results> MCR_ROUTE_CORES=8

Placement, the tree and routing came out as in ``mcr_band_5`` (the M8 and
M9 straps change no lower layer): +10.9 / +9.5 ps after the tree, 3,755
hold buffers, global routing 28.5 minutes, detailed routing 56 minutes with
the same one marker from iteration 6 to the last. The feed points were
written again by ``scripts/bump_sources.tcl`` from this run's database
(35 VDD and 24 VSS bumps, 105 and 72 feed points).

A sign-off run of four items only (``--only ir,electrical,slack,routing``)
gave::

    fail slew/func/SS: 4 pins over; worst output1245/A 0.3421 ns (at most 0.32), input1118/A 0.3362 ns (at most 0.32)
    fail setup/func/SS: -0.017294 ns (at least 0), out_tready to u_out_slice.u_skid_gate.u_icg/ENA; 1 of 12119 endpoints miss
    fail output_setup/func/SS: -0.002274 ns (at least 0), u_lane2/scan_out[12] to scan_out[44]; 1 of 407 endpoints miss
    fail hold/func/SS: -0.001335 ns (at least 0), axi_rdata[53] to u_fill_master.r_data[53]$_DFF_P_/D; 1 of 12119 endpoints miss
    fail drop/VDD: 2.7826 % (at most 1.6), 19.5 mV at u_disp_store.g_bank[0].u_sram.g_128.u_macro (154.64, 218.232)
    fail drop/VSS: 3.2756 % (at most 1.6), 22.9 mV at u_disp_store.g_bank[6].u_sram.g_128.u_macro (175.36, 18.72)
    fail rules/Lef58EolKeepOut/M4: 1 in routing/violations.txt: u_disp_store.g_bank[4].u_sram.rd_data[59] and u_disp_store.g_bank[4].u_sram.rd_data[60] at 158.819 10.836 um

======================================== ======================== ========================
figure (sign-off)                        ``mcr_route_4``          ``mcr_band_6``
======================================== ======================== ========================
setup, SS                                -22.2 ps, 33 endpoints   -17.3 ps, 1 endpoint
hold, SS                                 passes                   -1.3 ps, 1 endpoint
pins over the slew limit, SS             138                      4
static drop, VDD / VSS                   11.9% / 14.8%            2.78% / 3.28%
worst drop at                            lane outer edges         store macros
router markers                           0                        1
======================================== ======================== ========================

Correction (record ``mcr_grid_1``): this sign-off run was made in a
checkout without the lane's sign-off folder, and the command then counted
each lane with 0 W, without a message (81.5 mW in all). With the lanes at
their own run's 149.6 mW the same database drops 5.18% on VDD and 6.25% on
VSS, worst at the lanes' outer edges. The figures in the table and the
paragraph below are those of the run as made.

The drop now lies at the store macros at the ends of the spine, and is
still over the top's 1.6% share. The other sign-off items, the own
scripts and the flat timing were not run on this database. The routed
repair stage was not run, so its slew, setup and hold repair did not get
to work on the few misses left.

mcr_band_5: port buffers next to their pins, a wider slew margin at global routing
==================================================================================

This trial ran the top from synthesis to the repair stage in a build
folder of its own, on the rebuilt lane's final views, with three changes
to the flow files of commit 0742116 that are not in the flow:

- the west arm's band has ten rows (2.7 um) in place of six;
- ``global_place.tcl`` places the 334 west port buffers in the order of
  their pins along the first 65 um of the band (about half its density
  there), next to their pins, in place of spreading them along the whole
  arm;
- ``global_route.tcl`` repairs slew 35% under the limit in place of 20%.

The routed repair stage was that of commit 8423e37, which also routes
again the nets of the cells beside every new or changed cell.

Cause
-----

In ``mcr_route_4`` the port buffers spread along the whole band left port
nets up to 146 um long on the external driver alone, and those nets, the
broadcast nets to the lanes and the lanes' scan outputs ended over the slew
limit once routed (157 pins by the repair stage's count).

Results
-------

======================================== ===================== =====================
figure                                   ``mcr_route_4``        ``mcr_band_5``
======================================== ===================== =====================
utilization after placement (report)     43.3%                  42.5%
crossing / band density after placement  63.9% / 41.9%          64.9% / 25.7%
setup / hold after repair at the tree    +1.5 / +9.2 ps         +10.9 / +9.5 ps
hold buffers at the tree                 3,466                  3,755
repair at global routing                 124 buffers, 22 sized  279 buffers, 722 sized
                                         216 hold buffers       439 hold buffers
global routing stage with repair         6.6 minutes            28.5 minutes
router violations, last iteration        0                      1
slow setup, routed (route_repair)        -22.2 ps               -11.0 ps
hold, routed, slow / fast                +8.6 / +0.3 ps         -4.1 / +3.2 ps
slew misses, routed (route_repair)       157                    4
======================================== ===================== =====================

Global routing took long because the repair's legalization ran cell by
cell on one thread. Detailed routing went 13,416, 2,372, 1,872, 132, 7, 7
and then kept one marker to its last iteration::

    violation type: Lef58EolKeepOut
        srcs: net:u_disp_store.g_bank\[4\].u_sram.rd_data\[59\] net:u_disp_store.g_bank\[4\].u_sram.rd_data\[60\]
        bbox = (158.8190, 10.8240) - (158.8190, 10.8480) on Layer M4

It lies between two neighbouring read-data pins of a store macro at the
south store row; it has not been studied.

The repair stage repaired the 4 slew misses, 5 setup and 6 hold endpoints
(4 buffers, 4 cells sized, 11 hold buffers), added the nets of 802
neighbouring cells to the 57 touched ones and routed the 859 again. No pin
was left without access point this time (DRT-1231 stopped ``mcr_route_4``'s
repair), and the routing went 2,844, 329, 294, 6, 3, 3, 1 in 46 minutes,
but the same end-of-line marker stayed, so the stage stopped on it::

    route_repair: 1 routing violations after the repair
    Error: route_repair.tcl, 338 route_repair: 1 routing violations after the repair, see 5_4_repair_drc.rpt

Timing after the repair was therefore not read, and the trial has no
final database or sign-off run. The port buffers next to their pins and
the wider slew margin cut the routed slew misses from 157 to 4 and the
setup miss by half, so they are the next candidates for the flow, together
with a fix for the marker at the store macro pins.

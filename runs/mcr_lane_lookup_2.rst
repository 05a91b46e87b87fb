mcr_lane_lookup_2: the held check from the lane's port
======================================================

The one-stage lookup of ``mcr_lane_lookup_1`` held the lookup and the bank
read for a cycle at every fill's first beat, which a review of the revision
showed to cost a cycle per fill in every lane and to keep the ECO lane
stalling on fills that no corner reads (design review, V6). This run (RTL of
commit c8bcf03) removed the hold and masked the claimed slot in the lookup
instead. To have the claim from registers at the first beat, the lane
compared the brick at its port with every tag a cycle ahead and registered
whether the brick was already held. The flow and outline were those of
``mcr_lane_lookup_1``. The placed check gave::

    check_placed: 34046 cells, 3390 taps, SLVT 9.1% of cells
    check_placed: setup WNS -87.5 ps, TNS -164.3 ps at the slow corner (placement parasitics)

    Startpoint: fill_brick[2] (input port clocked by clk)
    Endpoint: u_cache.held[0]$_SDFF_PP0_
                            515.62  515.62 ^ input external delay
                                    958.35   data arrival time
                                    -87.48   slack (VIOLATED)

The lookup itself kept +48.6 ps. The two failing endpoints are the held
registers: the lane's input budget takes 55% of the period outside, and the
buffer tree of the port's brick bits to 32 tag compares does not fit in the
rest. The next run (``mcr_lane_lookup_3``) masks the registered victim at
every first beat of its phase, installed or not, which needs no compare with
the port's brick.

Not run: clock tree, routing, hold and the fast corner.

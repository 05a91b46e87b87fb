mcr_lane_place_2: open supply pins and an unread SDC
====================================================

The lane placed on an outline of 139.32 x 103.73 um after the RTL had shrunk
to 29,881 cells (3,838 um2 after synthesis). ``check_placed.tcl`` failed, as
it should, and two of its findings were faults in the check itself.

Open supply pins
----------------

The buffers that placement repair adds had no supply nets::

    check_placed: FAIL supply pin place7228/VDD is unconnected
    check_placed: FAIL 4212 unconnected supply pins in all

The flow connects them only in its final report. ``detail_place.tcl`` now runs
``global_connect`` after detailed placement.

Constraints never read
----------------------

The check reported 4,138 unclocked registers and 5,550 unconstrained
endpoints. ``with_output_to_variable`` evaluates its script in its own scope
and returns an error as its result, so ``read_sdc $sdc`` failed on an unknown
variable and nothing was reported. The check now captures the output with
``sta::redirect_string_begin`` and ``_end``, keeps the error, and fails when
no clock exists after the SDC. The Liberty is also read before the database.
Its log scan now counts only messages that quote a name (``'x' not found``),
because the ASAP7 Liberty warnings ``STA-1111 ... not found in cell`` are
harmless.

Bad input
---------

On the first database of ``mcr_lane_place_3``, which passes, and with
``tests/cases/mcr_lane_missing_port.sdc`` (the lane SDC and one delay on the
port ``bc_missing``) in place of the lane SDC, the check fails with exit
status 1::

    check_placed: FAIL constraint matches nothing or is wrong in tests/cases/mcr_lane_missing_port.sdc:
      Error: mcr_lane_missing_port.sdc, 6 get_ports bc_missing matches nothing
    check_placed: FAIL constraint names a missing object: [WARNING STA-0366] port 'bc_missing' not found.
    check_placed: 2 failures

The command was ``LANE_SDC=tests/cases/mcr_lane_missing_port.sdc
LANE_PLACED_ODB=<placed database> openroad -no_init -exit
flow/scripts/check_placed.tcl``. The other failure cases (overlapping or
off-grid macro, unconstrained endpoint) were not planted.

============================== ================ ================
item                           before           after
============================== ================ ================
unconnected supply pins        4,212            0
unclocked registers reported   4,138            0
utilization                    42.5%            outline shrunk
============================== ================ ================

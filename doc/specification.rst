Carmona-MCR specification
=========================

Carmona-MCR is the motion-compensated 4D reslicer of a cardiac volume
ultrasound processor. For every voxel of an output tile it looks up a
displacement toward two stored cardiac phases, gathers a trilinear sample from
each phase and blends the two samples by a temporal weight. The block is built
on ASAP7 with a 1.0667 GHz core clock (``clk``, 0.9375 ns), as one top level
(``mcr``) and four instances (``u_lane0`` to ``u_lane3``) of one hardened lane
partition (``mcr_lane``). While every lookup hits its brick cache, the block
delivers four 8-bit samples per cycle, one from each lane.

This document is the plan of record. The behaviour at each port and register
is given in the interface specification, the placement and power plan in the
floorplan document, and the faults found in the plan, with their fixes, in the
design review.

The RTL is frozen. The first freeze came when the lane pipeline reached 16
stages and the clock-tree runs of both levels met setup and hold with
placement parasitics. It was re-opened twice, each time for one change with
its reason:

* After the first full pass, the lookup completes in one cycle (L7), as the
  requirements state for the tag compare, slot select and bank address of
  one neighbourhood. It had spanned L6 and L7 (design review R19). The slot
  claimed at a first beat is masked out of the lookup from registers, so the
  claim adds no level to the stage (commits ff561c3 to f21eed7, design
  review V6).
* After the lane of that freeze was signed off, bench traffic with one idle
  cycle before every fill burst stopped two lanes for good: a retry that met
  a first beat missed its own brick behind the claim mask, and the same slot
  was claimed again at the next first beat (design review V15). The oldest
  waiting sample now also pins every VALID slot that holds one of its
  bricks (section Brick cache, Pins). The change adds 86 cells and no
  register, and the outline stays as it is.

Eight brick slots were tried in the same re-opening and not taken (section
Slot count). From this freeze on, an RTL change needs a reason from a report,
a review or a failing test, recorded with the change. The outline follows
from the lane's outline and the top's cell area, as the floorplan document
derives it. On the abstract of the signed-off lane of this freeze (run
``mcr_lane_clock_4``, the same abstract as ``mcr_lane_clock_2``) the
derivation gives 330.102 x 258.12 um (1.28:1), and the outline is fixed at
that. The requirements ask for about 1.4:1; the bands that keep the store
rows clear of the lane pin spans set the height.
The lane's functional ECO
(section ECO revision) is not part of the frozen RTL: it is kept as a patch
of the RTL and the testbench, and both revisions are delivered.

Clocks, levels and parameters
-----------------------------

============== ========================================================================
name           meaning
============== ========================================================================
``clk``        core clock, 0.9375 ns
``bus_clk``    pass-through clock, 1.0 ns, asynchronous to ``clk``
``rst_n``      core reset, active low; also the fill port's ARESETn
``bus_rst_n``  pass-through reset, active low
``func``       functional mode, ``scan_en`` held at 0
``shift``      scan shift mode, both clocks at 10 ns, ``scan_en`` at 1 while shifting
============== ========================================================================

Either clock may stop, high or low, while the other runs.

The parameters are in the package ``mcr_pkg``. No instance overrides them.

===================== ======= =====================================================
parameter             value   meaning
===================== ======= =====================================================
``BRICK_SLOTS``       16      brick slots per phase in each lane (8 to 16 allowed)
``LANE_QUEUE_DEPTH``  12      input queue entries in each lane, and credits per lane
``COLLECTOR_DEPTH``   16      collector FIFO entries per lane
``REQUEST_CREDITS``   4       miss requests that a lane may have queued at the arbiter
``MAX_OUTSTANDING``   8       bricks that the arbiter holds, queued or in flight
``LANE_SCAN_CHAINS``  16      scan chains in each lane
``TOP_SCAN_CHAINS``   16      scan chains of the top's own registers
===================== ======= =====================================================

With ``BRICK_SLOTS`` = 16 each lane bank is a 128 x 64 two-port SRAM
(``fakeregfile_128x64``). With 8 it is a 64 x 64 two-port SRAM
(``fakeregfile_64x64``). The displacement store always uses
``fakeregfile_128x64``.

Size
~~~~

The requirements estimate 25,000 cells for the lane, 14,000 for the top's
own logic and 114,000 placed in all. The lane of this freeze is larger than
its estimate, and the plan of record is the measured size below. The cell
limits of the sign-off configuration stay at twice the estimates (50,000
and 28,000), which both levels meet.

=============================== ============= ==================================
item                            cells         run
=============================== ============= ==================================
lane, after synthesis           32,550        ``mcr_lane_v15_3``
lane, routed                    36,504        ``mcr_lane_v15_3``, taps apart,
                                              1,366 of them HB hold cells
lane ECO revision, routed       36,647        ``mcr_lane_eco_5``, taps apart,
                                              143 of them added
top, after synthesis            17,735        ``mcr_route_16``, with 12
                                              macro and lane instances
top, routed                     22,926        ``mcr_route_16``, taps apart,
                                              745 of them HB hold cells
block, placed                   about 168,900 four lanes and the top, taps
                                              apart
=============================== ============= ==================================

Most of the difference is the hold buffers (design review R22) and the
tag compare of all 16 slots in one cycle. Eight slots would save about
4,600 cells a lane (section Slot count).

Geometry
--------

Volume
~~~~~~

A phase of the stored volume is a grid of bricks. A brick is 8 x 8 x 8 voxels
of 8 bits, stored as 512 consecutive bytes with x fastest, then y, then z. The
brick grid has 2^ex x 2^ey x 2^ez bricks, with each exponent from 0 to 5, so
the volume is N_a = 8 x 2^ea voxels along axis a (8 to 256). The voxel at
volume coordinate (x, y, z) of phase p lies at byte address::

    brick_index = ((z >> 3) << (ex + ey)) + ((y >> 3) << ex) + (x >> 3)
    address     = base[p] + 512 x brick_index + 64 x (z & 7) + 8 x (y & 7) + (x & 7)

Addresses are taken modulo 2^40.
Both bases are multiples of 512, so that no brick burst crosses a 4 KB
boundary and every beat starts on a 32-byte boundary.

Output tile
~~~~~~~~~~~

The output grid is the volume's own grid. A tile is 16 x 16 x 16 output voxels
at origin (16 tx, 16 ty, 16 tz), with tile indices of 4 bits each, so every
output coordinate lies in 0 to 255. Output voxels are produced in raster order
(x fastest), four at a time. Group g of a tile (0 to 1023) covers the voxels
x = 16 tx + 4k + n for n = 0 to 3, at y = 16 ty + yl and z = 16 tz + zl, where
k = g mod 4, yl = (g / 4) mod 16 and zl = g / 64. Lane n computes voxel n of
every group.

Displacement field
~~~~~~~~~~~~~~~~~~

A tile carries 5 x 5 x 5 control points, one for every fourth voxel, at
tile-local positions (4 px, 4 py, 4 pz) with px, py, pz from 0 to 4. Each
control point is a 64-bit word:

========= ========= =====================================================
bits      field     meaning
========= ========= =====================================================
9:0       d0x       x offset toward phase 0, signed, in 1/16 voxel
19:10     d0y       y offset toward phase 0
29:20     d0z       z offset toward phase 0
39:30     d1x       x offset toward phase 1
49:40     d1y       y offset toward phase 1
59:50     d1z       z offset toward phase 1
63:60     unused    ignored
========= ========= =====================================================

An offset therefore lies between -32 and +31.9375 voxels.

Arithmetic
----------

Every step below is exact in the stated widths. The reference model
computes the same bits, and the testbench compares
every sample. ``>>>`` is an arithmetic shift, which rounds toward minus
infinity, so ``(v + 2^(k-1)) >>> k`` rounds half up.

Displacement interpolation (L2 to L4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output voxel (xl, yl, zl) inside the tile, the control cell is
(xl >> 2, yl >> 2, zl >> 2) and the weights in quarters are lx = xl & 3 (which
equals the lane index), ly = yl & 3 and lz = zl & 3. With c[k] the control
point at cell corner k = (kx, ky, kz), for each of the six components::

    w(kx, ky, kz) = (kx ? lx : 4 - lx) x (ky ? ly : 4 - ly) x (kz ? lz : 4 - lz)
    e             = sum over the eight corners of c[k] x w(k)
    d             = (e + 32) >>> 6

d is a signed offset in 1/16 voxel and always fits 10 bits. Any order of the
sum gives the same e, so the RTL may interpolate x, then y, then z.

Source coordinates (L5)
~~~~~~~~~~~~~~~~~~~~~~~

For phase p and axis a, with o the output coordinate and d the interpolated
offset::

    s     = clamp(16 x o + d, 0, 16 x (N_a - 1))      (x.4 fixed point)
    base  = s >> 4
    frac  = s & 15
    upper = min(base + 1, N_a - 1)

When base is the last voxel of the axis, frac is 0, so the upper neighbour
carries no weight. The lower brick coordinate is base >> 3 and the upper one
is upper >> 3. No neighbour ever lies outside the volume.

Corner gather (L10 to L13)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With v(kx, ky, kz) the voxel at (kx ? upper_x : base_x, ...) and fx, fy, fz the
fractions::

    w(kx, ky, kz) = (kx ? fx : 16 - fx) x (ky ? fy : 16 - fy) x (kz ? fz : 16 - fz)
    c             = sum over the eight corners of v(k) x w(k)
    sample[p]     = (c + 2048) >> 12

sample[p] is 8 bits unsigned.

Temporal blend (L14 and L15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tile's weight w (8 bits, phase 1's share in 1/256)::

    out = (sample[0] x (256 - w) + sample[1] x w + 128) >> 8

Command stream
--------------

The command stream carries in-band packets on ``cmd_data``. A packet is a
header word followed by its payload. ``cmd_last`` is high on the last word of
every packet and low on all others.

========= ============ =====================================================
bits      field        meaning
========= ============ =====================================================
31:28     type         1 volume descriptor, 2 temporal weight, 3 tile
27:12     reserved     ignored
11:0      length       payload words that follow the header
========= ============ =====================================================

============ ====== ==================================================================
type         length payload
============ ====== ==================================================================
volume (1)   5      base0[31:0]; base0[39:32] in bits 7:0; base1[31:0]; base1[39:32]
                    in bits 7:0; {ez, ey, ex} in bits 8:0, 3 bits each
weight (2)   1      w in bits 7:0
tile (3)     251    {tz, ty, tx} in bits 11:0, 4 bits each; then the 125 control
                    points in raster order (px fastest, then py, then pz), each as
                    bits 31:0 followed by bits 63:32
============ ====== ==================================================================

Bits that the table does not name are ignored. A packet is discarded, and
``status_cmd_error`` is set, when any of the following holds:

* the type is not 1, 2 or 3, or the length is not the type's;
* ``cmd_last`` comes before the word that the length predicts (a truncated
  packet, which ends there);
* ``cmd_last`` is low on the word that the length predicts (an overlong
  packet, which is discarded up to and including its ``cmd_last``);
* a volume descriptor has a base with any of bits 8:0 set, or an exponent
  above 5.

After a discarded packet, and after a reset, the next word is taken as a
header, so the decoder is back in frame within one packet.

A volume descriptor and a weight are held in a pending set and bound to the
next tile descriptor that completes. The pending set stays in force for later
tiles until another descriptor or weight replaces it; only its volume-change
flag is cleared at the binding. Every accepted volume descriptor, even
one equal to the current volume, makes its tile a volume change: the caches of
all lanes are invalidated at that tile's start, so data that the host has
rewritten at the same base is fetched again. Until the first volume descriptor
after a reset, the volume is base0 = base1 = 0 with all exponents 0, and the
weight is 0.

Units of the top level
----------------------

Command decoder (``cmd_decoder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder takes one word a cycle from the command slice. It writes each
control point into the idle half of the displacement store through a write
queue of four points, which lowers ``cmd_ready`` when full. A tile descriptor
may start only while the idle half is free. The decoder holds the header of a
tile until then. When the 125th point of a correct packet has been written,
the idle half is marked complete, together with the pending volume, weight,
tile origin and volume-change flag. An incomplete or discarded tile descriptor
is never marked complete, and its half stays free. The decoder takes no word
after a tile's last word until its 125th point has been written, so a tile
binds the pending set as it stands at its last word.

Displacement store (``disp_store``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ``fakeregfile_128x64`` macros, one for each parity (px & 1, py & 1,
pz & 1), bank index {pz & 1, py & 1, px & 1}. A control point lives at word
{half, pz >> 1, py >> 1, px >> 1} of its bank, with two bits per field. Any
2 x 2 x 2 control neighbourhood therefore reads one word from each bank.

No macro is read and written in the same cycle. The write queue writes its
oldest point only in a cycle in which the sequencer does not read that bank.

Grid sequencer (``grid_sequencer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues one group a cycle when a tile is active and every lane
holds a credit. For group g it reads the neighbourhood of control cell
(k, yl >> 2, zl >> 2). The x face px = k + 1 is kept in a register, so for
k > 0 only the four banks of the new face (px = k + 1) are read. Per tile this
leaves 512 idle cycles on the odd-x banks for 50 writes and 256 on the even-x
banks for 75.

The broadcast to the lanes carries the eight control points (480 bits, corner
k = {kz, ky, kx} at bits 60k + 59 to 60k, each as bits 59:0 of the control
point), the group's cell x (x >> 2 of voxel 0, 6 bits), y and z (8 bits each)
and the tile's weight.

At the last group of a tile the sequencer swaps to the other half if it is
complete. The next tile's first group is issued in the next cycle, with no
bubble, unless the new tile is a volume change. Then the sequencer stops,
waits until every lane has returned all its credits and shows ``lane_idle``
and the arbiter is empty, for four cycles in a row because these signals reach
it through registers of different delays, then pulses ``invalidate`` to all lanes, applies the new
volume, and starts the tile.

Miss arbiter (``miss_arbiter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter takes at most one brick request (phase, brick coordinate) a cycle
from the lanes, round-robin, from a queue of ``REQUEST_CREDITS`` entries per
lane, and returns one credit for each request taken. A request that matches a
brick that the arbiter already holds, queued or in flight, is dropped. Up to
``MAX_OUTSTANDING`` bricks are held. While it holds that many, it takes no
request. A brick leaves when the last beat of its fill has been broadcast, and
a later request for it is a new fetch.

Fill master (``fill_master``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each brick is one AXI4 INCR burst of 16 beats of 32 bytes (``axi_arlen`` 15,
``axi_arsize`` 5, ``axi_arburst`` 1) at base[phase] + 512 x brick_index, with
``axi_arid`` 0, so data returns in order. ``axi_arlock`` is 0,
``axi_arcache`` is 4'b0011 and ``axi_arprot`` is 3'b000. A lane never
refuses a fill beat, so ``axi_rready`` is high whenever the fill master is out
of reset, from the fifth ``clk`` edge after ``rst_n`` rises. A burst is
outstanding from its AR handshake at the pins to its last beat, and the fill
master takes R beats only while one is.
A beat with ``axi_rresp`` of SLVERR or DECERR, with ``axi_rid`` other than 0,
or with ``axi_rlast`` different from (beat == 15), is installed as 32 zero
bytes and sets ``status_fill_error``.

Fill broadcast
~~~~~~~~~~~~~~

Each beat goes to all four lanes in one cycle: data, beat number, phase, brick
coordinate and last. The beats of one fill are broadcast in order before the
next fill starts, so two first beats are always at least 16 cycles apart. The
lane's victim choice relies on this. Beat b holds the 32 voxels of brick plane z = b >> 1,
rows y = 4 (b & 1) to 4 (b & 1) + 3, in raster order (byte i is x = i & 7,
y = 4 (b & 1) + (i >> 3)).

Collector (``collector``)
~~~~~~~~~~~~~~~~~~~~~~~~~

One FIFO of ``COLLECTOR_DEPTH`` samples per lane. The collector returns a
credit to a lane for each sample that leaves its FIFO. It sends one 32-bit beat
(lane n in bits 8n + 7 to 8n) when all four FIFOs hold a sample. ``out_tlast``
marks beat 1023 of each tile.

Pass-through (``bus_pipe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bus_in_data`` and ``bus_in_valid`` pass through exactly two register stages
on ``bus_clk`` to ``bus_out_data`` and ``bus_out_valid``. Nothing in it crosses
to ``clk``. The valid bits are reset. The data bits are not.

Lane partition
--------------

Pipeline
~~~~~~~~

========== =========================================================================
stage      work
========== =========================================================================
L1         register the broadcast
L2, L3     trilinear interpolation of the six displacement components, kept in
           carry-save form
L4         final add of the six displacements
queue      ``LANE_QUEUE_DEPTH`` entries; each entry that leaves returns one credit
L5         source coordinates, clamp, base, fraction, upper neighbour, brick
           coordinates of both neighbours on each axis
L6         sample register, held with L5 and the queue while a sample waits;
           replay buffer of two entries beside it
L7         lookup: tag compare of the lower and upper brick on each axis against
           every slot of both phases, hit check, slot select and bank address
           for all eight corners of both phases, into the bank address register
L8         bank read
L9         byte select
L10 to L12 x, y and z interpolation of each phase, kept in carry-save form
L13        final add and rounding of each phase's sample
L14, L15   temporal blend
L16        sample to the collector, against collector credits
========== =========================================================================

The hit latency, from the broadcast at the lane's port to the sample at its
port, is 16 cycles when the lane is not stalled, which is the limit. L1 to L4
never stall. Each stage is clock-gated by its own advance enable. Samples
leave in order.

The lookup of one neighbourhood completes in one cycle, from the L6 register
(or the oldest waiting sample in the replay buffer) to the L7 register. For
each phase it compares the lower and upper brick coordinate on each axis with
every slot's tag, one 5-bit equality per axis and neighbour. A corner's hit
vector is the AND of its three axis matches with the slots' VALID bits, and
its slot number is the OR-encoding of that one-hot vector. Bank j serves the
corner j XOR parity, so its address is selected by the base parity bits that
L5 registers. The stage ends in the bank address register (``read_address``,
part of L7), which is placed beside the bank rows, and the macros capture it
one cycle later in L8. The wire to the macros, their address setup time and
their derate are therefore outside the lookup, and the hit latency stays at
16 cycles.

A slot is claimed only at a fill's first beat, and only the registered
victim can be claimed. In the cycle of a first beat (``fill_first``,
registered at the lane's port) the lookup therefore treats the victim of the
fill's phase as not VALID, whether the fill is installed or not. The mask
comes from registers alone and is ready before the tag compare ends, so the
claim adds no level to the stage. A sample that hits a victim that is not
claimed (the lane already holds the fill's brick) misses once and replays. A
first form of the lookup drove the macros directly and applied the claim,
worked out in the same cycle, at the end of the stage; it missed the clock
by about 190 ps before placement. The present form has +52.6 ps of setup slack at the slow corner
on the placed lane, with scan flops, 5% OCV and the 30 ps uncertainty (run
``mcr_lane_lookup_3``).

Slot count
~~~~~~~~~~

``BRICK_SLOTS`` is 16. Eight slots would save about 4,600 cells a lane at
synthesis and halve the banks to 64 x 64, but they cannot hold the bricks
that one row of a tile uses. A row that runs along two brick faces at once
(y and z both at a brick boundary) needs three bricks in x, two in y and two
in z, 12 bricks per phase, and every lane installs every fill, so each lane's
slots also carry the bricks of the other three lanes. With eight slots the
round-robin order evicts, at each row, the bricks that the next row needs
first, and any order must fetch at least four bricks a phase again per such
row. On the bench no sample waited forever, but the fill port became the bound.
The pipeline model, given fills of other lanes' bricks, found worse at eight
slots: a sample that needs eight bricks pins seven slots, and a foreign fill
can take the last free slot just ahead of each fill of its eighth brick, so
that brick is skipped after every lookup (protocol model document). Measured
on the bench with its idle limits widened (run ``mcr_lane_slots_8``), eight
slots fetched 4 to 11 times the bursts that sixteen fetch (``lane_miss``
1,684 against 213, ``deadlock`` 738 against 108, ``collision`` 1,134 against
118) and took up to five times as many cycles. Sixteen slots hold the 12
bricks of such a row, and the hit throughput is the same at either count.
Sixteen slots are not a bound for every field: a legal field that stretches
a row across more bricks (up to 20 per phase) refetches at 16 slots too, and
its tiles then run at the fill port's rate.

Banks
~~~~~

Each phase has eight banks. The voxel at brick-local (x, y, z) of the brick in
slot s lies in bank {z & 1, y & 1, x & 1}, word {s, z >> 1, y >> 2}, byte
{(y >> 1) & 1, x >> 1} (bits 8 x byte + 7 to 8 x byte). Fill beat b writes one
full word into each of the four banks whose z parity is (b >> 1) & 1, at word
{s, b >> 2, b & 1}.

Corner k = (kx, ky, kz) of phase p reads bank {(base_z + kz) & 1,
(base_y + ky) & 1, (base_x + kx) & 1} at the word and byte that its own
coordinate (upper or base) gives. When an axis is clamped (upper = base), the
upper corner reads the bank of the other parity at the base voxel's word and
byte. That byte belongs to the same brick and carries no weight.

Brick cache
~~~~~~~~~~~

Each phase has ``BRICK_SLOTS`` slots, each with a tag (brick coordinate,
{bz, by, bx}, 5 bits each) and a state: INVALID, PENDING or VALID. Only VALID
slots hit.

Lookup. In L7 each corner compares its brick with the tags of all VALID slots
of its phase. A sample hits when all sixteen corners hit. It then proceeds to
the bank read (L8) with its slot numbers.

Miss and replay. A sample that misses enters the replay buffer. The registered
stall then holds L5, L6 and the queue, so the samples behind it follow it
into the replay buffer. The oldest waiting sample is looked up again after the
last beat of every fill broadcast, whether this lane installed it or not, and
requests every brick that it still misses. A request made before that beat
could be dropped by the arbiter as a duplicate of the fill in flight, so no
lookup is repeated earlier. Pins released by the sample in the bank read need no lookup of
their own, because a fill skipped for want of a victim is requested again at
its last beat. A younger replay entry is
looked up again when it becomes the oldest. Requests go to the arbiter against
``REQUEST_CREDITS``.

Pins. Only the oldest waiting sample and the sample in the L7 register pin
slots. The sample in L7 pins them from the cycle after its lookup until its
bank read is presented to the macros (L8), and the victim for a claim is
chosen a cycle ahead with the pins of the sample being looked up, so a
sample's slots are never claimed between its lookup and its read. The pins
are the slots
of their hit corners, and, for the oldest waiting sample, every VALID slot
that holds one of its bricks and every slot that a fill installs for a brick
that it misses, from that fill's first beat until the first lookup of its own
after that fill's last beat. A younger replay entry pins nothing. Pinning the
VALID slots that a waiting sample needs, and not only those of its last hits,
matters when its retry falls in the cycle of a first beat: the masked victim
then reads as a miss, and it must not be chosen as the victim again at the
next first beat (design review V15).

Install. Every lane considers every fill broadcast. At the first beat it
installs the brick unless it already holds that brick VALID or PENDING in that
phase. The victim is the next slot in round-robin order that is neither
PENDING nor pinned. If no slot qualifies, the fill is skipped in this lane
(even a fill that the oldest waiting sample misses) and counts as a completed
fill, so that the sample is looked up again and requests its brick again. The
victim becomes PENDING with the new tag at the first beat and VALID after the
last beat. At every first beat, the lookup in L7 treats the victim of the
fill's phase as not VALID, so a sample that would have hit the old contents
of a claimed slot misses and replays. No slot is overwritten while a sample that hit on its old contents
has still to read it.

Fill beats. In the base revision, every fill beat that the lane installs
stalls all bank reads of the lane in that cycle (the lookup and the bank read hold), because the
macro's behaviour for a read and a write of different words in one cycle is
not confirmed. The lane registers each installed beat and presents it to the
macros in the next cycle (``write_valid``), in which it presents no read, so
a bank is never read and written at the same clock edge. The ECO revision
stalls far less often (section ECO revision). A sample that has
read its banks waits in the macros' output registers while the output
credits stall L9; the project's macro model holds its read data until the
next read enable, whatever is written.

Invalidate. A pulse on ``invalidate`` sets every slot of both phases INVALID.
The sequencer sends it only while the lane is idle.

ECO revision
~~~~~~~~~~~~

The ECO revision of the lane (``mcr_lane_eco``, and ``mcr_eco`` for the top
that reads its views) changes only the stall of the bank reads. Its pins,
outline, macros and clock buffers are those of the base lane, and so are the
lookup with its claim mask, the install and pin rules and the write edge of
an installed beat. It adds one register, the stall register, on a leaf of the
base lane's clock tree. You apply it with ``make eco-patch``, which copies
the RTL and the testbench to ``build/eco`` and patches the copy
(``eco/mcr_lane_eco.patch``). The ECO's sign-off files read that copy.

The two revisions stall the bank reads of a lane in these cycles:

=========== ======================================================================
revision    the lane's bank reads stall in a cycle in which
=========== ======================================================================
base        the lane presents an installed fill beat to its banks
            (``write_valid``)
ECO         the stall register (``fill_collision``) is set
=========== ======================================================================

In both revisions a stall holds L7 and L8, and L5, L6 and the queue with
them, and the sample reads in the first cycle without a stall.

The stall register is set at a clock edge when all of these hold in the
cycle before it, in which the beat waits in the lane's port registers:

- the beat follows its fill's first beat and the lane installs the fill
  (``fill_valid`` and ``fill_installing`` set, ``fill_first`` clear), so
  the beat is written in the next cycle at the fill's slot (``fill_slot``),
- the L7 register holds a sample that hit (``read_valid``) and the lookup
  is held (``advance_lookup`` clear), so the sample presents the same bank
  addresses in the next cycle,
- the fill's slot equals the slot that one of the eight corners of the
  beat's phase (``fill_phase``) reads, bits 6:3 of its bank address
  (``read_address``).

The register is cleared by the lane's reset, and its output takes the place
of ``write_valid`` in the stall. While fills are broadcast in order, the
stall holds the reads of a cycle in which a beat is written exactly when the
beat's slot is one that a corner of the beat's phase reads in that cycle, as
in the first form of the ECO, which compared the same fields in the write
cycle itself.

The register is needed for timing. The stall holds the lookup in the cycle
in which it applies, and at the slow corner the one-stage lookup leaves about
86 ps from a register's output to the victim choice. The first form of the
ECO ran its compare (about 310 ps) ahead of that logic and missed setup by
223.7 ps on the routed lane (design review V13). The stall register's input
is worked out a cycle earlier from register outputs alone (the bank address
register, the port registers of the beat, the fill's slot and the lookup's
hold), and the register drives the stall gates that ``write_valid`` drove
in the base. It is 141 cells at synthesis, the register among them, and
they are placed beside the bank address and read-enable registers, whose
outputs they compare.

Two cases need no compare. A lookup that advances never reads the slot of
the next beat. At a first beat that slot is the victim, which the lookup
treats as not VALID in the same cycle, and at every later beat it is
PENDING, which no lookup hits. A first beat never meets the sample in L7
either, because the victim is chosen a cycle ahead with that sample's pins.
The collector credits of the next cycle are left out too, because while
they hold L7 a stall changes nothing.

A beat writes the four banks of one phase, so only that phase's corners can
collide. The ECO still holds the reads of both phases when one collides,
because L8 carries both phases of one sample and L9 takes their data in one
cycle. Holding one phase alone would need the other phase's eight read words
(512 bits) kept for a cycle, which is beyond the 300 cells that the ECO may
add or move. This is narrower than the requirement's wording, under which
only the colliding phase's reads would stall. It costs nothing in normal
operation, because the stall never fires.

Under the pin rule the stall register is never set by the fill broadcast
(design review, R12 and V7). A fill writes only the slot that it claimed at
its first beat, which stays PENDING until the last beat, and the sample in
L7 pins the slots that it hit, so none of them is claimed before its read.
The stall is therefore an interlock. It would keep a macro from reading the
word being written if the pin rule were broken, but the sample would then
read the new brick, so the pin rule alone keeps the data right. Beats that
break the broadcast order can reach it. A later beat sent again after its
fill's last beat is installed into the fill's slot, which is VALID by then
and may be read by the sample in L7. The lane testbench uses such beats to
make the stall fire. Note that such a beat, sent while the lookup advances,
could meet a new lookup result in the same cycle, which the stall register
does not compare. The fill broadcast never sends one.

In the ECO revision a bank can be read and written in one cycle at
different words. The testbench's macro model of the ECO revision returns X,
and reports an error, only for a read of the word being written. The base
model does so for any read in a cycle in which the macro is written. Both
models hold the read data until the next read enable. The ECO rests on the
memory owner's confirmation that a read and a write of different words of
one macro in one cycle are safe, which is still pending.

The patched testbench measures the stall at the bank pins. Every lane bank
model reports its phase, its read and write enables and the slots of its
read and write addresses to a monitor. A cycle in which a lane's banks are
written and none is read is held only when the written slot is one that a
read address of the written phase points at. With ``+stall_rule=base``
every installed beat is held, and ``make eco-bench`` passes that plusarg
when it runs the base RTL on the patched testbench, which is sound because
the base never reads a macro that it writes. A run of held cycles
counts as stalled when it starts as a sample reaches the read port and that
sample is read at the same addresses once the run ends. Cycles in which the
output credits hold L7 end a run, so stalls that overlap an output stall
are left out. Every run prints the count of each lane and the cycles in
which a lane's banks were read and written together.

The lane testbench (``tb/lane_collision_tb.sv`` in the patched copy, top
``lane_collision_tb``) drives one lane at its ports and makes the stall
fire. It installs brick 0 in both phases, in slot 0, and streams samples at
voxel (0, 0, 0), which read only that brick, until the collector's 16
credits run out. A sample that hit slot 0 then waits in L7. The testbench
sends beats 1 to 15 of the last fill again, with the data that they wrote
before, and opens the collector with the first of them. Beat 2 writes the
word that the waiting sample reads in the four banks of z parity 1, so a
lane without the stall reads that word while it is written, and the macro
model stops the run. The testbench then stops the collector once more and
opens it with the first beat of a fill of brick 1, in the same phase. Its
victim is slot 1, which no sample reads, so the ECO must read its banks in
each of the 16 write cycles. A stall at that first beat, which a compare
with the previous fill's slot would give, shows as a write cycle without a
read. A run passes when all 15 beats of the train are written while the
bank addresses point at their slot, no bank is read during them, all 16
beats of brick 1 are written beside a read, and every one of the 112 samples
blends to voxel 0. ``+train_phase=0`` and ``1`` send both fills in either
phase, and ``+stall_rule=base`` expects no write beside a read, as the base
stalls every beat. ``make eco-bench`` runs it on both revisions, and the
ECO's sign-off runs it as an extra testbench.

The ``workload`` run prints ``FIGURE fill_stall_cycles``, the count over all
four lanes, beside two throughput figures. ``hit_samples_per_cycle`` is
measured over tiles 1 to 5, which hold no fill. ``fill_samples_per_cycle``
is the 4,096 samples of the first tile over the cycles from its first output
beat to its last. That tile waits for the fills, and its window holds 224 of
the run's 256 fill beats. The run fails if the window holds none.

============================ ======== ========
figure (``workload``)        base     ECO
============================ ======== ========
``hit_samples_per_cycle``    4.0000   4.0000
``fill_samples_per_cycle``   2.6930   2.7471
``fill_stall_cycles``        0        0
============================ ======== ========

The ECO's 2.0% in the first tile does not come from lanes that keep hitting.
While a lane's oldest sample waits, the base holds its retry until a cycle
without an installed beat, so a train of back-to-back fills gives one retry.
The ECO retries after the last beat of every fill, while the next fill is
written, and the sample leaves as soon as its bricks are VALID. An ECO lane
that also held its reads at every installed beat while a sample waits gave
exactly the base's figure.

The same retries cost bursts. Every retry that misses loads the lane's
request list again, with bricks that the arbiter already holds. While the
arbiter holds ``MAX_OUTSTANDING`` bricks, such a request can wait in its
queue past the last beat of its brick, and the brick is then fetched again
although the lanes hold it. With the same commands in both revisions (run
``mcr_lane_eco_bench_3``), the ECO takes fewer cycles in ``lane_miss``
(7.2%), ``faces`` (3.0%) and ``resets`` (1.8%) and more in ``collision``
(11.0%, with 3,921 bursts against 3,202), ``reuse`` (0.7%) and
``fill_error`` (0.5%). The design review (V12) gives the case and the
reason that no fix is in the ECO.

Resets
------

``rst_n`` is asserted asynchronously and released through ``reset_sync``. The
synchronizer's output (two stages, cleared at once by ``rst_n``) gates
``axi_arvalid`` and ``axi_rready``, whose partner is reset by the same signal.
A second two-stage synchronizer turns it into the registered core reset
``rst``, which asserts and releases on ``clk`` edges. ``rst`` clears the three
register slices, lowers their ready toward the sender a cycle before that,
and is registered once more for every other control register of the top and
for each lane's ``rst`` input. ``axi_rready`` rises with that second
register, when the fill master leaves reset. So no port and no slice takes a
transfer at an edge at which the logic behind it is in reset. ``bus_rst_n`` is
handled alike on ``bus_clk`` and clears ``bus_out_valid`` at a ``bus_clk``
edge. The minimum lengths, and what each reset clears, are in the interface
specification.

Scan and clock gating
---------------------

Every register except the reset synchronizers becomes a scan flop after
synthesis. Chains hold one clock domain each, no chain is longer than 500
flops, and none ends on a synchronizer's first stage. Each lane has
``LANE_SCAN_CHAINS`` chains on its own ``scan_in`` and ``scan_out`` ports,
stitched to the top's. In the lane each chain is ordered by clock leaf once
the clock tree is built, so that shift paths do not cross between skewed
leaves. Clock gates (``clock_gate``, ICGx1) take ``scan_en`` on their test
enable. Until insertion the RTL ties the scan outputs low.

===============================
Prinia-EWU design specification
===============================

Prinia-EWU computes Ewald real-space pair forces and wave-space structure
factors for the particles of one home region of a molecular dynamics ASIC.
The unit ``ewu`` holds eight copies of a hardened tile, ``ewu_tile``, under a
top level that holds the particle port, two particle buffers, the feeder and
broadcast, the reduction spine, eight wave-vector sum memories, the two result
drains and an AHB-Lite control port. It is built in ASAP7 and closed at 943 ps
on the core clock at SS (0.63 V, 100 C).

What is seen at the ports and registers, and the outcome wherever requests
meet on one resource, is specified in the interface specification. This
document describes how the unit works inside, every number format, and the
floorplan and clocking.

Levels and parameters
=====================

============ =================== ========== ==================================
Level        Module              Copies     Instances
============ =================== ========== ==================================
tile         ``ewu_tile``        8          ``u_tile_0`` to ``u_tile_7``
unit         ``ewu``             1
============ =================== ========== ==================================

The tile has one parameter, ``SLOTS``, the number of home particles each tile
holds. It may be 4 to 12. The top passes no override, so the tile's default is
the value used. It is set from the first synthesis to the value whose tile cell
count comes nearest 30,000 (see `Size`_).

Throughout this document ``HMAX`` = 8 x ``SLOTS`` is the largest home set.

Clocks, resets and modes
========================

========== ========== ===================== ==================================
Clock      Port       Period                Domain
========== ========== ===================== ==================================
``clk``    ``clk``    943 ps in ``func``    everything but the AHB slave
``hclk``   ``hclk``   2.5 ns in ``func``    AHB slave and its half of the
                                            crossing
========== ========== ===================== ==================================

The clocks are asynchronous. In mode ``shift`` both run at 10 ns, and
``scan_en`` is free. Every flip-flop is clocked on the rising edge.

Each domain has its own synchronous active-low reset: ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. ``hresetn`` is used raw in its domain. ``rst_n``
drives a single capture register beside the west pin, which has no reset of
its own. Behind it one more stage of registers makes a copy for each region
of the unit, and each copy drives every synchronous reset of its region.
Every ``clk`` register of the top therefore sees ``rst_n`` two cycles late
(reset latency 2), and a pulse of any length passes with its length
unchanged. The tiles take their reset from the feeder's copy through the
spine registers, two cycles after the top's registers and so four after
``rst_n`` (section Broadcast and reduction).

=========================== ==================================================
Register                    Drives
=========================== ==================================================
``reset_capture_n``         the nine copies below, and nothing else
``port_reset_n``            the particle port's resets, and ``particle_ready``
``feeder_reset_n``          the feeder's resets, and the tiles' reset copy
``spine_west_reset_n``      the west spine register's resets
``spine_east_reset_n``      the east spine register's resets
``sums_reset_n``            the adder tree's and wave-vector sums' resets
``force_drain_reset_n``     the force drain's resets
``sf_drain_reset_n``        the structure-factor drain's resets
``control_reset_n``         the register file's resets and the ``clk`` half of
                            the crossing, whose reset flag follows it
``jobs_reset_n``            the job controller's resets and the tiles'
                            configuration registers
=========================== ==================================================

The copies carry a keep attribute, so that synthesis does not merge them. We
register the reset because, used raw, ``rst_n`` made a port register of every
register it reset, all over the unit. ``particle_ready`` is gated with
``port_reset_n``, so it is low in every cycle in which the port's logic is in
reset, and no input reaches it through logic. What a reset of one domain
alone does is in the interface specification.

Number formats
==============

All arithmetic is two's complement fixed point. ``RNE(x / 2^n)`` means the
exact quotient rounded to the nearest integer, ties to even. ``sat_w(x)``
clamps ``x`` to the range of a ``w``-bit signed integer. Every narrowing in the
design is one of these two and nothing else.

================== ======= ==================================================
Quantity           Bits    Format
================== ======= ==================================================
position x, y, z   24      unsigned fraction of the box edge L, wraps mod 2^24
charge q           16      signed, in the host's charge unit
tag                16      opaque, returned with the home particle's force
displacement d     18      signed, units of 2^-20 L
r-squared r2       36      unsigned, units of 2^-40 L^2
cutoff C           22      unsigned, units of 2^-28 L^2 (r2 / 2^12)
segment offset u   18      signed fraction, u / 2^17 in [-1, 1)
coefficient        18      signed, in the unit of the result it builds
kernel k           18      signed, unit of the coefficients
charge product qq  18      signed, (qi x qj) / 2^13
force product f    18      signed
force component    32      signed, saturating
sine, cosine       16      signed, value x 2^14
wave term          32      signed, exact (charge x sine or cosine)
structure factor   64      signed
================== ======= ==================================================

Records
-------

=============== ===================================================== =======
Record          Bits (least significant first)                         Width
=============== ===================================================== =======
particle        x [23:0], y [47:24], z [71:48], q [87:72], tag         104
                [103:88]
force           fx [31:0], fy [63:32], fz [95:64], tag [111:96]         112
structure       real [63:0], imaginary [127:64]                         128
factor
=============== ===================================================== =======

Real-space pair force
=====================

For a home particle i and a neighbour j, every step below is exact except
where ``RNE`` or ``sat`` is written.

1. Displacement, per axis: ``D = (home - neighbour) mod 2^24``, read as a
   24-bit signed number. The pair is *in range* when every axis has
   -2^21 <= D < 2^21 (bits 23, 22 and 21 of D are equal).
2. Rounding: ``d = RNE(D / 2^4)``, kept to 18 bits, so a result of 2^17 wraps
   to -2^17. This happens only for D from 2^21 - 8 to 2^21 - 1, and such a
   pair is rejected by the cutoff because its square is 2^34.
3. Squares: ``r2 = dx^2 + dy^2 + dz^2``, each square 35 bits unsigned, the sum
   36 bits.
4. Cutoff: the pair *hits* when it is in range, the slot is valid, and
   ``r2 < C x 2^12`` (that is, ``r2[35:12] < C``). Only a hit changes an
   accumulator.
5. Segment: ``s = RNE(r2 / 2^12)``. For a hit s < 2^22, because
   r2 < (2^22 - 1) x 2^12. The segment index is ``s[21:18]`` (16 segments,
   uniform in r-squared over [0, 2^-6 L^2)). The offset is
   ``u = s[17:0] - 2^17``, an 18-bit signed value (the top bit of s[17:0]
   inverted), so the polynomial is centred on the segment.
6. Charge product: ``qq = sat_18(RNE(qi x qj / 2^13))``. It saturates only for
   qi = qj = -32768.
7. Kernel, with the table row (c0, c1, c2) of the segment:

   - ``a = sat_18(RNE((c2 x u + c1 x 2^17) / 2^17))``
   - ``k = sat_18(RNE((a x u + c0 x 2^17) / 2^17))``

8. Scaling: ``f = sat_18(RNE(k x qq / 2^17))``.
9. Force contribution per axis: ``g = RNE(f x d / 2^6)``, exact in 31 bits.
10. Accumulation per axis: ``F = sat_32(F + g)``.

With d taken as home minus neighbour, a positive kernel pushes the home
particle away from the neighbour. The host chooses the coefficients' unit.
For example, with charges in units of 2^-12 e, the kernel is the Ewald
real-space force divided by r and by the product of charges, in whatever unit
makes its largest value fit 18 bits.

Wave-space term
===============

For wave vector (h, k, l) and a particle at (x, y, z) with charge q:

1. Phase: ``p = (h x + k y + l z) mod 2^24``, one full turn being 2^24. The
   indices h, k and l are 6-bit signed.
2. Segment: ``p[23:18]`` selects one of 64 segments of a turn, and
   ``u = p[17:0] - 2^17`` is the signed offset within it.
3. Sine and cosine, each from its own hardwired table row (c0, c1, c2), by the
   same two multiply-adds as the kernel:

   - ``a = sat_18(RNE((c2 x u + c1 x 2^17) / 2^17))``
   - ``v = sat_18(RNE((a x u + c0 x 2^17) / 2^17))``
   - ``sine`` or ``cosine = sat_16(RNE(v / 2^2))``

4. Terms: ``re = cosine x q`` and ``im = sine x q``, 32 bits each, exact.

Row j of each table holds c0, c1 and c2 of the quadratic in t = u / 2^17 that
fits the sine (or cosine) best in the least-squares sense over segment j,
which is centred at (j + 0.5) / 64 turn. Each is stored as
``round(value x 2^16)``. The generator is
``model/sincos_tables.py``, which writes the tables into the model and into
``rtl/ewu_sincos_table.sv``. Both are committed and marked as generated.

The structure factor of vector v is the sum over the set of ``re`` (real part)
and of ``im`` (imaginary part), each a 64-bit two's complement sum. With at
most 256 terms of at most 2^31 in size, no sum can overflow.

Real-space operation
====================

A real-space job has a home set of H records (1 <= H <= HMAX) and M neighbour
records (M >= 1). Both arrive, home set first, on the particle port.

Home set
--------

Loading a home set first clears every slot's valid bit and force accumulators
in every tile, with one ``clear`` in the broadcast. Home record i (counted from
0) then goes to tile ``i mod 8``, slot ``i div 8``, and that slot's valid bit
is set. Slots of index ``ceil(H/8)`` and above are never evaluated, and slots
below that index that get no record stay invalid (for example tiles 4 to 7 of
slot 2 when H = 20).

Neighbours
----------

Neighbour records are written into one particle buffer while the feeder reads
the other. The feeder broadcasts each neighbour for ``B = ceil(H/8)`` cycles,
with slot numbers 0 to B - 1, so every tile compares it with one slot a cycle
and the unit evaluates eight pairs a cycle whatever ``SLOTS`` is. A buffer is
released to the port as soon as its last record has been read, so the port
sees no gap between buffers when the feeder runs without bubbles.

End of job
----------

When the M-th neighbour has had its last broadcast cycle, the feeder waits
until that pair has left the pair path (15 cycles from the tile port, see
`Pipelines`_). Only then does the force drain start. It sends exactly H force
records, record i holding the force and tag of home record i, in order.

The next job's clear and home load wait until the last force record of this
job has been accepted, so a stalled drain never sees cleared or new values.
The particle port may fill the free buffer meanwhile.

Wave-space operation
====================

A wave pass has a set of P records (1 <= P <= 256) and N wave vectors
(8 <= N <= 512), enumerated from the programmed index bounds with h outermost
and l innermost::

    v = 0
    for h in h_min .. h_max
        for k in k_min .. k_max
            for l in l_min .. l_max
                vector v = (h, k, l); v = v + 1

N = (h_max - h_min + 1)(k_max - k_min + 1)(l_max - l_min + 1). The bounds and
P are checked, and N and the mode latched, when the pass starts.

Slot rounds
-----------

The set is processed in ``R = ceil(P/8)`` slot rounds. Round r holds records 8r
to 8r + 7, record 8r + t in tile t, slot ``r mod SLOTS``. In a round the top
broadcasts vectors 0 to N - 1, one a cycle, with the round's slot number, and
every tile returns one term pair per vector.

The broadcast bundle carries a record load, with its tile and slot, beside the
vector of the same cycle. The loads of round 0 (eight cycles, then one idle
cycle so that no slot is read in the cycle after its load) come before the
loop starts. The loads of each later round are made during the round before
it, into a slot that the running round does not use. Since N >= 8 they always
finish in time, so loading adds only the first nine cycles. In the last round, a tile with no record
(8r + t >= P) is loaded with a zero record, whose terms are zero.

Sums
----

The top adds the eight tiles' terms of one vector and read-modify-writes the
result into the vector's sums: vector v sits in bank ``v mod 4``, row
``v div 4``, real part in one memory and imaginary part in another, which are
read in parallel and written back after one addition. In round 0 the sum is
written without reading, so neither power-up contents nor an older pass reach
the result. Because a vector is visited again only after all N - 1 others, and
N >= 8, no read ever meets a write of the same row in flight.

The loop of a pass waits until the previous job's last drain record has been
accepted, so the next pass never overwrites sums that are still to be sent.
When the last term of the pass has been written, exactly N structure-factor
records are drained, in vector order.

Pipelines
=========

Pair path
---------

The pair path is 15 cycles from the tile's input port to the accumulator, the
same for every slot (the limit is 16). Cycle n is the cycle in which the
operation sits in stage n's input registers.

====== =======================================================================
Cycle  Pair path
====== =======================================================================
0      broadcast input register
1      slot read, displacement, range test, rounding to 18 bits
2, 3   three squares, and the product of the two charges
4      r-squared sum, cutoff compare, segment rounding and offset
5      coefficient lookup
6, 7   c2 u + c1
8, 9   a u + c0
10, 11 kernel times the charge product
12, 13 f times dx, dy and dz
14     rounding, saturation and accumulation
====== =======================================================================

Every multiply has two cycles, because one 18 x 18 product and its adder do not
fit 943 ps at SS with scan, 5% OCV and 28 ps of uncertainty. The split is the
designer's. Rounding and saturation may move by a cycle between stages as
long as the count stays 15.

Wave path
---------

The wave path shares the ten multipliers of the pair path and has the same
length, so every tile returns its terms 15 cycles after the vector reaches its
input port, and all eight terms of one vector reach the spine in the same cycle.

====== =======================================================================
Cycle  Wave path
====== =======================================================================
0      broadcast input register
1      slot read
2, 3   phase products h x, k y and l z, and their sum
4      segment and offset
5      sine and cosine table lookup
6, 7   c2 u + c1 for sine and cosine
8, 9   a u + c0 for sine and cosine, rounding to 16 bits
10, 11 charge times sine and cosine
12, 13 delay
14     term output register
====== =======================================================================

The sine chain runs on the kernel's two multiply-adds and the kernel-times-charge
multiplier. The cosine chain runs on the three force multipliers.

Broadcast and reduction
-----------------------

The broadcast reaches every tile through the same two top-level registers: the
feeder's output register and one in the middle of the spine, whose copies feed
the west tiles (0, 1, 4 and 5) as well as the east ones (2, 3, 6 and 7).

The tiles' ``rst_n`` travels the same way, as a registered copy of the top's
reset beside the bundle, so every tile pin is driven straight from a register
and the tiles enter and leave reset two cycles after the top. A reset pulse of
any length reaches the tiles with its length unchanged. For two cycles after
its own reset the top ignores the tiles' term and force outputs, which may
still come from before the reset. Nothing else reaches a tile that early,
because the top is idle with no job after a reset.

The structure-factor path is at most 10 cycles from the tile's term output
register to the bank write (5 are planned). The eight terms are added in three
registered levels of the spine: the two tiles of each column, then column
pairs, then the last pair. The bank read for a vector is issued so that its
data is registered before the 64-bit add, and the write follows in the next
cycle.

Tile interface
==============

All tile signal pins sit on the north edge. Every input is registered in the
tile's input register before use, and every output comes straight from a
register.

==================== ===== ====== ===========================================
Port                 Dir   Width  Meaning
==================== ===== ====== ===========================================
``clk``              in    1      core clock
``rst_n``            in    1      core reset, synchronous, active low
``scan_en``          in    1      scan shift enable
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs
``bc_mode``          in    1      0 real space, 1 wave space
``bc_op_valid``      in    1      a pair (real) or term (wave) operation
``bc_op_slot``       in    4      slot that the operation uses
``bc_vector``        in    18     wave vector: h [5:0], k [11:6], l [17:12]
``bc_data``          in    104    neighbour record for a real-space
                                  operation, or the record to load
``bc_load_valid``    in    1      load ``bc_data`` into ``bc_load_slot``
                                  (this tile only) and set its valid bit
``bc_load_slot``     in    4      slot to load
``bc_clear``         in    1      clear every valid bit and accumulator
``bc_read_valid``    in    1      read a slot's force record (this tile
                                  only)
``bc_read_slot``     in    4      slot to read
``cfg_we``           in    1      write a configuration word
``cfg_addr``         in    6      16 x 3 coefficients at segment x 4 +
                                  coefficient (0 to 2), cutoff at 63
``cfg_data``         in    22     coefficient in [17:0], or cutoff
``term_valid``       out   1      a term pair is valid
``term_re``          out   32     charge x cosine
``term_im``          out   32     charge x sine
``force_valid``      out   1      a force record is valid
``force_data``       out   112    force record of the slot read
==================== ===== ====== ===========================================

A real-space operation and a load never share a cycle (the neighbour and the
loaded record use the same ``bc_data``). A wave operation and a load may. A
load takes effect before an operation two or more cycles later reads that
slot. A load and a clear in the same cycle leave the loaded slot valid, and a
clear wins over an accumulation in the same cycle. A slot number of ``SLOTS``
or above reads as an invalid slot (real space) or a zero record (wave space).
A wave operation must not enter within six cycles after a pair operation,
because the two chains share the force multipliers at different stages. The
top never mixes them, since every job waits for the previous job's drain. ``bc_clear`` takes effect for every operation after it. A read returns
the accumulators as updated by every pair that entered the tile at least 15
cycles before the read entered it, with ``force_valid`` two cycles after the
read was at the port. Configuration words written while no operation is in the
tile take effect for the next operation.

In real space the tile's term outputs are zero and ``term_valid`` is low; in
wave space ``force_valid`` stays low unless a read is made.

Top level
=========

Particle buffers
----------------

Two ``fakeram_256x128`` macros, behind the wrapper ``ewu_particle_ram``,
ping-pong the particle records (104 of 128 bits used). The port writes one
buffer while the feeder reads the other. A buffer holds the records of one
phase of one job: a home set, up to 256 neighbours, or a wave set. It is handed
to the feeder when it is full or holds the phase's last record, and handed back
to the port when the feeder has read its last record.

Feeder and broadcast
--------------------

The feeder reads records one a cycle ahead of their use, so it never waits on
the buffer's read latency. It builds the broadcast bundle (mode, operation,
slot, vector, data, the eight tiles' load enables, clear and read) into its
output register. One copy of the middle spine register feeds the west half of
the spine and one the east half.

Wave vectors are enumerated by three counters with the programmed bounds.

Reduction and banks
-------------------

Eight ``fakeregfile_128x64`` macros, behind the wrapper ``ewu_sum_ram``, hold
the sums: four banks (``v mod 4``) of real and imaginary parts, 128 rows each.
A memory's read data is registered before the 64-bit addition.

Drains
------

The force drain reads each tile's slots and sends H records in home-record
order. The structure-factor drain reads the banks in vector order. Each drain
issues a read only while the records in flight, in its two-entry queue and in
its output stage number fewer than four, so it loses nothing at any pattern
of back-pressure.

The output stage holds the only registers that ``force_ready``
(``sf_ready``) reaches:

=================================== ===========================================
Register                            Function
=================================== ===========================================
``force_valid``, ``force_data``     output register, loaded when it is empty
(``sf_valid``, ``sf_data``)         or its record is taken, and otherwise held
``u_queue.skid_valid``              skid register's valid bit, set when a
                                    record arrives while the output register
                                    is held
``u_queue.out_taken``               the record taken, registered
=================================== ===========================================

The structure-factor stage is placed by the east pins. The force stage is
not: placement puts its registers along the spine beside the force drain
(x = 160 to 388 um in run 17). Moved to the channel between the two sum
memory columns, level with their pins, they left setup at -215 ps after
placement, on paths from ``u_force_drain.taken_reg`` to the feeder across
the die, and a placement region there made global placement diverge (run
23), so they stay where placement puts them.

The queue sends the stage a record only while the skid register is empty, so
it sees a registered ready. A record that reaches an empty queue goes straight
to the output register at the next edge, so the stage adds no cycle to the
drain. A record moves in every cycle in which ``*_valid`` and ``*_ready`` are
both high. Under continuous ready the structure-factor port passes a record
every cycle. The force port passes the records of four reads back to back and
then waits for the next, because a tile's slot read takes about nine cycles
and only four records may be in flight (32 records in 67 cycles in the
testbench, as before the change). The
output register holds its record through a plain enable (multiplexer
feedback), and the skid register's clock gate is enabled from registers
alone, because ready arrives 377 ps into the cycle and missed setup on a
clock gate's enable (run 09). The drain counts records from ``out_taken``, so a
job ends in the cycle after its last record is taken.

Control and crossing
--------------------

The register file sits in the ``clk`` domain. The AHB slave on ``hclk``
captures each transfer and passes it across by a four-phase request and
acknowledge handshake through two-flop synchronizers. Address and write data
cross as held data qualified by the synchronized request, and read data and
the response as held data qualified by the synchronized acknowledge. Every
signal that crosses leaves a flip-flop.

======================= ============ ==========================================
Signal                  From         Meaning
======================= ============ ==========================================
``request``             ``hclk``     a transfer is waiting, held data valid
``request_toggle``      ``hclk``     flips at each address phase, so a reset
                                     ``clk`` side can tell which transfer it
                                     had seen
``acknowledge``         ``clk``      done, response held
``core_reset_pending``  ``clk``      set by ``control_reset_n``, a fast
                                     notice
``core_reset_flag``     ``clk``      the ``clk`` side's reset handshake
``core_reset_ack``      ``hclk``     acknowledge of that flag
``ahb_reset_flag``      ``hclk``     the ``hclk`` side's reset handshake
``ahb_reset_ack``       ``clk``      acknowledge of that flag
======================= ============ ==========================================

A reset of either side sets a pending bit (reset value 1). After a quiet
period, so that a late acknowledge of an earlier reset can't clear it, the
side raises its flag and holds it until the other side's acknowledge arrives
through a synchronizer, then drops it, after which the other side drops its
acknowledge. When the ``hclk`` side sees the ``clk`` side's pending notice it
decides the transfer in hand: ERROR if the ``clk`` side had seen that
transfer's request toggle, otherwise the request is dropped and sent again
after the handshake. When the ``clk`` side sees the ``hclk`` side's flag it
finishes any transfer already taken, once, and acknowledges only when idle.
Neither side starts a new handshake until both reset handshakes are closed
and it has seen the other side idle. The outcome at each port is in the
interface specification, section Resets.

Memories, clock gates and synchronizers
=======================================

============================ ====================== ===========================
Wrapper                      Contains               Instances
============================ ====================== ===========================
``ewu_particle_ram``         ``fakeram_256x128``    ``u_pbuf_0``, ``u_pbuf_1``
``ewu_sum_ram``              ``fakeregfile_128x64`` ``u_sum_re_0`` to ``_3``,
                                                    ``u_sum_im_0`` to ``_3``
``ewu_clock_gate``           ``ICGx1_ASAP7_75t_R``  where a register group has
                                                    one enable
``ewu_sync``                 two flip-flops         every synchronized bit
============================ ====================== ===========================

The macro inside each memory wrapper is the instance ``u_macro``. The project
has its own simulation models of both macros (``rtl/models``), because the
kit's model of ``fakeregfile_128x64`` has the wrong ports and the kit's RAM
model ORs writes into the old contents. The clock gate's test enable is
``scan_en``. Both macros have typical-only timing views, so every figure on
their paths is an estimate and carries a 10% derate.

Floorplan
=========

The tile is near square, with its core sized from the first synthesis so that
cells and taps fill 62% of it. All its signal pins sit on the north edge on M5
(vertical) and M4, and it routes on M1 to M5. Its supply grid ends in M5
straps, which are its supply pins.

The unit is 2:1. Tiles sit in two rows of four with plain channels of at most
10 um between them. The bottom row is placed R0 and the top row MX, so every
tile's pin edge faces the horizontal spine between the rows::

     north: AHB
     +----+---------+---------+---------+---------+----+
     | PA | tile 0  | tile 1  | tile 2  | tile 3  | B0 |
     |    |   MX    |   MX    |   MX    |   MX    | B1 |
     |    +---------+---------+---------+---------+ B2 |
     |    | feeder, AHB, broadcast  -> adder tree  | B3 |  east: force, sf
     |    +---------+---------+---------+---------+    |
     | PB | tile 4  | tile 5  | tile 6  | tile 7  |    |
     |    |   R0    |   R0    |   R0    |   R0    |    |
     +----+---------+---------+---------+---------+----+
     west: particle, clk       south: scan

The particle buffers stand upright in a west column by the particle port, pins
facing east into a channel of at least 10 um with rows for their registers and
hold buffers. The eight sum memories stand in two columns of four at the east
end, pins facing west, each column with its own channel of at least 10 um,
beside the accumulators and the drain ports. The top routes signals on M1 to
M7 and crosses tiles on M6 and M7. M8 and M9 carry only the supply grid, which
joins the tiles' M5 straps through M6 and M7.

Clock tree
==========

The unit's clock stage builds the distribution by plan and leaves only the
register trees below it to the tree builder. Every buffer stays RVT.

=================== ============ =================================================
Part                Buffers      Place
=================== ============ =================================================
Trunk               BUFx16f      from beside the west ``clk`` pin, which faces the
                                 spine's middle line, one every 100 um or less
                                 along that line to the root
Root                BUFx16f      the trunk's last buffer, in the spine halfway
                                 between the clock pins of the two middle tile
                                 columns; drives the splits and the core only
Splits              BUFx16f      6 um west and east of the root; each drives
                                 one half's wire
Halves              BUFx16f      halfway between the pins of each pair of columns
Tile pins           BUFx12       in the spine, 4 um from each tile's ``clk`` pin
Core                BUFx16f      beside the root; feeds the runs and port branches
Spine runs          BUFx16f      one every 100 um west and east of the root;
                                 each drives only the next and its tap
Taps                BUFx16f      beside each run buffer and the core; each
                                 drives its slice root and gate buffers
Port branches       BUFx12f      from the core to the middle of the west and east
                                 port registers, one every 100 um or less
Register slices     BUFx12f      one root for the ungated registers of each
                                 100 um slice, at their middle, on its tap
Clock gates         BUFx8        beside the gates once the tree builder has
                                 moved them, fed from the tap nearer the root
                                 unless the gate stands over 75 um beyond it;
                                 one buffer for gates within 10 um
SRAM clock pins     BUFx4        beside each pin, fed from the leaf net of the
                                 nearest ungated register
AHB clock root      BUFx16f      at the middle of the ``hclk`` registers and
                                 gates in the spine, fed from the north pin over
                                 a tile
=================== ============ =================================================

The tree builder then makes one tree from each slice root, each port
branch's end, each clock gate's output and the AHB clock root. It also moves
each clock gate to the middle of its registers, up to 100 um, so the gates'
own buffers are placed after it, and each is fed by where its gate then
stands, not by the gate's placed position: a tap toward the root is 60 to
100 ps earlier than the next, which a wire of 75 um does not spend, while a
gate left on a tap 110 um away clocks its registers about 100 ps after the
other gated groups, and the gate balance then delays every other group, and
with them the tiles and the port registers, toward it. Hung on their taps
directly, ten gates
shared one 100 um net and one of them saw a 0.2832 ns edge at SS (run 28);
with a buffer beside each gate, every gate's ``CLK`` edge is at most 38.5 ps
at TT on the placement estimates of run 31, against the 54 ps that the
registers' clock pins are held to. Its own H-tree
over the whole spine took 420 ps at SS to reach the clock gates and 290 ps
to reach the ungated registers (run 23's trials), while the planned runs
reach the farthest gate in two stages. The ``hclk`` pin stands on the north
edge above a tile, so the tree builder starts from a root buffer in the
spine. Started from the pin, it put latency buffers along the pin's wire,
one on the tile's edge, where no row could take it (run 24). The root drove
the two halves' 190 um of wire itself until run 25, and took 111 ps at SS
to reach the halves and 53 ps to reach the core buffer beside it. With a
split buffer for each half, the core is 21 ps and the halves 23 ps earlier,
and the port registers' mean fell from 604 to 585 ps on placement
estimates of run 25's placement.

A tile clocks its registers its view's insertion after its pin (177 to
183 ps at SS, run 21), so the unit's registers must be clocked that much
after the tiles' pins for the spine paths to see the same clock at both
ends. The clock stage balances the parts on placement estimates at SS, in
this order:

- Each register slice early against the registers' mean by more than half
  a link (a BUFx4, about 30 ps) gets links ahead of its root.
- Each gated group more than 20 ps from the mean gets links at its gate or
  has the gate moved up its tap's tree, never onto a run's, the core's or
  the root's net.
- The SRAM buffers are added, and then a leaf of an ungated tree off the
  mean by more than 20 ps gets links or is fed from a nearby net of its
  tree.
- The register tree's mean is met with the tiles' registers (the pins' mean
  arrival and the view's insertion) by links ahead of the core buffer or of
  both halves, whichever side is early, one at a time, until they are
  within 60% of the last link's delay or the early side has passed the
  other.
- A tile pin early against the pins' mean by half a link gets links ahead of
  its pin buffer, and each port branch early against the registers' mean
  gets links ahead of its last buffer, twice.

After the tree and the first setup repair, a register that launches a
path into a clock gate's enable with less than 20 ps of setup slack at SS
gets a copy of its leaf buffer fed from the net above the leaf's parent,
about 50 ps earlier, if the paths into it keep that much and the margin.
A clock gate is clocked a gated tree ahead of its registers, so its enable
has about 200 ps less than a path between registers (run 23: -36.0 ps
after the tree without this step).

The planned buffers keep their names (``clkbuf_trunk_N``,
``clkbuf_split_west``, ``clkbuf_half_west``, ``clkbuf_pin_u_tile_N``, ``clkbuf_run_east_N``, ``clkbuf_tap_east_N``,
``clkbuf_slice_west_N``, ``clkbuf_port_east_N``), and the stage's log lists
each with its arrival and edge at SS. No later stage changes a clock net.
``checks/clock_frozen.tcl`` compares every clock net, its driver, its loads
and the place and master of every cell that drives one between the detailed
route's database and each final one, and fails on any difference. The ECO
still routes every wire again, the clock nets' too, so their arrivals can
move a little after the ECO. The check does not compare wires, and
``checks/clock_tree.tcl`` measures the arrivals on the final wires.

The port registers are those that a port reaches through logic alone, with
the first and last register of each scan chain. A port register behind a
clock gate stays behind it, since a register taken off its gate would load
every cycle. A gate whose registers are all port registers of one edge hangs
on that edge's branch ahead of its last buffer, and the gate balance sets
its depth. Where a gate also clocks other registers, a copy of the gate with
the same enable takes its port registers to the branch.

The tree builder keeps its buffers out of the tiles, so a leaf can stand far
from registers in the channels beside them. A register more than 45 um from
its leaf moves to a BUFx8 of its own among such registers, fed from the net
that feeds the leaf. The particle port's stage and
the reset capture register stand by the west pins, the structure-factor
output stage in the east channels and the force output stage along the
east half of the spine. The scan chains' ends stay on the register trees.

The ECO and the hold stage after it read the SDC after the extracted
parasitics, so that the port budgets count from the register nearest the
extracted mean clock arrival, as in sign-off. Sign-off loads one corner at
a time and picks a register at each corner's mean; the ECO's session holds
SS and FF at once and picks the one register nearest both means, and prints
its offset from each. One register a corner is not possible there: OpenSTA
3.1.0 keeps one reference pin for a port and clock edge, so an input delay
given with ``-max`` from one register and ``-min`` from another times both
from the second (tried on a netlist of two registers behind one and two
buffers: the setup path at SS counted from the later register). The hold
stage therefore adds that register's largest offset from a corner's mean to
its margin on paths from input ports. The ECO gives a tile input a
buffer halfway from its driver where its edge at SS is slower than 288 ps,
or slower than 150 ps with less than 150 ps of setup slack at SS, and a
last stage puts delay buffers in front of any pin that holds less than
12 ps at SS or FF on the extracted wires. Both stages swap the driver of a
net with an edge over 261 ps (90% of the 290 ps limit) at SS or FF for a
stronger buffer or inverter, and the last stage buffers a net that is still
over it as a tree: its loads in groups of at most 32 within 20 um, each
group with a buffer at its centre, or beside the driver where that centre
stands more than 30 um from it.

The targets below hold at every corner on the routed and extracted unit,
with the tiles' views. Each figure is the farthest arrival from the group's
mean. The port registers must lie within 5% of the period (47.15 ps) of
their mean, and the flow aims at 35 ps to leave room for the change from
placement estimates to extracted wires. The tiles' pins are held to 30 ps,
since every spine path starts or ends in a tile. The latest register's
limits are release 1.0's, set for a tree of about 770 ps at SS: a trunk of
250 ps, 230 ps to the tiles' pins and up to 286 ps inside a tile. The
planned tree has a trunk of about 200 ps, 140 ps from the root to the
tiles' pins and 177 to 183 ps inside the tile, and aims at a mean of
600 ps at the port registers at SS. Its insertion limits come from the
first clean-checkout build of it (run 27, recovered unit, routed and
extracted with the tiles' views): the port registers' mean at 579.1,
436.6 and 352.4 ps and the latest register at 636.2, 487.3 and 405.1 ps
at SS, TT and FF. The limits leave about 5% over the means and 7% over the
latest register for the spread between builds (16 ps of setup moved
between hosts in release 1.0's build).

=========================== ========== ========== ==========
Figure                      SS         TT         FF
=========================== ========== ========== ==========
Port registers' mean        600 ps     460 ps     375 ps
Port registers              35 ps      35 ps      35 ps
Tiles' clock pins           30 ps      30 ps      30 ps
Latest register             680 ps     520 ps     435 ps
=========================== ========== ========== ==========

``checks/clock_tree.tcl`` reports the port registers by group with their
arrival, the tiles' pins and every register at the three corners, on the
unit's routed netlist and parasitics with the tiles' views, and holds them to
these targets.

Power
=====

The 3% static drop limit is shared as 0.5% inside the tile and 2.5% in the
top, since the two add. The top is fed at points on the M9 straps under each
bump pad. For IR analysis each ``fakeregfile_128x64`` draws 1.5 mW and each
``fakeram_256x128`` 2.5 mW, and each tile draws the power of its own routed
netlist on the sustained workload.

The unit's grid has rails on M1 and M2, M5 and M6 straps every 5.4 um for the
cells, M7 every 10.8 um, and M8 and M9 straps 2 um wide every 7.2 um. The
bumps stand in an array of 43.2 x 24 um with the rails alternating, so a
rail's bumps are 48 um apart along a column. M8 and M9 carry no signals, so
their straps are as wide as the rules allow. At 1.6 um every 21.6 um (run 13)
the M9 straps alone lost 18.6 of the 28 mV at the east sum memories, since
the 40 um east of the tiles draws 61 mW. Each SRAM has its own M5 straps, 0.216 um wide every 2.7 um, so three
pairs cross each 8.36 um sum memory and join its M4 rails.

Test
====

Full scan. Flip-flops are swapped to ``SDFHx1_ASAP7_75t_R`` before placement
and stitched by location after it. Chains stay in one clock domain and never
end on a synchronizer's first stage. The tile has four chains, exposed as
``scan_in[3:0]`` and ``scan_out[3:0]``. The top has ten: chain k (0 to 7) runs
through tile k's four chains in order, chain 8 holds the top's ``clk``
registers and chain 9 its ``hclk`` registers. In the RTL the scan outputs are
tied low.

The flow's constraints leave ``scan_en`` free, so that shift paths through the
clock gates are timed and repaired, and give its own paths two periods for
setup. Sign-off holds it at 0 in ``func``. In ``shift`` it is free, with 20%
of the period against each clock, so that its paths into the SE pins and
clock gate test enables of both domains are timed against their own clock. The
project check ``checks/scan_enable.tcl`` (``make checks``) reads the worst
of these paths at SS, FF and TT, the tiles' ``scan_en`` pins included, and
fails where a pin is not timed against its own clock or has negative slack.

Vt recovery
===========

Closure spends leakage: repair picks LVT and SLVT cells wherever they help,
and many of them end up on paths that have slack to spare. After closure an
ECO on the routed database of each level moves such cells to a higher Vt of
the same footprint (``NAND2xp5_ASAP7_75t_SL`` to ``_L`` to ``_R``). The
masters of one stem differ only in their implant layer, so no cell moves and
no wire changes. The tile is recovered first, and the unit then takes the
recovered tile's views.

Each step up costs delay at SS and saves a factor of ten in leakage at TT,
25 C. Some figures from the kit's tables (SS at 20 ps input slew, TT leakage):

============ ===================== ===================== ======================
Cell         SS delay SL / L / R   Step cost (ps)        TT leakage SL / L / R
             (ps)                                        (nW)
============ ===================== ===================== ======================
INVx1        20.0 / 23.7 / 29.3    3.7, 5.6              2.55 / 0.25 / 0.03
NAND2xp5     18.8 / 22.0 / 27.1    3.2, 5.1              2.35 / 0.23 / 0.02
MAJIxp5      22.7 / 27.3 / 34.7    4.6, 7.4              4.48 / 0.44 / 0.05
FAx1         38.3 / 47.4 / 61.5    9.1, 14.1             10.2 / 1.01 / 0.11
============ ===================== ===================== ======================

SLVT to LVT saves nine tenths of a cell's leakage, so every cell takes that
step before any cell takes the second one. Input capacitance falls by 2 to
10% with each step (it rises by under 1% for a few LVT to RVT pairs), so a
swap also speeds up its driver a little.

A swapped cell must leave every path through it with at least 10 ps of setup
slack at SS in either mode, as flat timing reads it. The recovery's own
sessions time a level alone, and the unit with the tiles' views, so they keep
15 ps: the 10 ps and the 5 ps by which ``checks/view_timing.tcl`` lets a
tile's view differ from flat timing. We picked 10 ps for three reasons,
and it is also the flow's setup target (section `Timing margins`_):

- It is one LVT to RVT step of a typical cell (5 to 7 ps) with room to
  spare, so a swap that the timer misjudges cannot take a path below zero.
- The recovery times each mode at one corner per session, with the closed
  database's parasitics and sign-off's settings. On the run 07 tile it gives
  sign-off's setup slack at SS (22.8 against 22.839 ps) and reads FF setup
  5.6 ps low. For hold it takes the lower of the two figures that sign-off
  has given for the same layout (+0.8 ps at FF, where run 07 had +5.9 ps).
  A swap changes no wire, so sign-off's own extraction gives the same
  parasitics.
- A swap beside a path changes its slew and load. The recovery counts swaps
  on the path's nets and on the side inputs of its cells, but effects two
  cells away are left out.

Paths that closure left below 15 ps keep their slack, because no swap is
allowed on them or beside them. A swap only slows data paths, so hold gains,
except where a lower input capacitance speeds up a driver on a hold path.
Any swap on or beside a path that then holds less than 5 ps at SS or FF, in
either mode, is taken back. So is a swapped driver whose net then has an
edge above 290 ps at any corner, or above 54 ps at a clock pin at TT, and
every capacitance limit must still hold. These are the flow's targets, so
the recovered levels keep what the closed ones had. No cell on a clock net
is swapped, so the clock pins' edges cannot move, but the guard reads them
at TT all the same.

Some cells are never swapped. Registers, clock gates and the clock tree are
RVT already. In the tile, the cells on paths from its inputs to the first
register and from the last register to its outputs also stay, so that the
tile's Liberty views keep the arcs that the unit was closed against. In the
unit, the cells between the force output registers and the ``force_data``
ports stay, and so do the spare cells of both levels (section `Spare
cells`_).

Spare cells
===========

Once a level's base layers are frozen, a change can only rewire cells that
are already there. Both levels therefore carry groups of unused RVT cells in
their base, with tied inputs and open outputs, which a later ECO connects
with metal alone.

Every group holds the same cells:

=============================== ===== =========================================
Cell                            Count Use
=============================== ===== =========================================
``NAND2x1_ASAP7_75t_R``         10    logic
``NOR2x1_ASAP7_75t_R``          10    logic
``INVx1_ASAP7_75t_R``           3     logic, polarity
``AOI21x1_ASAP7_75t_R``         1     logic
``OAI21x1_ASAP7_75t_R``         1     logic
``XOR2x1_ASAP7_75t_R``          1     logic
``XNOR2x1_ASAP7_75t_R``         1     logic
``BUFx2_ASAP7_75t_R``           2     hold delay, or a repeater up to 150 um
``BUFx4f_ASAP7_75t_R``          1     repeater up to 170 um
``SDFHx1_ASAP7_75t_R``          1     register, the design's own scan flop
``TIEHIx1_ASAP7_75t_R``         1     constant one for a change
``TIELOx1_ASAP7_75t_R``         1     low input of the group's cells
=============================== ===== =========================================

Every input of a group's gates and buffers, and the flop's ``D``, ``SI`` and
``SE``, is tied to the group's ``TIELO``. The flop's ``CLK`` is on a core
clock from the start (see below). A spare gate's output can drive about
90 um of wire, a ``BUFx2`` 150 um and a ``BUFx4f`` 170 um within the data
edge target of 0.29 ns at SS.

Pool size
---------

The pool is sized from the first change that it has to carry, the force
saturation flag of the unit's version 2 (interface specification,
Registers). Synthesized with the flow's own script, the patched unit has 158
cells and 3 registers more than release 1.1 (16,319 against 16,161), but
ABC maps the whole unit again, so that figure mixes the change with
remapping elsewhere. We count the change's own cone instead, with
``eco/cone.py``: the next-state logic of the registers that the patched
netlist adds or changes, as it has it, cut at base nets proved to carry the
same function (144 cut points, most of them register outputs), and mapped by
Yosys and ABC onto the pool's gates. The cone is 239 cells (99 NAND2, 120
NOR2, 8 inverters, 3 AOI21 and 9 OAI21) and 3 flops. Of these, 191 cells
are the test of three 32-bit axes against both saturation limits, which
takes two 31-input AND trees an axis and stands at the force output stage,
and 48 are the flag, its clear and the three read data bits, at the
control. Read bit 8 alone takes 13 cells, since no base net carries its
other terms without the ID term.

The pool holds that cone twice, so that a second change of the same size
still fits, and each of the two places that the first change uses holds
its share with room to spare:

================================ ======= ======= ========= =========
Figure                           Cone    Twice   Unit pool Force and
                                                           control
================================ ======= ======= ========= =========
NAND2 and NOR2                   219     438     480       340
Inverters, AOI21 and OAI21       20      40      120       85
XOR2 and XNOR2                   0       0       48        34
Buffers                                          72        51
Flops                            3       6       24        17
================================ ======= ======= ========= =========

The force output stage's 12 groups hold its 184 NAND2 and NOR2 within 240,
and the control's five groups its 35 within 100 and its 13 inverters, AOI21
and OAI21 within 25 (the 7 OAI21 that ABC picks can also be built from
NAND2 and NOR2). The unit carries 24 groups of 33 cells, 792 cells or 4.9%
of its 16,161 synthesized cells, and the tile 20 groups on a grid of five
columns by four rows, 660 cells or 2.0% of its 32,895. Both are about twice
the share that such pools usually take, because a cone of two-input gates
that tests wide words is large. A smaller pool would hold this change but
not a second one. The tile's pool is sized for a change of the same size
inside the tile. A change that needs a register behind a clock gate builds
the enable as a multiplexer in front of ``D`` from the pool's AOI and OAI
cells.

Places
------

The spares must stand close to the logic that they will join, since a
rewired net can only be as short as the distance between its cells. The
placement stage puts each group after global placement, at a place found by
querying where the named registers were placed, and detailed placement
then legalizes it with the rest:

========================= ====== ================================ ==========
Place                     Groups Anchored on                      Flop clock
========================= ====== ================================ ==========
Force output stage        12     ``force_data[*]_reg`` and        ``clk``
                                 ``u_force_drain.taken_reg``
Structure-factor stage    3      ``sf_data[*]_reg`` and           ``clk``
                                 ``u_sf_drain.taken_reg``
Control                   5      ``u_control.u_regs`` and         ``clk``
                                 ``u_jobs`` registers, and
                                 ``u_control.response_rdata``
AHB slave                 1      ``u_control.u_ahb`` registers    ``hclk``
Spine                     3      evenly along the spine, 8 um     ``clk``
                                 north of its middle line
Tile grid                 20     centres of a 5 x 4 grid over the ``clk``
                                 tile's core
========================= ====== ================================ ==========

A place with several groups splits its registers into equal shares by
location, and each group stands at the register of its share nearest the
share's centre, so that a group never lands between two clusters. The spine
groups stand off the middle line, on which the clock stage places its root,
runs and taps after them, and 120 um apart, so that a bit crossing the
spine always finds a ``BUFx4f`` within reach. The floorplan check gives each
group's distance from its anchor and fails beyond 20 um.

Names and handling
------------------

A spare is named ``spare_<place>_<group>_<cell>_<index>``, for example
``spare_force_3_nand2_7`` or ``spare_grid_2_4_xor2_0``, so that every tool,
the netlist and the checks can find it by the prefix ``spare_``. Its group's
tie net is ``spare_<place>_<group>_low``.

- Placement stage: created after global placement and after the scan chains
  are stitched, so that no chain takes a spare flop.
- Optimization: every spare gate, buffer and tie cell is ``dont_touch``, so
  that repair, buffer removal and the unit's ECO and hold stages leave them
  alone. The flops are not, since the clock tree builder stops on a
  ``dont_touch`` sink. No stage removes or resizes them, as the floorplan
  check's count of each level's spares shows.
- Clock: each spare flop's ``CLK`` joins its clock before the clock stage,
  which clocks it from the leaf nearest to it like any other ungated
  register. Using it later changes no clock net.
- Scan: an unused spare flop (``D``, ``SI`` and ``SE`` on its group's tie
  net) is in no chain, and the floorplan and scan shift checks pass over
  it. A spare flop that a change puts to use must join a chain: the ECO
  restitches it into the middle of the unit's chain 8 with metal alone, so
  the chain's port registers at both ends stay.
- Vt recovery: spares are never swapped, so they stay RVT. The Vt mix and the
  leakage figures count them. In the unit, the cells between the force
  output registers and the ``force_data`` ports also keep their closed Vt,
  so that the taps of a change there find the closed unit's margin.
- Utilization: the floorplan check gives each level's utilization with and
  without its spares.

Metal-only changes
==================

A change to a frozen unit comes as a patch to the RTL, the model, the
interface specification and the testbench, kept in ``eco/`` and applied by
make to a copy, so that the released sources and scripts stay as they are
and ``make`` still rebuilds the base. The ECO stage then builds the change
on the recovered unit's final database with spare cells and wires alone:

1. The patched RTL is synthesized with the flow's own script. That netlist is
   the one sign-off's equivalence check compares the ECO'd unit with.
2. The cone of every register whose next state changes is taken from that
   netlist as it stands, never from a form that holds only for reachable
   states. Its inputs are cut at base nets with the same function, found by
   simulation signatures and proved equal by SAT, and never on a port net
   (``eco/cone.py``, which fails where the changed or new registers are not
   the expected ones). A register's output is preferred as the cut, and
   every other base net proved equal to it in the same polarity (a repair
   buffer's copy of a reset, say) is kept as an alternative, so that each
   new load can tap the nearest of them. The rebuilt cone is proved equal to
   the patched netlist at every root.
3. Each share of the cone is mapped onto the pool's cell types by itself and
   takes the spares of its own places: the force share (the limit test into
   ``offered_saturated``) the force output stage's groups, and the control
   share the control's groups, the AHB slave's group and the westmost spine
   group. Where a share's places lack a cell type, the nearest other groups
   make up the count. The gates start from a relaxed placement, each at the
   mean of its neighbours, and then move to free spares and swap with like
   gates of their share while the total driver-to-load distance falls
   (``eco/assign.py``). A gate's output and a tap may reach 90 um, a
   ``BUFx2`` 150 um and a ``BUFx4f`` 170 um. A longer net gets free buffers,
   spine buffers first on a crossing, from the driver toward its far loads,
   each within its driver's reach.
4. Each new register takes the free flop of its place nearest the base pins
   that its share reads. It joins the ``clk`` chain at a nearby link whose
   flops' clock arrivals at FF, read on the recovered unit's extracted
   wires, are close to its own, and drives the next flop's scan input
   through a spare ``BUFx2`` for hold. The spares' tie connections are
   replaced by the cone's nets, and a changed register's D pin leaves its
   old net for the cone's output. The old input cone stays in place and
   drives nothing.
5. The changed netlist is compared with the patched synthesis on 8,192
   random states, every register's next state and every output, before any
   routing (``eco/cone.py --expect-equal``), and sign-off's equivalence check
   proves it afterwards. Paths through the changed nets are timed at SS and
   FF in both modes on the recovered unit's extracted wires, each new net
   given the capacitance of its longest driver-to-load distance.
6. Only the touched nets are routed, in a scratch session from the DEF in
   which every other net is special with its wires as special wires, so that
   the router neither routes nor moves them. Where the router leaves a
   violation between a touched net and a held signal net, that held net is
   released and routed again with the touched nets, and it is listed. Clock
   nets are never released. The new wires are written back into the changed
   database, so that no other wire, cell or attribute is rebuilt, and the
   filler stays in place. The database, GDS, netlist, SPEF and the unit's
   views (LEF, Liberty at SS, FF and TT, SDC of each mode) are written.

The ECO'd unit has a sign-off configuration of its own with the unit's
limits, whose frozen table keeps the ports, the base layers, the placement,
the clock tree, the pins and the outline of the recovered unit's final
database, with goals of no cell added, removed, resized or moved. The
project's checks (scan shift, four-state reset, flat timing, clock tree,
frozen clock nets, view check and Vt mix) run on it as on the recovered
unit. The first change, version 2's force saturation flag, uses three spare
flops: ``offered_saturated`` beside the force output stage with the limit
test, and ``force_saturated`` and ``command_started`` with the control's
groups.

Timing margins
==============

Sign-off holds setup and hold to zero slack, the edge at a clock pin to
60 ps at TT and every other edge to the cells' 320 ps. Release 1.0 met these
limits with little to spare. In run 20 the unit's slowest clock-pin edge at
TT was 59.5 ps (``u_control.u_ahb.phase_write_reg``), the recovered unit's
slowest data edge 0.3199 ns (``place5814/Y``, 0.2947 ns before the
recovery), and flat timing kept 3 ps of setup. A clean build of release 1.0
on another host then gave the unit +6.1 ps of setup at SS where run 20 had
+22.2 ps, and the tile +9.9 ps where run 20 had +8.5 ps, although each host
repeats its own build exactly. A figure just inside a limit on one host can
therefore fall outside it on another.

The flow holds both levels, closed and recovered, to targets of its own
inside sign-off's limits, in every mode:

============================ ========== ============== =================
Figure                       Target     Sign-off limit Corners
============================ ========== ============== =================
Setup slack                  +10 ps     0              SS
Hold slack                   +5 ps      0              SS and FF
Edge at a clock pin          54 ps      60 ps          TT
Edge at any other pin        290 ps     320 ps         SS, TT and FF
Flat setup and hold slack    +10 ps                    SS and FF
============================ ========== ============== =================

The edge targets are 10% inside sign-off's limits, as the ECO's 288 ps for
the tiles' inputs already was. The setup target is one LVT to RVT step of a
typical cell with room to spare, and the hold target half of it, since
sign-off's hold figures moved by at most 0.5 ps between the two hosts. Together they cover the
tile's spread between the hosts, but not, by themselves, the 16 ps by which
the unit's setup moved.

Sign-off measures these figures itself, so each level's sign-off
configuration carries them: setup and hold as goals on sign-off's own
``setup_slack_ns`` and ``hold_slack_ns``, the clock-pin edge as a tighter
``clock_slew_ps`` limit, and the data edge as a 0.29 ns ``max_slew_ns``,
which the SDC's ``set_max_transition`` then also sets for the flow's repair.
A miss stands in the pending list with its figure. Sign-off does not time
the hierarchy flat, so ``checks/flat_timing.tcl`` times the unit with every
tile's own netlist and parasitics, once for the closed levels and once for
the recovered ones, and fails below +10 ps. The Vt recovery keeps every
target (section `Vt recovery`_).

RTL freeze
==========

The RTL is proposed for freeze at commit 3057fff, the last change to
``rtl/``. Both levels were built from it to GDS and through a whole
sign-off run (the tile in runs 07 and 10, the unit in runs 10, 12 and 13). From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test.

One change has been made since, for a report. Sign-off run 13 measured
92.3 ps of clock skew at the unit's port registers against 47.15 ps, because
``rst_n``, ``force_ready`` and ``sf_ready`` reached registers all over the
unit (``u_sf_drain.u_queue.stored[1]_reg`` at 0.826 ns against a mean of
0.734 ns). ``rst_n`` now reaches only its capture register (section Clocks,
resets and modes), and each ready reaches only its drain's output stage
(section Drains). The change adds two cycles of reset latency and leaves
every other cycle at the ports as it was.

The outlines join the limits with the freeze:

========= ========================== ========================== ==============
Level     Die (um)                   Core (um)                  Derived from
========= ========================== ========================== ==============
tile      89.154 x 89.370            86.994 x 87.210            62% of the
                                                                synthesized
                                                                cells, scan
                                                                and taps
unit      442.260 x 221.130          437.940 x 216.810          2:1, two rows
                                                                of tiles with
                                                                the spine and
                                                                channels
========= ========================== ========================== ==============

The derivation of both is in `Size`_. The tile routed at 63.0% of its
core, and the unit's core is 76.1% filled, tiles and memories included
(run 13).

Surviving mutants
=================

The mutation runs of ``signoff`` leave a few mutants alive at each level. We
worked each one through the RTL, and none of them changes what any port
shows under legal stimulus, so no test can be written that fails on it.

===================================== =========================================
Mutant                                Why no port shows it
===================================== =========================================
West spine ``bc_load_valid`` resets   The tile sees its own reset two cycles
to 0010 (unit)                        after the spine, so it takes the false
                                      load one cycle before its reset clears
                                      the slot's valid bit. The slot holds a
                                      stale record that only a new load makes
                                      readable.
Every wave operation in tile 6 also   The false pairs add only into the slot
counts as a pair (unit)               accumulators, and every real-space job
                                      starts with ``bc_clear``, which is sent
                                      after the wave pass's last result.
``core_reset_decided`` resets to 1    Every reader is held in reset with it,
(unit)                                and the first cycle after ``hresetn``
                                      clears it, since both synchronizers
                                      still read 0.
Coefficient table gate clocked on     Writes land half a cycle early, and a
the falling edge (tile)               lookup only samples in that half cycle
                                      when a configuration write or a reset
                                      meets a pair in flight. Writes during a
                                      job get ERROR, and the reset clears the
                                      hit bits of the same pair.
``home_valid`` not reset (tile)       Only real-space pairs read it, and every
                                      real-space job starts with a clear.
Tile ``force_data`` loaded every      It differs only while ``force_valid`` is
cycle (tile)                          low, and the force drain masks each
                                      tile's data with its valid.
===================================== =========================================

A mutant that kept ``ahb_reset_flag`` through a repeated ``hresetn`` gave
fewer wait states after it (4 against 19 or 20). The interface specification
now gives the wait states after each reset, and bench run ``reset_fabric``
kills it.

Size
====

The first synthesis of the tile at ``SLOTS`` = 4 to 12 gave 32,895 to 35,931
cells. The ten multipliers and the phase logic, which do not depend on
``SLOTS``, make up most of the tile, and each slot adds only about 200
flip-flops and 380 cells. No value reaches the planned 30,000, and the
nearest is 4, so ``SLOTS`` is 4 and the largest home set is 32 records.
The top's own logic synthesizes to 15,270 cells against the planned 14,000.

The tile's core is sized from its synthesized area. Its cells take
4,322.7 um2, the swap to scan flip-flops adds 321.9 um2 and the taps
46.8 um2, so 4,691.4 um2 at 62% needs a core of 86.994 x 87.210 um. With a
1.08 um margin on each side the die is 89.154 x 89.370 um.

The unit is built around the tiles. Two rows of tiles with the 38.07 um
spine between them make the core 216.81 um high, and 2:1 makes the die
442.260 x 221.130 um. Four tiles and three 4.32 um channels take 369.58 um of
the core's width. The rest holds the west column (one 16.72 um particle
buffer and its channel) and the two east columns (8.36 um sum memories, each
column with its channel), which leaves 11.61 um for each memory channel,
above the 10 um they need.

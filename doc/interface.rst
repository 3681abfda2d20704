==================================
Prinia-EWU interface specification
==================================

This document specifies what is seen at the ports and registers of ``ewu``,
fully enough to verify the unit from outside. The arithmetic behind each
result is in the design specification, section Number formats and the two
sections after it.

Ports
=====

============================ ===== ====== ====================================
Port                         Dir   Width  Meaning
============================ ===== ====== ====================================
``clk``                      in    1      core clock, 943 ps
``rst_n``                    in    1      core reset, synchronous to ``clk``,
                                          active low
``particle_valid``           in    1      particle record offered
``particle_ready``           out   1      particle record accepted this cycle
                                          when both are high
``particle_data``            in    104    particle record
``force_valid``              out   1      force record offered
``force_ready``              in    1      force record taken
``force_data``               out   112    force record
``sf_valid``                 out   1      structure-factor record offered
``sf_ready``                 in    1      structure-factor record taken
``sf_data``                  out   128    structure-factor record
``hclk``                     in    1      fabric clock, 2.5 ns
``hresetn``                  in    1      fabric reset, synchronous to
                                          ``hclk``, active low
``hsel``, ``haddr[31:0]``,   in           AHB-Lite slave inputs
``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``,
``hburst[2:0]``,
``hprot[3:0]``,
``hwdata[31:0]``, ``hready``
``hreadyout``, ``hresp``,    out          AHB-Lite slave outputs
``hrdata[31:0]``
``scan_en``                  in    1      scan shift enable, 0 in functional
                                          use
``scan_in[9:0]``             in    10     scan chain inputs
``scan_out[9:0]``            out   10     scan chain outputs
============================ ===== ====== ====================================

The clocks are asynchronous, and the unit works with the ``hclk`` period
anywhere from half to six times the ``clk`` period, the range over which the
quiet periods of the reset handshakes (15 ``clk`` and 7 ``hclk`` cycles)
outlast a late acknowledge from the other side. The wait states given below
hold at the rated periods (943 ps and 2.5 ns).

The three record formats are given in the design specification, section
Records. All three streams use the usual valid and ready rule: a record moves
in a cycle in which both are high, and an offered record (``force_valid`` or
``sf_valid`` high) stays unchanged until it moves. The particle source may
change or withdraw an offered record before it is taken.

Registers
=========

Registers are 32 bits wide at word addresses. Fields not listed read as zero
and ignore writes.

======= =================== ====== ============================================
Offset  Name                Access Fields
======= =================== ====== ============================================
0x000   ``ID``              RO     [7:0] ``SLOTS``, [15:8] version (1),
                                   [31:16] 0x4557
0x004   ``STATUS``          RO     [0] job active, [1] job queued,
                                   [2] drain pending (the active job's results
                                   are all computed and not all accepted),
                                   [3] mode of the active job, or of the last
                                   one when none is active (1 wave),
                                   [4] particle input open
0x008   ``COMMAND``         WO     [1:0] 1 start real-space job, 2 start wave
                                   pass; reads as zero
0x010   ``HOME_COUNT``      RW     [6:0] H, 1 to HMAX
0x014   ``NEIGHBOUR_COUNT`` RW     [15:0] M, 1 to 65,535
0x018   ``CUTOFF``          RW     [21:0] C
0x01C   ``WAVE_COUNT``      RW     [8:0] P, 1 to 256
0x020   ``H_BOUNDS``        RW     [5:0] h_min, [13:8] h_max (signed)
0x024   ``K_BOUNDS``        RW     [5:0] k_min, [13:8] k_max (signed)
0x028   ``L_BOUNDS``        RW     [5:0] l_min, [13:8] l_max (signed)
0x02C   ``VECTOR_COUNT``    RO     [9:0] low ten bits of N from the bounds,
                                   0 when a maximum is below its minimum
0x100   ``COEFFICIENT``     WO     segment s, coefficient c (0 to 2) at
                                   0x100 + 16 s + 4 c, [17:0]; reads as zero
======= =================== ====== ============================================

HMAX is 8 x ``SLOTS``. Every RW register resets to zero, and so do the
coefficients. The coefficient table is held in the tiles, so it can be written
but not read back.

The configuration registers are ``HOME_COUNT``, ``NEIGHBOUR_COUNT``,
``CUTOFF``, ``WAVE_COUNT``, the three bounds and ``COEFFICIENT``.

AHB-Lite transfers
==================

The slave supports 32-bit transfers (``hsize`` = 2) at word-aligned addresses.
Bursts are treated as a sequence of single transfers, so every burst type
works, and ``hprot`` is ignored. IDLE and BUSY transfers get a zero-wait OKAY
and change nothing. Every NONSEQ or SEQ transfer with ``hsel`` and ``hready``
high is carried to the ``clk`` domain and answered after seven wait states at
the rated clock periods, whatever the spacing of transfers (a transfer that
meets a reset waits longer, see Resets). An ERROR ends when an OKAY would, its
first cycle being the seventh wait state. Only ``haddr[11:0]`` is decoded,
since the interconnect selects the unit with ``hsel``.

A transfer gets the two-cycle ERROR response, and changes nothing, when:

- ``hsize`` is not 2, or the address is not a multiple of 4;
- the address is not in the register table (``COEFFICIENT`` covers 0x100 to
  0x1F8 only at offsets 16 s + 4 c with c of 0 to 2);
- it writes ``ID``, ``STATUS`` or ``VECTOR_COUNT``;
- it writes a configuration register while a job is active or queued (a
  running pass, a pending drain or a job not yet started all count);
- it writes ``COMMAND`` with a job already queued, with ``[1:0]`` other than
  1 or 2, or with a configuration that the job can't run: for a real-space job
  H of 0 or above HMAX, or M of 0; for a wave pass P of 0 or above 256, or N
  below 8 or above 512 (N counts 0 when a maximum is below its minimum);
- it was in flight when either domain was reset (see Resets).

A read of a write-only register returns zero with OKAY. Reads and writes
from one master are done in order, each complete before the next starts.

Jobs
====

A write of 1 or 2 to ``COMMAND`` starts a job at once when none is active, or
queues it behind the active one. At most one job is queued. The job's
parameters are the configuration registers at the time of the write, which
can't change while it waits.

A real-space job takes H home records and then M neighbour records from the
particle port, and sends H force records. A wave pass takes P records and
sends N structure-factor records. The particle port is open (``STATUS[4]``)
while the active or the queued job still has records to take, and it takes
them in job order. ``particle_ready`` is high exactly when the port is open,
a particle buffer is free, and the ``clk`` domain is out of reset, which
follows ``rst_n`` two cycles late (see Resets).

A job is active from its start until its last result record has been
accepted. The queued job then becomes active in the next cycle. Its
particles may already be in the buffers, but it changes no slot and no sum
until the previous job's last result record has been accepted.

Results
-------

A real-space job's force records come in home-record order: record i is the
sum over the job's neighbours j of the contribution of pair (i, j), for each
pair within the cutoff, accumulated in neighbour order with saturation to 32
bits, and the tag of home record i. A pass's structure-factor records come in
vector order, with each vector's sums over the pass's P records.

Throughput
----------

In a real-space job with ceil(H/8) of at least 2 and M a multiple of 256,
after the first two neighbour buffers, the port accepts 256 neighbour records
every 256 x ceil(H/8) cycles (one buffer each time the feeder releases one)
when the port is always offered records. The unit thus evaluates eight pairs
a cycle. With H of 8 or less the port takes 512 neighbour records every 514
cycles, since every second buffer hand-over costs two cycles. A real-space
job's first force record is offered at most H + 512 x ceil(H/8) + 64 cycles
after the later of the job becoming active and the port taking its last
record. A wave pass of P records and N vectors takes ceil(P/8) x N cycles plus
a fill of at most 64 cycles from the acceptance of its last record to the
first structure-factor record, when ``sf_ready`` is high and the previous
job's results have all been accepted.

Back-pressure
-------------

Both result ports accept back-pressure in any pattern. A low ``force_ready``
or ``sf_ready`` holds the drain and nothing else: the port may fill buffers
for the queued job, and the queued job waits. Records never change, repeat or
get lost while held. A record moves in every cycle in which its valid and
ready are both high, so under continuous ready a port sends a record every
cycle while its drain has one. Once a drain has offered its first record, its
valid is never low for more than five cycles in a row until its last record.
No output follows ``force_ready`` or ``sf_ready`` within the same cycle.

Meeting on one resource
=======================

================================================ ==============================
Case                                             Outcome
================================================ ==============================
Configuration write while a job is active or     ERROR, no change
queued
Configuration write while a drain is stalled     ERROR, no change; the drain
                                                 goes on with the latched
                                                 counts
``COMMAND`` while a job is active and none       OKAY, queued
queued
``COMMAND`` while a job is queued                ERROR
Read of ``STATUS`` at any time                   OKAY, the state of that cycle
                                                 in the ``clk`` domain
Particles for the queued job while the active    accepted into a free buffer;
job drains                                       used after the drain ends
Particles offered with no job open               not accepted
                                                 (``particle_ready`` low)
Wave pass queued behind a real-space job, or the no difference: each job
other way round                                  waits for the previous drain
================================================ ==============================

Resets
======

``rst_n`` alone
---------------

``rst_n`` passes two registers before it reaches the logic, so the logic
behind the ports follows it two cycles late (reset latency 2). Cycles are counted
between rising edges of ``clk``, and ``rst_n`` is low in a cycle when the
edge that ends the cycle samples it low. The domain is in reset in cycle
n + 2 exactly when ``rst_n`` is low in cycle n, so a pulse of any length
passes with its length unchanged. In reset the registers return to zero,
every job, record and result is lost, and the particle buffers' contents are
no longer used.

For a pulse with ``rst_n`` low in cycles n to m, the ports show:

================= ============================== ==============================
Cycles            ``particle_ready``             ``force_valid``, ``sf_valid``
================= ============================== ==============================
n and n + 1       as without the pulse           as without the pulse
n + 2             low                            as without the pulse
n + 3 to m + 2    low                            low
from m + 3        low until a ``COMMAND`` is     low until a new result is
                  written, since the unit is     ready
                  idle with no job
================= ============================== ==============================

``particle_ready`` is thus low in every cycle in which the logic behind the
port is in reset, and a particle accepted in cycle n or n + 1 is lost with
its job. ``force_valid`` and ``sf_valid`` come straight from registers, which
the edge at the end of cycle n + 2 clears. A record that moves in cycles n to
n + 2 counts as delivered. For example, with ``rst_n`` low only in cycle 10,
the unit runs as usual in cycles 10 and 11, ``particle_ready`` is low in
cycle 12, a force record offered in cycle 12 with ``force_ready`` high is
delivered, and from cycle 13 the unit is idle with no job and both valids
low.

At power-up the registers hold unknown values until the reset reaches them.
With ``rst_n`` low from the first rising edge of ``clk``, ``particle_ready``
is unknown until the second edge and ``force_valid`` and ``sf_valid`` until
the third. The blocks beside the unit must not move a record in those
cycles, so ``rst_n`` must be held low for at least three ``clk`` cycles after
the clock starts.

An AHB transfer is *taken* once the ``clk`` domain has seen its request,
which happens two to three ``clk`` cycles after the end of the transfer's
address phase when the link is idle. A transfer that has been taken but whose
acknowledge the AHB side has not yet taken when the ``clk`` domain enters
reset ends with ERROR, however short the pulse. Because of the reset latency
this includes a transfer taken in the two cycles after ``rst_n`` falls. A
write may have been carried out before the reset, which then clears it, so no
transfer ever takes effect twice.

A transfer that the ``clk`` domain has not yet taken when it enters reset, or
that starts while the ``clk`` domain is in reset or before the AHB side has
seen the end of that reset, waits (``hreadyout`` low). It is then carried out
once and completes normally. The first transfer after ``rst_n`` rises thus
completes normally, with 18 to 20 wait states when its address phase is at
the first rising edge of ``hclk`` after ``rst_n`` rises (edge 0, see
``hresetn`` alone for the count at any start). A transfer that waits through
the reset completes no later than one whose address phase is at edge 0.

Both edges of that window are set by synchronizers, so within about two
``clk`` cycles of either edge the outcome can be either neighbour's. A
transfer whose request has been held for three ``clk`` cycles or more when
the ``clk`` domain enters reset, and whose acknowledge has not been taken,
always ends with ERROR. For example, with ``hclk`` edges at 0 and 2.5 ns and
``rst_n`` low only from 0.3 to 1.25 ns, a write that the ``clk`` domain has
taken and not yet acknowledged ends with ERROR, and the bus goes on.

``hresetn`` alone
-----------------

While ``hresetn`` is low the AHB slave is idle with ``hreadyout`` high and
``hresp`` OKAY. The ``clk`` domain goes on: jobs run, ports move records, and
results are sent. A transfer in flight when ``hresetn`` is asserted is
abandoned by the master, and the ``clk`` domain commits it at most once (a
write may or may not have taken effect, a read has no effect). The first
transfer after ``hresetn`` rises waits until the ``clk`` domain has seen that
reset, and then completes normally with its own data, never with data of the
abandoned transfer.

The wait states of that first transfer depend only on when it starts and on
the phase of ``clk`` against ``hclk``. Number the rising edges of ``hclk``
from 0 at the first one that samples ``hresetn`` high. A transfer whose
address phase is at edge k gets max(7, W - k) wait states, where W is 19 or
20 depending on the clock phase. A transfer in the first cycle after the
reset thus waits 19 or 20 cycles, and one that starts at edge 13 or later gets
the seven of an idle link. The same rule holds after the other resets below,
with k counted from the first rising edge of ``hclk`` after the last reset
input has risen:

============================================== ==============
Resets before the transfer                     W
============================================== ==============
one pulse of ``hresetn``                       19 or 20
one pulse of ``rst_n``                         18 to 20
two pulses of ``hresetn``                      19 to 23
one pulse of each                              18 to 23
two pulses of ``rst_n``                        18 to 23
============================================== ==============

W exceeds 20 only when the second pulse comes while the handshake of the
first is still open, for example ``hresetn`` asserted again eight ``hclk``
cycles after it rose, as its flag goes up. A master can rely on the first
transfer after any of these resets completing normally within max(7, 23 - k)
wait states, and on seven from edge 16 on.

Either reset is seen however short it is, because each domain holds a flag
set by its own reset until the other domain has acknowledged it through its
synchronizer.

Scan
====

With ``scan_en`` high, ``scan_in[k]`` shifts into chain k on each rising edge
of its clock and ``scan_out[k]`` shows the chain's last flip-flop. Chains 0 to
8 are clocked by ``clk`` and chain 9 by ``hclk``. The chains are inserted by
the flow, so in the RTL ``scan_out`` is zero. Because the scan flip-flops have
only an inverted output, data may come out inverted along a chain.

=================================================
Run 23: the unit's clock distribution by plan
=================================================

Release 1.0's clock stage let the tree builder make the whole distribution
below a trunk, and the ECO then mended it on the routed wires: a far leaf
for the reset capture register, far loads of ``hresp_reg`` and
``hreadyout_reg``, early tile pins and early leaves for clock-gate enables.
The port registers' mean arrival was 786.5 ps after the pin at SS (run 20,
``checks/clock_tree.tcl``). Run 23 builds the distribution in the clock
stage by plan (see the specification's Clock tree section), tried first on
release 1.0's placed unit (run 22's build of ``9a3f290``) in a scratch
session of the clock stage at 4 threads, then in one build from a clean
checkout of the merged work.

Where the time went
===================

Each trial lists every planned buffer with its arrival and edge at SS on
placement estimates, and walks one register of each kind back to the pin.
The first trial (the tree builder below a hand trunk of BUFx12 every
50 um, with the gates and registers on one root) read::

    clkbuf_trunk_0   BUFx12    21.9, 164.8 um    67.5 ps  edge 24.7
    clkbuf_trunk_5   BUFx12   213.3, 110.6 um   317.8 ps  edge 62.6
    clkbuf_0_clknet_gates      BUFx8     214.0, 110.3 um   422.8 ps  edge 234.1
    clkbuf_1_0__f_clknet_gates BUFx8     124.2, 115.0 um   627.6 ps  edge 142.2

- The trunk took 48 ps for every 50 um, nearly all of it the buffer's own
  delay at SS, and 54 um more of it ran up the west channel from a clock
  pin 54 um above the spine's middle line.
- The root drove the two halves, the port branches and the register roots
  over about 290 um of wire, with a 62.6 ps edge.
- The tree builder's H-tree for the 30 clock gates put a BUFx8 over about
  100 um of wire at each level: 420 ps from the core to the gates.
- Its register tree over the whole spine took 290 ps below its root.

Trials
======

Each trial kept what the one before found. Figures at SS on placement
estimates, before the ECO:

=========================================== ========= =========== ============
Trial                                       Root (ps) Tiles' pins Port mean
=========================================== ========= =========== ============
Tree builder below BUFx12 every 50 um       318       576         848.5
BUFx16f every 100 um, pin on the middle     202       509         778.7
line, root drives only halves and core
Spine runs for the gates (BUFx16f every     202       409 to 411  753.5
100 um), gate balance kept off the root's
net
Register slices on the runs, SRAM buffers   202       409 to 411  711.4
on leaf nets
BUFx16f core, gate balance kept off the     243       381 to 383  649.1
core's net too (pin where it was, 54 um
above the line)
=========================================== ========= =========== ============

In the fourth trial the core's BUFx12 drove 22 loads with a 163 ps edge,
most of them clock gates that the balance had moved up onto its net.

The last trial went on through the clock stage's repair and global
routing on release 1.0's placement::

    cts:  ss setup WNS 1.3 ps TNS 0.0 ps, hold WNS 5.1 ps
          ff hold WNS 1.8 ps
    grt:  ss setup WNS -5.2 ps TNS -21.0 ps, hold WNS 21.5 ps
          ff setup WNS 219.1 ps, hold WNS 18.0 ps, no overflow

against release 1.0's ``-8.7`` and ``+5.7`` ps after the tree and ``+0.3``
and ``-18.4`` ps (FF hold) at global route on the same placement. The three
worst setup paths at global route run from
``u_sf_drain.u_queue.in_flight[0]_reg`` into the sum memories.

What stays open
===============

- The clock gates are the latest part: a gate at the east end reaches its
  registers about 80 ps after the mean, and the others are delayed to meet
  it, so the port mean stays above the 600 ps aimed at. A run buffer
  nearer such a gate, or a gate clock taken from the next run buffer up,
  was not tried.
- The east port branch came out 19 to 74 ps late in the trials, where its
  244 registers spread over 110 um of width. The placement stage now moves
  the force output stage's 115 registers into the channel between the sum
  memory columns, level with their pins.
- The ECO no longer edits the clock tree, and its skew of clock-gate
  enables moved nowhere: no enable path missed after the tree or at global
  route in the last trial, but nothing holds it there.

<!-- R23 BUILD -->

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
  244 registers spread over 110 um of width.
- The ECO no longer edits the clock tree, and its skew of clock-gate
  enables moved nowhere: no enable path missed after the tree or at global
  route in the last trial, but nothing holds it there.

The merged build
================

A clean checkout of commit ``9cc0da8`` (tile clock tree of run 21, the
unit's planned clock stage, placement without ``optimize_mirroring``), started
before the new views, the 290 ps edge limit and the goals were merged:

- The tile: ``SIGNOFF PASS ewu_tile: 27 passed``, setup +19.1 ps and hold
  +6.9 ps (FF), clock skew 17.0 ps, clock-pin edge 29.1 ps at TT, port
  skew 8.5 ps, clock tree power 2.70 mW and total 13.10 mW at TT on the
  workload (run 22's build of release 1.0: 3.41 and 13.86 mW).
- The unit's first placement, with a region for the force output stage
  in both east channels, stopped::

      [WARNING GPL-0306] GPL component has no placed instances.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

  A region of the one channel between the memory columns failed the same
  way. Moving the stage's 115 registers there after global placement
  instead gave ``ss setup WNS -215.2 ps`` after placement, from
  ``u_force_drain.taken_reg`` to ``u_feeder.vector_last[4]_reg`` across
  the die, against +0.3 ps on release 1.0's placement. The move was taken
  out again; the stage stays along the spine.
- With that placement and the clock pin on the spine's middle line, the
  clock stage gave::

      register tree 605.5 ps against the tiles' registers at 626.8 ps, 1 links
      tile pins: 446.2 to 447.7 ps, tiles' registers at 625.3 ps
      port registers: 453, arrival 650.1 to 716.3 ps, mean 657.5 ps
      ss setup WNS -36.0 ps TNS -433.9 ps, hold WNS 6.3 ps
      ff hold WNS 3.8 ps

  The worst setup path runs from ``u_feeder.vector_last[6]_reg`` into the
  enable of ``u_control.u_regs.u_configuration_gate.u_icg``, the kind of
  path that release 1.0's ECO met by clocking its launching registers
  early and that the clock stage does not yet treat, then from
  ``u_sf_drain.u_queue.in_flight[0]_reg`` into the sum memories (-31.9 ps).
- Global routing of that build, with the force stage still moved, ended
  at ``ss setup WNS -69.4 ps TNS -370.9 ps, hold WNS 20.7 ps`` and ``ff hold
  WNS 13.6 ps``, with no overflow. Its detailed route, ECO and sign-off
  were not run, so no routed figure of the planned unit tree exists yet.

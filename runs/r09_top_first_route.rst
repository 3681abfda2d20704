=====================================================
Run 09: the unit's first route, GDS and full sign-off
=====================================================

The unit was taken from its clock tree through global and detailed routing,
extraction and GDS, and its full sign-off run (``signoff run
signoff/ewu.toml``) was made on the result, with the tile of run 07 as its
hardened block. The flow files of this run lay between commit b864b76 and
the commit that records this run; that commit holds every change that the
run called for, listed below, so the run itself does not rebuild from one
commit. Run 10 is the first that does.

Flow figures
============

=========================== ============ ============ ============ ============
Stage                       SS setup WNS SS setup TNS SS hold WNS  FF hold WNS
=========================== ============ ============ ============ ============
global route, after repair  -83.7 ps     -154.2 ps    +5.1 ps      +4.9 ps
extracted (flow's final)    -14.4 ps     -27.9 ps     -19.1 ps     -12.1 ps
=========================== ============ ============ ============ ============

Global routing had no overflow. Detailed routing took 20 minutes on 8
threads and ended with 0 violations; the wire is 403 mm, on M2 to M7.
The first detailed route stopped on pins of the particle buffers
(DRT-0255): placed at multiples of the row height, their M4 pins fell
between tracks. Each memory's y and each tile's x are now multiples of the
0.048 um track pitch.

Sign-off
========

The run passed lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, placement, macros, grid, routing, power, drc (0 violations),
lvs, corners, parasitics, sdc, constrained and exceptions. It missed:

- ``slack``: setup at SS -22.75 ps, ``rst_n`` into the enable of
  ``u_control.u_regs.u_configuration_gate`` (3 endpoints); hold -19.1 ps
  at SS (14 endpoints, scan links into ``u_force_drain.u_queue``) and
  -12.1 ps at FF (25 endpoints), in both modes.
- ``clocks``: port skew at SS 99.9 ps against 47.15 ps (79 of 1,251
  ``clk`` port registers; ``drain_data_valid_reg`` at 0.648 ns against a
  mean of 0.748 ns), 64.3 ps at TT.
- ``electrical``: 2 pins over the 0.32 ns slew limit at SS (0.327 ns
  worst).
- ``ir``: 17.2% on VDD and 6.1% on VSS at the sum memories of the east
  column, against 2.5%.
- ``structure`` and ``crossings``: the unused AHB bits and the crossings
  had no entries yet. Both now have them, with reasons, and pass on this
  run's netlist (``--only structure,crossings``).

Power on the workload at TT was 188.6 mW, 180.5 mW of it in the macros
(the eight tiles with their own runs' power, and the memories).

What the run called for
=======================

- Power grid: the M9 pair nearest the east edge stood at 397 um, and the
  sum memories east of it were fed along 40 um of M8. M7 now runs at a
  10.8 um pitch and M8 and M9 at 21.6 um from 2 um.
- Clock root: the repair buffers on the long wire from the west pin to the
  root were left where legalization put them, and the wire zigzagged over
  about 850 um. They are now spread along the line from the pin to the
  root's loads.
- Register leaves: ungated leaves whose registers were more than the
  balance margin from their clock's mean get delay buffers, or are moved
  up the tree, like the clock gates before them.
- Hold at global route: the margin is now 20 ps, since hold lost up to
  24 ps from global routes to extraction.
- The flow's SDC gives ``scan_in`` and ``scan_out`` two core periods, as it
  does ``scan_en``: they carry data only while shifting at 10 ns, and sign-off
  times them in ``shift``.

A first global route with all of these crashed in the global router's net
update during legalization (signal 11 in ``detailed_placement``), after the
electrical limits had been repaired on placement estimates straight after
hold repair. Its clock tree, with the changes above, had given -47.2 ps of
setup at SS after repair: ``particle_valid`` and ``sf_ready`` into clock
gate enables, which the global route then took to -120.9 ps before repair
and -104.9 ps after it. Run 10 legalizes and routes the hold buffers first,
and takes the port inputs off those enables in the RTL.

==================================================
Run 10: the unit from RTL to GDS and full sign-off
==================================================

The first unit run that rebuilds from one commit (c5ac88c): ``make
final-top`` from synthesis to GDS, then ``signoff run signoff/ewu.toml
--record``, with the tile of run 07 (views unchanged, its sign-off run again
on this RTL: SIGNOFF PASS). It carries the changes that run 09 called for,
and two RTL changes that its global route called for: ``particle_valid``
and the drains' ready were taken off the enables of clock gates (the port's
data stage and the result queues' entries), which are clocked ahead of
their registers.

Flow
====

================================ ============ =========== =========== =========
Stage                            SS setup WNS SS hold WNS FF hold WNS Overflow
================================ ============ =========== =========== =========
placed                           +29.4 ps     +18.7 ps    -19.6 ps
clock tree, after repair         +11.0 ps     +9.3 ps     +4.5 ps
global route, after repair       -2.4 ps      +23.2 ps    +18.5 ps    0
detailed route, extracted        +17.9 ps     -3.9 ps     -0.7 ps
ECO and second route, extracted  +19.5 ps     -3.4 ps     -0.4 ps
sign-off                         +16.8 ps     -3.4 ps     -0.4 ps
================================ ============ =========== =========== =========

Global routing took 1,387 hold buffers at a 20 ps margin. Its first attempt
stopped in legalization (DPL-0036): a long-wire buffer from the electrical
repair stood over a tile, beyond the legalizer's default reach of 27 um, so
these legalizations may now move a cell 100 um. Detailed routing ended with
0 violations after 24 minutes on 8 threads.

The ECO stage (``flow/ewu/eco_route.tcl``) repaired hold on the extracted
routes with a 15 ps margin (112 buffers) and routed the design again, 25
minutes with 0 violations. Routing only the touched nets had failed on run
09's database: the router laid every net again over its old wires and
reached 674,736 violations by the end of its first pass. Routing everything
again moved hold by up to 18 ps, and one input path is left::

    hwdata[21] -> input602 (BUFx2, LVT) -> u_control.request_wdata[21]_reg/D
    launch at the mean hclk arrival, 133.1 ps at FF
    capture clock 155.8 ps, behind u_control.u_ahb.u_request's gate
    hold slack -0.4 ps at FF, -3.4 ps at SS

Sign-off
========

``signoff run signoff/ewu.toml`` passed lock, design, bench, coverage,
mutants (29 of 30, 17 of 20), gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing (0 violations, 406 mm of wire
on M2 to M7), power (188.8 mW at TT on the workload, 180.5 mW of it in the
tiles and memories), drc (0), lvs, corners, parasitics, sdc, constrained,
exceptions, levels and goals. It left open:

- ``slack``: setup +16.8 ps at SS. Hold -3.4 ps at SS, -3.0 ps at TT and
  -0.4 ps at FF on the one endpoint above, in both modes.
- ``clocks``: port skew 93.2 ps at SS against 47.15 ps; 102 of the 1,251
  ``clk`` port registers are over. They include registers that ``rst_n``
  or the drains' ready reach all over the unit
  (``u_sf_drain.u_queue.stored[1]_reg`` at 0.826 ns against a mean of
  0.733 ns, ``drain_data_valid_reg``, whose input comes from ``rst_n``). The whole tree's skew is 138 ps. At TT and FF only 5
  registers are over.
- ``electrical``: 16 pins over the 0.32 ns slew limit at SS, the worst
  0.3268 ns, and 21 at FF.
- ``ir``: 4.0% on VDD and 3.4% on VSS, fed at the bump array of
  ``signoff/bumps.py``. The worst drop is at the pins of the east sum
  memories (28 mV at ``u_sum_re_2``); the rest of the east band reaches
  22 mV, the tiles' bands 13 to 15 mV and the spine 3 to 7 mV.

The project's checks: scan shift passes through all ten chains of the
routed netlists, four-state passes on the netlists, the Vt mix of the unit's
own cells is 7.4% SLVT and 81.3% RVT (21.24 uW at TT), and the flat timing
across both levels gives setup +21 ps at SS and hold -3.4 ps (func, SS) and
-9.5 ps (shift, SS, ``rst_n`` to ``u_sf_drain.sent[0]_reg``). The flat
check first counted the tree's dummy loads as drivers without parasitics
and stopped; it now leaves out drivers with no load.

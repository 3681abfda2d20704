===============================================
Run 26: split buffers at the unit's clock root
===============================================

Run 25's unit met every sign-off group that it ran but the clock-pin edge
at TT (54.9 ps against 54 at nine AHB request address registers), and the
clock tree check found the port registers' mean at 605.5 ps at SS against
the 600 ps aimed at. Run 26 took commit ``12d934e`` from run 25's placed
unit and tile views (both those of run 24) in a scratch build, the clock
stage at 10 threads and the later stages at 6.

Cause
=====

The stage delays at SS on placement estimates (the clock stage's log of
run 25) showed the root as the slowest part of the trunk. The trunk's
buffers took about 50 ps each over 70 um, but the root drove the two
halves' 190 um of wire and the core buffer itself, and the halves came
111 ps after it. Its load also slowed the core buffer beside it (53 ps),
and with it the whole register tree, to which the port branches are
aligned. The request address registers hung on a leaf 62 um away on the
routed database, just over the 60 um reach of the far-load rule.

Commit ``12d934e`` puts a BUFx16f 6 um west and east of the root for each
half, and the far-load rule moves registers more than 45 um from their
leaf::

    clkbuf_trunk_3     BUFx16f  at 213.3, 110.6 um:  193.8 ps, edge 17.0 ps
    clkbuf_split_west  BUFx16f  at 207.3, 110.6 um:  227.2 ps, edge 23.6 ps
    clkbuf_core        BUFx16f  at 213.3, 110.6 um:  234.7 ps, edge 56.9 ps
    clkbuf_half_west   BUFx16f  at 119.8, 110.6 um:  291.7 ps, edge 42.6 ps
    register tree 585.2 ps against the tiles' registers at 598.0 ps
    tile pins: 358.3 to 360.2 ps, tiles' registers at 598.0 ps
    port registers: 453, arrival 556.8 to 612.3 ps, mean 584.9 ps

The register tree now comes 12.8 ps ahead of the tiles' registers, under
the 18 ps at which the stage adds a link, so no link was added on either
side (run 25 added one to the tiles, 35 ps). The core buffer is 21 ps and
the halves 23 ps earlier.

Routed
======

::

    cts: ss setup WNS 10.2 ps, hold WNS 6.3 ps; ff hold WNS 4.5 ps
    grt: ss setup WNS 2.7 ps, hold WNS 29.1 ps; ff hold WNS 16.8 ps
    route: 0 violations
    eco start ss: setup WNS 17.0 ps, hold WNS 1.7 ps; ff hold WNS -16.2 ps
    eco: 4 repeaters from output870 to scan_out[0]
    eco: 599 cells added, resized or moved; 27421 nets routed again
    hold eco start ss: setup WNS 12.8 ps, hold WNS 26.5 ps; ff hold WNS 8.0 ps
    hold eco: 1 endpoints within 8.0 ps
    hold eco after the buffers ss: setup WNS 12.8 ps; ff hold WNS 16.3 ps

Sign-off ran on the closed unit for ``equiv,clocks,electrical,slack,goals``,
and ``checks/clock_tree.tcl`` on its final netlist and SPEF:

================================ ================== ==================
Figure                           Run 25             Run 26
================================ ================== ==================
Setup SS, between registers      +19.7 ps           +11.5 ps
Setup SS, output ports           +48.2 ps           -53.0 ps (scan_out[0])
Hold FF, sign-off                +14.9 ps           +16.2 ps
Clock-pin edge TT                54.9 ps, 8 over    40.1 ps
Data edge SS                     within 0.29 ns     0.3019 ns, 1 pin
Port skew SS / TT / FF (clk)     28.0 / 28.3 / 26.7 33.3 / 22.1 / 21.0
Port registers' mean, SS         605.5 ps           570.9 ps
Port registers' mean, TT / FF                       426.5 / 342.1 ps
Tiles' pins, SS                  363.9-376.7 ps     356.1-360.6 ps
Latest register, SS              650.9 ps           599.6 ps
Tile pin edge SS / TT / FF                          27.6 / 19.8 / 16.3 ps
================================ ================== ==================

Equivalence and the clocks group passed, and the clock tree check passed
every target. The latest register and the largest port skew are both the
reset capture register (0.5611 ns against the port registers' mean of
0.5278 ns at SS).

Two misses were new. The output buffer of ``scan_out[0]`` (``output870``)
was placed in the south-west corner, 200 um from its pin at x = 225.6 um,
and the ECO's repeaters ran from there 85 um up to the spine, along it
and down again, four BUFx4 of about 105 ps each::

    0.6788 v u_tile_0/scan_out[3] (ewu_tile)
    0.9023 v output870/Y (BUFx3_ASAP7_75t_R)
    1.3362 v output_repeater_015198/Y (BUFx4_ASAP7_75t_R)
    1.3498 v scan_out[0] (out)
   -0.0530   slack (VIOLATED)

A BUFx2 drove ``east_data[75]`` to two registers 34 and 141 um away with
a 0.3019 ns edge at SS. The ECO upsized drivers only from 288 ps, 90% of
the cells' own limit, and its routes took this one from under that to
302 ps.

Commit ``81648d1`` moves a far output's own port buffer to the spine beside
its pin and puts the repeaters on its input's net, and upsizes drivers from
261 ps, 90% of the flow's limit of 290 ps. On run 26's routed database the
ECO's first steps then gave::

    eco: port buffer output870 moved to 225.6, 93.5 um, beside scan_out[0]
    eco: 2 repeaters from wire13079 to scan_out[0]

The rest of that ECO was not run here: run 27, the next clean build, takes
both fixes.

Not run: the unit's other sign-off groups, its Vt recovery, its views,
flat timing and the view check.

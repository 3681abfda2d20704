==============================================
Run 31: release 1.2's base, tile and clock tree
==============================================

Run 31 built the head's base in the main build folder: the tile from
``a598a8d`` (the committed pool, 20 groups of 33 cells) through its views,
and the unit through its clock tree, first at ``7e4852c`` and again at
``ebab089`` after the clock gate buffers moved behind the tree builder. It
was a trial of the base, not a release build.

Tile
====

``check_placed`` on the placed tile: 660 spare cells in 20 groups, each
group 11.4 to 12.3 um across, utilization 61.7% as sized, 60.9% placed and
60.0% without the spares. ``signoff --early`` on the placed tile passed
(placement, exceptions, constrained, sdc). The flow's final report::

    ss setup WNS 13.7 ps TNS 0.0 ps, hold WNS 33.5 ps TNS 0.0 ps
    ff setup WNS 135.8 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

Sign-off was not run on this tile.

Unit
====

The placement stage put the 22 groups at their anchors (force output
stage at x = 392 to 407 um, the drains' groups at 426 um, control at 104 to
129 um, the AHB group at 93 um, the spine groups at 92, 215 and 339 um).

``check_placed`` on the placed unit: 726 spare cells in 22 groups, each
group 7.1 to 12.9 um across and 0.2 to 1.0 um from its nearest anchor
register, the AHB group's flop on ``hclk``; utilization 75.8% placed and
75.7% without the spares, tiles and memories included.

The first clock stage put each gate's buffer before the tree builder,
which then moved the gates to the middle of their registers
(``u_tree.u_column``'s gate from 365.4 to 265.8 um), and left two gates
with 77 and 100 ps edges at TT on the estimates, and the balance had moved
``u_control.u_ahb.u_response``'s gate onto the ``hclk`` pin's net (272 ps).
Release 1.1's flow does the same (run 29: 279 ps). With the buffers placed
after the tree builder and the ``hclk`` nets barred to the balance
(``ebab089``), the 32 gates' ``CLK`` edges at TT on placement estimates:

========================================= ============ ============
Gate ``CLK``                              Run 29 (1.1) Run 31
========================================= ============ ============
``u_control.u_ahb.u_response``            278.9 ps     38.5 ps
``u_sums.g_capture[3].u_held``            249.0 ps     16.7 ps
``u_sums.g_capture[0].u_held``            237.4 ps     22.4 ps
``u_sf_drain.u_queue.u_skid``             231.3 ps     21.9 ps
Gates over 54 ps                          13 of 32     0 of 32
========================================= ============ ============

The clock stage's timing after the tree (placement estimates)::

    run 29  ss setup WNS 10.0 ps, hold WNS 12.0 ps; ff hold WNS 3.3 ps
    run 31  ss setup WNS 10.6 ps, hold WNS 14.0 ps; ff hold WNS 5.0 ps

After the clock stage every spare flop hangs on a leaf of its clock's
tree, 0.4 to 32.6 um from the leaf's buffer (``spare_spine_2_flop_0`` the
farthest; two of the structure-factor groups' flops on a far-load buffer,
the AHB group's on an ``hclk`` leaf 16.6 um away).

Global route, with no overflow on any layer (11.55% of the resources
used)::

    run 29  ss setup WNS -7.6 ps TNS -13.5 ps, hold WNS 24.4 ps; ff hold WNS 16.2 ps
    run 31  ss setup WNS -1.6 ps TNS -8.2 ps, hold WNS 37.5 ps; ff hold WNS 18.0 ps

Detailed routing ended with no violation. The ECO stage was started on
it as this record was written and is not part of it.

Not run: the unit's ECO and hold stages and its sign-off, the tile's
sign-off, the Vt recovery of either level and the project's checks.

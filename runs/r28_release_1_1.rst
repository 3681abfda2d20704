===============================================
Run 28: release 1.1 from a clean checkout
===============================================

Run 28 built the head from a clean clone on the build machine, with
``make -j2 THREADS=4 RECORD=--record signoff``, started at commit
``9337f59`` (the Liberty generator's guard read at the same load) in a
folder beside a copy of the locked limits, so that the lock check ran. The
clone was brought forward while make ran, each time before make reached a
stage whose inputs the new commits change:

- ``ccae568`` (the hand-off SDC's derate lines in a fixed order), before
  the tile's views were written; the tile's SDC files came out as committed;
- ``6d5c40b`` (the unit's views from run 27's recovered unit in
  ``views/ewu``), which is no stage's input;
- ``b722985`` (the STA checks read the kit as sign-off does and ground the
  coupling capacitances at a block's ports; the pending list without the
  unit's ``rebuilt`` rows), before the unit's sign-off;

So every stage's inputs are those of ``b722985``. With ``-j2`` the tile's
sign-off and its Vt recovery took both job slots once the tile's views
were written, and the unit's floorplan waited for them (about 20 minutes).

Repeat of run 27
================

Every database of both levels has the checksum of run 27's (a clone of
``6298d2f`` brought forward to ``ff9f293`` on the same machine, with the
same stage inputs): the tile's, and the unit's after placement, clock
tree, global and detailed route, ECO, hold stage and final stage. The
final SPEF differs only in its date line. So the figures below are run
27's, now with the unit's views, its sign-off and the checks.

Timeline (UTC)::

    13:39  tile synthesized          14:43  unit floorplan, tile sign-off
    13:43  tile placed               14:48  recovered tile's sign-off
    14:21  tile routed and final     14:52  unit clock tree
    14:28  tile views                15:25  unit detailed route
    14:24  tile Vt recovery          15:55  unit ECO
    14:34  recovered tile's views    16:22  unit hold stage and final
                                     16:25  unit Vt recovery
                                     16:40  recovered unit's views
                                     17:25  unit sign-off (closed)
                                     17:36  unit sign-off (recovered)

Sign-off
========

================================ ============== ============== ============== ==============
Figure                           ewu_tile       ewu_tile_vt    ewu            ewu_vt
================================ ============== ============== ============== ==============
--record                         PASS, 28       PASS, 29       PASS, 30       PASS, 31
--release                        PASS, 29       PASS, 30       PASS, 31       PASS, 32
Setup SS                         +19.1 ps       +10.0 ps       +38.7 ps       +10.0 ps
Hold SS / FF                     +33.5 / +11.1  +33.5 / +11.1  +29.9 / +12.0  +32.8 / +14.6
Port skew clk SS / TT / FF       7.9/8.0/8.8    7.9/8.0/8.8    31.7/27.8/26.5 31.7/27.8/26.5
Clock-pin edge TT                30.4 ps        30.4 ps        47.6 ps        47.6 ps
Data edge SS                     0.2651 ns      0.2801 ns      0.2832 ns      0.2888 ns
Clock power, TT workload         2.65 mW        2.65 mW        3.21 mW        3.21 mW
Power, TT workload               13.07 mW       12.81 mW       183.3 mW       181.1 mW
Swapped cells                                   4,546                         5,349
================================ ============== ============== ============== ==============

The counts are the items passed. ``--record`` ran within ``make signoff``
at ``-j 4``; ``--release`` ran by hand in the same folder with its own
``--out``, the tile's two at ``-j 2`` beside the unit's flow and the
unit's at ``-j 4`` as soon as each record run had ended. The record runs
left ``runs/signoff.csv`` as committed, since it holds run 27's figures,
which are the same.

The unit's sign-off reads hold at FF from ``hwdata[0]`` into
``u_control.request_wdata[0]_reg`` (+12.0 and +14.6 ps), and its slowest
data edge at SS is on ``east_data[81]_reg/D`` in the recovered unit
(0.2888 ns) and on the clock gate ``u_sums.g_capture[3].u_held.u_gate.u_icg``'s
``CLK`` in the closed one (0.2832 ns; README, Open items). ``hclk``'s port
skew is 81.2, 61.3 and 48.8 ps at SS, TT and FF against its 125 ps.

Checks
======

``make checks check-tile check-top``, run by ``make signoff`` in the same
folder, all passed:

- latency, slot counts at 8 and 12, four-state reset (RTL and netlists),
  cycles, reset copies, scan shift at both levels (chains of 1,104 in the
  tile, 4,416 x 8, 3,813 and 102 in the unit);
- Vt mix: tile SLVT 1.1%, RVT 92.0%, 9.27 uW at TT 25 C (11.7%, 83.4%,
  42.84 uW closed); unit SLVT 0.5%, RVT 96.4%, 5.41 uW (8.3%, 78.0%,
  29.49 uW closed);
- flat timing, with the kit read as sign-off reads it and the tiles'
  coupling at their ports grounded (commits ``b221781`` and ``b722985``):
  closed setup +34 ps at SS, hold +30 ps at SS and +11 ps at FF;
  recovered setup +10 ps at SS, hold +33 ps at SS and +11 ps at FF; in
  shift mode setup +588 and +568 ps at SS and hold +11 ps at FF. Run 27's
  flat shift sessions had read +8 and +9 ps at FF, from a reference
  register 7 ps early, as they clocked no register behind a clock gate;
- the clock tree: port registers' mean 579.1, 436.6 and 352.4 ps at SS, TT
  and FF (within 28.8, 28.2 and 27.0 ps of it), tiles' pins within 5.1,
  4.6 and 4.3 ps, latest register 636.2, 487.3 and 405.1 ps;
- frozen clock nets: 612 clock nets and their drivers the same in the
  detailed route's database and in both final ones;
- the view check: tiles' views in the unit against the unit flat within
  2.70 ps at SS and 3.50 ps at FF; the unit's own view against its netlist
  within 0.29 and 0.13 ps; the tile's within 0.18 and 0.16 ps;
- the floorplan checks of both levels (``check_flow`` and ``check_placed``
  on the placed databases: outlines, channels, utilization, scan
  stitching).

Hand-off
========

``make handoff RUN="run 28, release 1.1"`` in the same folder wrote
``build/handoff`` with its manifest (commit ``b722985``), and the views it
copied to ``views/`` were the committed ones byte for byte (LEF, Liberty
at SS, FF and TT and the SDC of both modes, of both recovered levels).

The pictures in ``doc/images`` are run 27's, whose databases are the same.

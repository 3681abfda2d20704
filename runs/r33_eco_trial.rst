======================================================
Run 33: the metal-only ECO stage on run 31's unit
======================================================

Run 33 tried the ECO stage of the specification's section Metal-only
changes, as the head's ``flow/eco/change.mk`` builds it, on the only routed
unit with spares that existed when it was written: run 31's unit after its
timing ECO (``build/ewu/eco.odb`` of the main build, from ``ebab089``,
22 spare groups). It was a trial of the stage in a scratch clone, not a
build of the release's base, and its figures judge the stage, not a
release.

The trial base differs from the release's in three ways, and each is
written here because each moves a figure:

- it is the closed unit before the hold stage, not the recovered unit;
- its control place has three groups, not five, so the control share
  lacks two ``OAI21``, and the nearest other groups (the spine's middle and
  east groups) gave them, whose outputs then reach back 120 to 220 um;
- so that the assignment could finish on it, the scratch clone's copy of
  ``eco/assign.py`` had its gate reach raised from 90 to 500 um. With
  90 um it stopped, as it must, with ``no free buffer within 90 um of
  (340.1, 118.7)``, since the spine's buffers were already taken by the
  three crossings.

The tile's closed views stood in for the recovered tile's, and the unit's
SPEF was extracted again from the trial base.

Steps and figures
=================

``eco/cone.py`` on the trial base's netlist against the patched synthesis
(16,319 cells) took 11 s: 144 cut points proved by SAT, 36 more base nets
proved equal to them and kept as alternatives, 2 candidates refused, the
rebuilt cone proved at its 6 roots, and 235 pool cells (force share 190,
control share 48, mapped one share at a time).

``eco/assign.py``: 238 gates, 3 scan-link ``BUFx2``, 3 flops, and no long
net buffered under the raised reach. ``offered_saturated`` took
``spare_force_4_flop_0`` (403.4, 94.9 um), ``force_saturated``
``spare_control_1_flop_0`` and ``command_started``
``spare_control_0_flop_0``. Each joined the ``clk`` chain at a nearby link
(after ``force_data[72]_reg``, ``u_control.access_wdata[4]_reg`` and
``u_control.access_write_reg``).

The edits made 743 connections and 244 new nets and touched 411 nets, 167
of which had wires. The changed netlist against the patched synthesis on
8,192 random states: ``equal: 3918 registers and 3109 endpoints``.

Timing through the changed nets before routing, on the base's wires with a
length-based load on each new net, and after routing on the changed unit's
own extraction:

============= ============= ============= ============ ============
Mode, corner  Setup, est.   Hold, est.    Setup, rtd.  Hold, rtd.
============= ============= ============= ============ ============
func SS       -90.5 ps      +15.2 ps      -467.4 ps    +16.8 ps
func FF       +381.3 ps     +7.2 ps       +181.8 ps    +8.1 ps
shift SS      met           +15.2 ps      met          +16.8 ps
shift FF      met           +7.2 ps       met          +8.1 ps
============= ============= ============= ============ ============

The setup miss is the raised reach: ``spare_spine_2_oai21_0`` drives
220 um to the control with a 543 ps edge. The estimate missed it by 377 ps,
since a length-based load has no resistance; it is no guide to a net that
breaks the reach rules. The hold figures are the scan links' (worst at
``spare_control_1_flop_0/SI``), within 1 ps of each other before and after
routing.

Held routing (4 threads): every one of 26,701 other nets held as special
wires (475,178 shapes). The first attempt stood at 7 violations (M2, a
short, a spacing and five end-of-line keep-outs, each a held wire over a
spare's pin) from its 6th iteration on, and ran to its cap of 16 (22 min).
Two held nets (``_00704_``, ``_00036_``) were released, and the second
attempt ended with 0 violations (12 min), 0 antenna violations and 410
nets routed. The whole step took 42 minutes, each attempt's first two
iterations about 11 of them. The splice wrote the 410 nets' wires into the
changed database in about a second.

``checks/held_routes.tcl`` against the trial base, outside the 413
rerouted nets: ``CHECK held_routes_ewu_eco_routed PASS held nets, cells and
block unchanged``.

Sign-off's ``equiv`` and ``frozen`` on the trial's result
(``signoff run signoff/ewu_eco.toml --only equiv,frozen``)::

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       7 of 7 items passed, 96 s
    figures: cells_added 0, cells_removed 0, cells_resized 0,
             cells_moved 0, nets_rerouted 413

Before it, the held routing step was tried on run 31's routed tile with a
dummy change (a make target on a side branch, not merged): one spare group
(6 touched nets) routed in 3.5 minutes with no violation, and twenty groups
(120 touched nets) left 2 shorts on M2, each a held wire over a spare's
output, after 64 iterations. Releasing the two held nets and routing again
ended with no violation; setup at SS and hold at FF stayed at +14.3 and
+10.0 ps. That trial gave the release step that run 33 used.

The project's checks on the trial's changed unit (``make checks-eco``):
four-state reset passed (0 unknown outputs of 1,155 samples), the Vt mix
passed, the frozen clock nets check passed (643 clock nets and their
drivers unchanged), and the scan shift check passed once its folder was
given from the root (chain 8 3,816 flops long, three more than the base's,
19 unused spare flops left out). Flat timing failed on the raised reach's
-467 ps, and the clock tree check failed on the trial base's own clock
(port registers' mean at TT 461.3 ps against 460), which the change does
not touch.

What it decided
===============

- The stage builds, from the recovered database to the final database,
  with make, and sign-off proves the changed netlist equal to the patched
  synthesis and finds no cell added, removed, resized or moved.
- The splice into the make rule lacked the released nets' list; fixed.
- The first routing attempt now stops after 8 iterations and the stage
  runs 8 threads, since the stuck iterations took 11 of its 42 minutes.
- A release, before the first attempt, of every held signal net with an
  M2 shape within 40 nm of a used spare's output pin would have released
  162 nets on this base, against the 2 that blocked, so it was not taken:
  the router's own violations name the blockers.
- Gate reach is binding: on a base with the committed pool (run 32's unit
  at its clock tree, 24 groups) the same assignment with the 90 um reach
  finished with 241 gates, 5 buffers (two on the spine's middle group, two
  on its east group, one at the control) and no net over its reach, the
  longest 123.8 um from a ``BUFx4f``.

Not run: the rest of sign-off on the trial, the project's checks on it,
and the GDS (the trial had no tile GDS). The views were written, and the
layout picture of the trial is not committed.

==================================================
Run 34: version 2 as a metal-only ECO on run 32
==================================================

Run 34 ran the ECO stage of ``6b32d0a`` on run 32's recovered unit, in a
clone whose ``build/`` links run 32's base (the tile's and the unit's
folders and the kit), so that no base stage ran again: ``make
build/ewu_eco/final.odb`` with make told that the base's files are up to
date (``-o``), then the GDS, the views, and ``signoff run
signoff/ewu_eco.toml``. It is the first build of the change on the
release's base. Run 35 ran the stage again with the two fixes that run 34
called for (below).

Stage
=====

- ``eco/cone.py`` on the recovered unit's netlist: 144 cut points proved,
  36 proved-equal alternatives, 235 pool cells, 3 new flops.
- The first assignment stopped, as its check is meant to: two taps fell on
  nets whose setup slack at SS was 10.1 ps (``_09796_``, which the Vt
  recovery had brought to its guard) and 22.5 ps (``_09568_``), under the
  30 ps that a tap must leave. Each has a repair buffer's copy proved equal
  to it (``net6523`` at 117.1 ps, ``net6535`` at 71.1 ps), and a tap now
  takes the nearest of the proved-equal nets that keep 30 ps
  (``6b32d0a``).
- ``eco/assign.py`` then: 238 gates of the cone, 3 scan-link ``BUFx2``,
  5 buffers on the crossings (two on the spine's middle group, two on its
  east group, one at the control), the longest net 123.8 um from a
  ``BUFx4f``, 249 spares in 21 groups. ``offered_saturated`` took
  ``spare_force_4_flop_0``, ``force_saturated`` ``spare_control_2_flop_0``
  and ``command_started`` ``spare_control_3_flop_0``.
- 753 connections, 249 new nets, 420 nets touched (171 with wires). The
  changed netlist against the patched synthesis on 8,192 random states:
  ``equal: 3918 registers and 3109 endpoints``.
- Held routing at 8 threads: the first attempt stopped at 8 violations
  after 8 iterations, 5 held nets were released (``net9070``, ``_00704_``,
  ``u_control.access_rdata[10]``, ``net6491``, ``_09092_``), and the second
  ended with 0 violations and 0 antenna violations; 422 nets routed, about
  32 minutes in all. ``checks/held_routes.tcl``: ``PASS held nets, cells
  and block unchanged``.

Timing after routing, on the changed unit's extraction (the stage's own
sessions):

============ =============== =============== ==============================
Mode, corner Setup WNS       Hold WNS        Worst through changed nets
============ =============== =============== ==============================
func SS      +8.9 ps         +10.5 ps        setup +69.0, hold +10.5 ps
func FF      +209.0 ps       +4.1 ps         hold +4.1 ps
shift SS     +558.1 ps       +10.5 ps
shift FF     +733.8 ps       +4.1 ps
============ =============== =============== ==============================

The recovered unit had +10.1 ps of setup at SS. Two figures miss the
flow's targets:

- Setup at SS, +8.9 ps against +10 ps, on
  ``u_feeder.vector_last[2]_reg`` to the clock gate of
  ``u_control.u_regs.u_tile_write``, a path that the change does not
  touch. Its data cells gained 0.3 ps and its launch clock 1.4 ps. The new
  wires had coupled onto 77 clock nets, up to 0.8 fF each
  (``clknet_0_clknet_slice_west_1`` 6.1 to 6.9 fF), since the routing
  session held the clock wires at the layers' minimum spacing.
- Hold at FF, +4.1 ps against +5 ps, into ``spare_control_2_flop_0/SI``:
  the link from ``u_control.access_wdata[4]_reg`` into the new flop, which
  had a buffer on its far side alone.

Run 35's stage holds the clock wires one spacing wider in the routing
session and puts a spare ``BUFx2`` before each new flop's scan input too
(``a067d87``).

=====================================================
Run 36: scan_en timed in shift, both levels rebuilt
=====================================================

Sign-off had never timed a path from ``scan_en``. Both of its modes held
the port by case analysis (0 in ``func``, 1 in ``shift``), and a pin held
constant starts no timed path. The flow's SDC also cut ``scan_en`` from
every ``hclk`` register with a false path, so chain 9 and the AHB slave's
three clock gates were never timed or repaired from it. ``23d0eab``
changed the constraints:

- ``shift`` at both levels leaves ``scan_en`` free, so shift, capture and
  ``scan_en``'s own paths into every SE pin and clock gate test enable
  are timed at 10 ns;
- the unit gives ``scan_en`` 20% of ``hclk``'s period against ``hclk``
  beside its ``clk`` budget, so each domain's pins are timed against their
  own clock for setup and hold. The two pairings across the clocks keep a
  crossing bound of one 10 ns shift cycle;
- the flow's false path is gone, and its multicycle of two periods covers
  the paths of both clocks.

A first try cut the two pairings with false paths. ``signoff --early`` on
the unit's synthesized netlist then failed ``constrained`` (11 of 12):
``crossings/shift: clk to hclk: no bound on the paths to
u_control.u_ahb.u_phase.u_gate.u_icg/SE ...``, since a false path removes
a crossing's bound. With the 10 ns ``set_max_delay`` it passed 12 of 12.

Run 36 built ``387aad7`` (then ``70482dc``, whose only new input was the
pending list) from a clean clone at a path 33 characters long with ``make
-j3 THREADS=4 RECORD=--record signoff``. The first make stopped when the
tile's sign-off ended ``SIGNOFF FAIL ewu_tile`` on ``rebuilt`` alone,
before the pending rows for the views were in the clone, and was started
again on the same folder; every finished stage was kept.

Tile
====

The tile's layout stages have the same inputs as run 32's, and gave the
same figures: setup +14.7 ps at SS, hold +10.1 ps at FF and a 27.0 ps
clock-pin edge at TT. The recovered tile's Liberty views are equal, byte
for byte, to run 32's committed ones; its shift SDC differs, since it no
longer holds ``scan_en`` and its budgets now count from another register
near the mean.

``SIGNOFF OPEN ewu_tile`` (27 passed, ``rebuilt`` open) and ``SIGNOFF
OPEN ewu_tile_vt`` (28 passed, ``rebuilt`` open). The shift mode's worst
setup at SS is now a ``scan_en`` path (+5.50 ns into
``u_coefficients.u_table_gate.u_icg/SE``).

Unit
====

The unit's flow now times ``scan_en`` into the ``hclk`` registers, so its
repairs and placement differ from run 32's from the placement on. The
stages (the flow's own reports)::

    clock tree   ss setup WNS -12.9 ps, hold WNS 13.1 ps; ff hold WNS 3.7 ps
    global route ss setup WNS -6.2 ps, no overflow
    detailed     0 violations
    ECO start    ss setup WNS 1.2 ps; ff hold WNS -15.0 ps
    hold start   ss setup WNS -36.5 ps, hold WNS 24.9 ps; ff hold WNS 13.7 ps
    final        ss setup WNS -20.9 ps, hold WNS 25.5 ps; ff hold WNS 15.5 ps

The closed unit misses setup at SS by 20.9 ps, on
``read_buffer_reg`` into ``u_pbuf_0.u_macro/addr_in[3]``, and by 5.8 ps on
``u_feeder.vector_last[7]_reg`` into the enable of
``u_control.u_regs.u_configuration_gate.u_icg`` (run 32: +23.0 ps). No
``scan_en`` path is among them. The first path's cause is the hold stage:

- the ECO stage's hold repair put BUFx2 delay buffers on the address paths
  into the particle buffer, whose pins need 50 ps of hold, and the hold
  stage started at -36.5 ps of setup on ``addr_in[3]``;
- the hold stage took out two of them (``hold14299``, ``hold14301``) and
  then, with hold on the pin at 29.8 ps on its estimate, put one back
  (``hold_eco_014721``) at the pin, reading +93.6 ps of setup;
- the buffer stands at (21.0, 202.0) um beside the pin, but its driver
  ``place6420`` stands at (19.9, 102.6) um, so the new buffer takes the
  whole 100 um wire on its input. The stage times the nets of its new
  buffers without wires (an open item of the README), and after routing
  the buffer and its wire took 122.9 ps.

The second path is the one that run 34 found thinnest on run 32's unit
(+8.9 ps into ``u_control.u_regs.u_tile_write``'s gate). The Vt recovery
swapped 5,113 cells and kept the closed unit's figures on every path
within its guard, so the recovered unit misses setup by the same 20.9 ps.
``checks/vt_mix.tcl``: SLVT 8.2% to 0.7%, RVT 78.1% to 95.0%, leakage at
TT 25 C 30.03 to 6.94 uW, the 792 spares 0.077 uW of it.

scan_en
=======

``checks/scan_enable.tcl`` on each level's final database and SPEF, in
mode ``shift`` (10 ns) at each corner, each pin timed against its own
clock. Before is the same layout with ``scan_en`` held at 1, as sign-off's
shift mode held it until ``23d0eab`` (its ``func`` mode holds it at 0):
no pin is timed at any corner, and the check fails.

===================================== ============ ============ ============
Closed levels, worst slack            SS           FF           TT
===================================== ============ ============ ============
Tile, flip-flop SE (4,416), setup     +5,527.6 ps  +5,720.6 ps  +5,649.0 ps
Tile, flip-flop SE, hold              +132.0 ps    +70.0 ps     +93.9 ps
Tile, clock gate SE (9), setup        +5,501.7 ps  +5,711.7 ps  +5,636.3 ps
Tile, clock gate SE, hold             +307.7 ps    +173.1 ps    +222.1 ps
Unit, ``clk`` flip-flop SE, setup     +6,868.5 ps  +7,348.3 ps  +7,186.2 ps
Unit, ``clk`` flip-flop SE, hold      +134.4 ps    +66.1 ps     +93.3 ps
Unit, ``hclk`` flip-flop SE, setup    +6,869.9 ps  +7,347.3 ps  +7,182.3 ps
Unit, ``hclk`` flip-flop SE, hold     +297.7 ps    +163.3 ps    +209.2 ps
Unit, ``clk`` clock gate SE, setup    +6,900.2 ps  +7,393.8 ps  +7,225.2 ps
Unit, ``clk`` clock gate SE, hold     +351.3 ps    +176.7 ps    +241.8 ps
Unit, ``hclk`` clock gate SE, setup   +6,971.9 ps  +7,437.0 ps  +7,283.2 ps
Unit, ``hclk`` clock gate SE, hold    +726.1 ps    +402.1 ps    +524.7 ps
Unit, tiles' ``scan_en`` pins, setup  +7,092.7 ps  +7,449.7 ps  +7,323.3 ps
Unit, tiles' ``scan_en`` pins, hold   +289.9 ps    +146.3 ps    +202.5 ps
Pins timed, before                    0            0            0
===================================== ============ ============ ============

The unit has 3,915 flip-flop SE pins (chains 8 and 9), 32 clock gates and
8 tile pins, every one timed. The recovered tile reads the closed tile's
figures. The recovered unit reads at least as well (hold at FF: ``clk``
flip-flops +80.4 ps, ``hclk`` flip-flops +190.3 ps, ``clk`` gates
+197.5 ps, ``hclk`` gates +459.7 ps, tile pins +155.5 ps). The worst
``hclk`` hold is into ``u_control.request_toggle_reg`` and the AHB slave's
``u_phase`` gate, the paths that the flow's false path had hidden. The
pairings across the clocks, bounded by one 10 ns shift cycle, keep over
6.3 ns at SS. Sign-off's own shift reports now start at ``scan_en``: the
tile's worst shift setup at SS is +5.50 ns into
``u_coefficients.u_table_gate.u_icg/SE``.

Sign-off of the unit
====================

``SIGNOFF FAIL ewu`` (24 passed; failed: ``slack``, ``electrical``,
``exceptions``, ``goals``; open: ``rebuilt``, ``levels``), with ``lock``,
``equiv``, ``lvs``, ``drc`` (3,808 s), ``ir`` (1.30%), ``clocks`` and
``crossings`` passing. Hold is +7.3 ps at FF and +25.5 ps at SS, the
utilization 76.4%, the workload's power 183.76 mW. Both unit
configurations fail on:

- ``slack``: ``setup/func/SS: -0.020861 ns, read_buffer_reg/QN to
  u_pbuf_0.u_macro/addr_in[3]; 2 of 10114 endpoints miss``;
- ``electrical``: ``slew/func/SS: 2 pins over; worst east_data[41]_reg/D
  0.3043 ns (at most 0.29), hrdata[3]_reg/D 0.2913 ns``, the same in
  ``shift``;
- ``exceptions``: ``2 of 7 exceptions match no path in any mode:
  set_max_delay at constraints/ewu_ports.sdc:87, set_max_delay at
  constraints/ewu_ports.sdc:89``, the two crossing bounds of ``scan_en``.
  Its record counts 0 endpoints under each (``covers ... 0`` in
  ``timing/shift/SS/audit.tsv``). An OpenROAD session on the same final
  database, SS libraries and shift SDC finds 105 paths for ``-from
  [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]`` and
  3,850 for the reverse pairing, both when each ``set_max_delay`` is read
  and after the SDC, and ``checks/scan_enable.tcl`` times them under the
  bound (over 6.3 ns of slack at SS). The same bounds written with
  ``-through [get_nets scan_en]`` crashed OpenROAD in sign-off's ``func``
  session at SS (``exited with -11`` in ``Search::findArrivals1``, a run
  of ``--only exceptions`` on run 36's database). The cause is not
  found, so the two items stand in ``signoff/pending`` as the tool's, with
  the project's check in their place, until a form that sign-off reads is
  found.

- ``goals``: ``setup_slack_ns: -0.020861 (at least 0.01)``.

``constrained`` passes (19 of 19), so every crossing keeps its bound.
The ``port_skew_ns`` figure reads 72.3 ps, against run 32's 26.9: it now
takes the shift mode, in which ``scan_en`` reaches every register
(``port_skew/shift/SS/clk``, at most 500 ps). In ``func`` the ``clk`` port
registers stand within 27.0 ps at SS, 23.8 at TT and 23.0 at FF (at most
47.15), and the ``hclk`` ones within 21.6 ps at SS.

Project checks
==============

``make checks check-tile check-top`` ran after the sign-off runs. The
floorplan checks (``check_flow`` and ``check_placed``) passed at both
levels, and the session stopped while the view check ran:

- ``latency``, ``slot_count_8`` and ``_12``, ``four_state_rtl`` and
  ``_netlist``, ``cycles``, ``reset_copies``: PASS;
- ``vt_mix``: tile SLVT 1.1%, RVT 92.2%, 9.29 uW; unit SLVT 0.7%, RVT
  95.0%, 6.94 uW, both PASS;
- ``scan_shift``: PASS at both levels (4 and 10 chains, every scan
  flip-flop on its chain, the spare flip-flops left out);
- ``clock_frozen`` of ``ewu`` and ``ewu_vt``: PASS (642 clock nets);
- ``flat_timing`` closed and recovered: FAIL, setup -21 ps at SS in
  ``func``, the unit's miss; hold +7 ps at FF;
- ``clock_tree``: FAIL, the port registers' mean after ``clk`` 621.8 ps
  at SS, 467.2 at TT and 375.6 at FF against the targets of 600, 460 and
  375 ps (run 28: 579.1, 436.6, 352.4). The port registers stand within
  24.0 ps of their mean at SS, every clock gate's edge is at most 30.5 ps
  at SS and 21.7 at TT, and the latest register is 672.1 ps at SS (target
  680).

Left out
========

The ECO stage on the recovered unit was stopped in its held routing, so
the ECO'd unit was not signed off. ``make handoff`` did not run, and the
views in ``views/`` were copied by hand from the recovered levels' build
folders. The view check had not ended at the stop.

Next
====

Place the hold stage's delay buffers where their input wire is short, or
time them on estimated wires, and rebuild the unit from its hold stage.
Mend the two data edges there too. Bring the port registers' clock mean
back under its targets in the clock stage. Then sign off both unit
configurations and run the checks and the hand-off.

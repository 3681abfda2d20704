=====================================================
Run 19: flat timing, the hold ECO stage, and a clean run
=====================================================

Run 18 left one project check open: flat timing, with a setup miss of
35.4 ps at SS through ``u_tile_7``'s ``rst_n`` and hold misses of up to
18.1 ps on input paths. Run 19 fixes both at their causes, adds a hold
stage after the unit's ECO, and is the first ``make signoff`` from a clean
checkout that went through to the end.

Causes
======

Setup. A tile's Liberty view gives each input one setup and one hold value
(scalar tables), taken with a sharp edge at the pin, and no slew limit, so
neither the unit's timing nor sign-off sees what a slow edge at a tile pin
costs inside the tile. The east reset net ran about 200 um on M2 and M3
from one inverter at the spine's middle to the ``rst_n`` pins of tiles 2,
3, 6 and 7. From a probe on run 18's database (unit alone, SS, extracted)::

    u_tile_7/rst_n   net east_rst_n  driver _13836_ (INVx5_ASAP7_75t_L)  slew 462.3 ps
      151.6   wire delay from _13836_/Y to u_tile_7/rst_n
     -168.4   library setup time (the view's scalar value)
       67.9   slack (MET)

Flat, the same path missed by 35.4 ps, 103 ps worse. The tiles' input
pins showed slews of 150 to 300 ps on 1,100 pins and over 300 ps on 33,
which sign-off's slew check (0.3115 ns at worst) does not cover, since the
view sets no limit at its pins.

Hold. The SDC counts every port budget from the register nearest the mean
clock arrival. Flat, the tiles' 35,328 registers outnumber the unit's
3,809, so the flat check timed the input ports against a tile register,
34 ps earlier at SS than the unit's own reference (integration notes,
section Port budgets).

Fixes
=====

- ``checks/flat_timing.tcl`` now finds the unit's reference registers in a
  session of the unit with the tiles' views, for each mode and corner, and
  reads a copy of the SDC that names them. On run 18's recovered levels its
  hold figures went from -10.5 / -10.4 / -18.1 / -14 ps to +14 / +6 / +40 /
  +7 ps (func SS, func FF, shift SS, shift FF), setup unchanged. Its
  self-test (the core clock at 300 ps) still fails the check:
  ``CHECK flat_timing_fault FAIL flat_setup_ns_func_ss=-0.678``.
- The unit's ECO (``flow/ewu/eco_pins.tcl``) gives a tile input a buffer
  (BUFx6f) halfway from its driver where its edge at SS is over 288 ps, or
  over 150 ps with less than 150 ps of setup slack at SS.
- A hold stage follows the ECO (``flow/ewu/eco_hold.tcl``, ``make
  hold-top``): on extracted parasitics it puts BUFx2 delay buffers in front
  of each pin between registers that holds less than 8 ps at SS or FF,
  while setup keeps 40 ps, and routes again along the kept global routes.
- Each layout stage runs at a pinned thread count in the Makefile, and
  ``make signoff`` runs the checks after every sign-off run, so that it
  can run under ``make -j``.

Tries
=====

All on the main build, from run 17's routed unit and run 14's tile, at 10
threads.

1. Repeaters where the edge is over 288 ps: 153 pins. The ECO routed with 0
   violations. The flat check on the closed levels passed setup
   (+7 ps) but missed hold at FF by 9.2 ps, which sign-off also showed
   (``signoff run signoff/ewu.toml --only timing``)::

       fail hold/func/FF: -0.009196 ns (at least 0), u_feeder.s2_vector[14]_reg/QN to feed_vector[14]_reg/D;
            4 of 10078 endpoints miss, by 0.02611 ns in all

   The ECO's second route moves the clock wires too: ``feed_vector[14]_reg``
   is clocked by ``clkbuf_leaf_66_clk_regs``, 79 ps at FF after routing.
2. The hold stage, with only the touched nets' wires destroyed. The
   detailed router routed every net again from its guide over the old
   wires::

       Completing 50% with 476715 violations.

   It was stopped.
3. The hold stage with every wire destroyed and the global routes kept:
   9 buffers in front of 5 pins, 0 router violations, but the session
   stopped at its end on a script edited while it ran. Run again unchanged,
   it gave sign-off timing met at every corner and mode (setup +7.9 ps at
   SS) and ``CHECK flat_timing PASS`` on the closed levels (setup +8 ps,
   hold +6 ps at FF). After the Vt recovery, flat setup missed again::

       tile_cfg_data_q[17]_reg -> place6326 -> place6325 (BUFx2, 167.8 ps) -> u_tile_7/cfg_data_q[17]_reg/D
       -11.5   slack (VIOLATED)

   ``u_tile_7``'s ``cfg_data[17]`` had a 310 ps edge and 59.7 ps of slack
   in the unit's own timing; its edge at the ECO's start (231 ps) was under
   the limit.
4. Repeaters also where the edge is over 150 ps with less than 150 ps of
   setup slack: 161 pins on the same database. The hold stage again put 9
   buffers in front of 5 pins and routed with 0 violations; the closed
   levels met sign-off timing. After the Vt recovery flat setup still
   missed, on the neighbouring bit, now with a repeater and a 56 ps edge at
   the pin::

       tile_cfg_data_q[14]_reg -> place6335 -> place6334 -> tile_repeater_15315313 -> u_tile_7/cfg_data_q[14]_reg/D
       -15.0   slack (VIOLATED)      (unit alone, with the tile's view: +13.0 ps)

   The view was 28 ps optimistic here with a sharp edge, and the
   recovery's guard keeps only 10 ps on a swapped cell's paths.
5. The Vt recovery keeps 30 ps more on paths into a hardened block's
   input (``flow/eco/vt_session.tcl``). The tile's recovery is unchanged
   (same swaps, leakage and timing); the unit's reverts a few more swaps,
   and flat timing on the recovered levels passes.

Clean run
=========

``make -j3 THREADS=4 RECORD=--record signoff`` ran on a fresh clone of the
repository in a folder of its own, from 18:49 to 21:40. It started at
commit ``1e75c03``. The clone was fast-forwarded twice while it ran, each
time before make reached a stage whose inputs the new commit changed: to
``3a15f96`` (the repeater rule for tile inputs with little slack, in
``flow/ewu/eco_pins.tcl``) during the unit's detailed route, and to
``84dc725`` (the checks' shared STA set-up) before the checks. The
Makefile itself did not change between them. Later commits (``77c727d``,
``ed0d4a3``) were not part of it.

The pinned thread counts did not make the tile repeat run 14. Its
synthesis, placement, clock tree and global route summaries were identical
to run 14's, but the routed netlist was not (net names differ, for example
``net2640`` for ``net2639`` on a scan input), and its final setup slack was
+12.9 ps against +17.2 ps in the flow's own report. Its views differ, so
the unit's placement and everything after it differ from runs 17 to 19.

- ``SIGNOFF PASS ewu_tile: 26 passed`` (setup +8.5 ps, hold +6.3 ps at
  FF, power 13.85 mW) and ``SIGNOFF PASS ewu_tile_vt: 27 passed`` (SLVT
  11.7% to 1.0%, RVT 83.5% to 92.2%, TT leakage 42.63 to 8.99 uW, timing
  unchanged). The lock check was not applicable there: the clone's folder
  had no locked limits beside it.
- The unit's ECO started at -41.3 ps at SS and reached +27.5 ps in its own
  two-corner session, with 153 repeaters; the hold stage found no endpoint
  between registers within 8 ps. ``SIGNOFF FAIL ewu`` and ``SIGNOFF FAIL
  ewu_vt``::

      fail setup/func/SS: -0.002208 ns (at least 0), sf_ready to sf_data[49]_reg/D; 2 of 10112 endpoints miss
      fail port_skew/func/SS/clk: 0.050958 ns (at most 0.04715), reset_capture_n_reg/CLK at 0.7706, mean 0.7197
      fail slew/func/TT: 62.055 ps (at most 60), reset_capture_n_reg/CLK; 1 of 3915 pins over
      fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 108.876 118.755 um
      fail rule/V1.M2.EN.2: 18756 of 'enclosure of V1 by M2 on one side : 5nm' ...
      (routing: 27,423 violations, 25,136 of them minimum area and 2,279 corner spacing, on M2 to M5)

Causes, read from the reports:

- The ``sf_ready`` path runs through ``hold15505`` (BUFx2, 57.7 ps), which
  the ECO's port hold step put in front of the port. That step judges hold
  in the ECO's session with both corners loaded, where the SDC picks the
  port budgets' reference register once for both; the session read hold at
  -40.9 ps at SS where sign-off, one corner at a time, reads it met.
- The reset capture register's leaf stands far from it, and the ECO's
  buffer halfway to it left it 51 ps late (38.9 ps in run 18).
- The hold stage, with nothing to add, saved the database from its own
  session after extraction, which drops the router's patches: ``hold.odb``
  was 6.8 MB smaller than ``eco.odb``. Commit ``77c727d`` copies
  ``eco.odb`` in that case.

No project check was run on the clean build, since make stopped at the
unit's sign-off.

The same clone, brought forward to ``29b5db5`` with ``77c727d``'s fix,
redid only the hold stage (now a copy of ``eco.odb``) and the final stage
(``make final-top``), and ``signoff run signoff/ewu.toml`` then gave::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL ewu (not signed off): 28 passed; failed: slack, clocks

with the same setup miss on ``sf_ready`` and the same reset capture
register misses. Its Vt recovery, ``ewu_vt`` sign-off and checks were not
run again.

Main build
==========

With the hold stage of try 3, the repeater rule of try 4 and the Vt
recovery's extra guard on tile inputs (commit ``ed0d4a3``), on the main
build:

- ECO (``make final-top``): 161 repeaters, 0 router violations; the hold
  stage put 9 buffers in front of 5 pins (``feed_vector[12]``,
  ``feed_vector[14]``, ``u_sf_drain.sent[5]``) and routed again with 0
  violations.
- ``signoff run signoff/ewu.toml --record``: ``SIGNOFF PASS ewu: 29
  passed``. Setup +8.5 ps at SS (``u_sums.s3_select[3]_reg`` to
  ``sum_write_re[49]_reg``), hold +11.1 ps at FF, port skew 38.8 / 26.2 /
  19.0 ps at SS / TT / FF (reset capture register), clock-pin slew 57.5 ps
  at TT, data slew 0.306 ns, static drop 1.30% / 1.11%, DRC 0, LVS pass,
  power 189.9 mW, standard-cell area 3,625 um2.
- ``make vt-top`` (with the recovered tile of run 15, rebuilt by the new
  scripts with the same swaps): SLVT 6.7% to 1.0%, RVT 83.9% to 96.4%, TT
  leakage of the unit's own cells 22.59 to 6.79 uW, setup and hold
  unchanged (+8.5 / +11.1 ps). ``SIGNOFF PASS ewu_tile_vt: 28 passed``
  and ``SIGNOFF PASS ewu_vt: 30 passed`` (frozen: 0 changes to placement,
  pins, clock tree and every layer; leakage goal 1.2972 mW, at most 1.32).
- ``make checks`` on the recovered levels: every check passes, among them
  ``CHECK flat_timing PASS flat_setup_ns_func_ss=0.003
  flat_hold_ns_func_ss=0.014 flat_hold_ns_func_ff=0.006`` and
  ``CHECK clock_tree PASS`` (port registers within 22.3 ps of their mean at
  SS, tiles' pins within 22.0 ps, latest register 887 ps).
- ``make handoff RUN="run 19, main build"`` and ``make pictures`` were run
  on these databases.

=============================== ============ ============ ============
Figure                          Run 18       Run 19       Limit
=============================== ============ ============ ============
setup WNS at SS (func)          +7.8 ps      +8.5 ps      >= 0
hold WNS SS / FF                +13.9/+7.4   +14.4/+11.1  >= 0
port skew SS / TT / FF          38.9 / 26.9  38.8 / 26.2  47.15 ps
                                / 20.5 ps    / 19.0 ps
clock-pin slew at TT            59.8 ps      57.5 ps      60 ps
data slew at SS                 0.3115 ns    0.3057 ns    0.32 ns
flat setup / hold, recovered    -35.4/-18.1  +3 / +6 ps   >= 0
static drop VDD / VSS           1.30 / 1.11% 1.30 / 1.11% 2.5%
std. cell area                  3,603 um2    3,625 um2
power on the workload           189.9 mW     189.9 mW
DRC / LVS                       0 / pass     0 / pass
=============================== ============ ============ ============

Not closed
==========

The main build's databases are signed off, but they do not rebuild from a
clean checkout: the clean run made another tile and unit, and its unit
failed sign-off for the reasons above. The next clean run needs the ECO to
read port paths against sign-off's reference registers, and the reset
capture register a clock branch of its own from the clock stage. No
release was named.

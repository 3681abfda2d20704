===========================================================
Run 20: the unit's ECO reads port paths as sign-off, clean run
===========================================================

Run 19's clean-checkout run failed at the unit on two things besides the
hold stage's database (fixed in ``77c727d``): setup by 2.2 ps at SS from
``sf_ready`` into ``sf_data[49]_reg``, and the reset capture register's
clock, 51.0 ps after the port registers' mean at SS (limit 47.15 ps) with a
62.1 ps edge at TT (limit 60 ps). Run 20 finds the cause of each on that
run's databases, fixes the unit's ECO, checks the fix on the main build,
and makes a second ``make signoff`` from a clean checkout.

Causes
======

Port budgets. The SDC counts every port budget from the register that
``at_mean_arrival`` finds nearest the mean clock arrival, at the moment the
SDC is read. The ECO and hold stages loaded the routed database with
``load_stage``, which reads the SDC before any parasitics, and extracted
afterwards. A probe on the clean run's routed unit (``route.odb`` and the
ECO's own extraction) read::

    chosen at SDC read:  clk  u_sums.g_capture[3].u_held.q[29]_reg/CLK
                         hclk u_control.u_ahb.phase_address[2]_reg/CLK
    mean clk  ss: 712.7 ps   ff: 398.8 ps      (extracted)
    old ref clk: ss 721.8 ps  ff 403.4 ps      (+9.1 / +4.5 ps)
    re-chosen after the SPEF: u_sf_drain.u_queue.entry[3]_reg/CLK

So the ECO read input setup 9 ps too good and input hold 9 ps too bad at
SS. The buffer on the failing path is ``hold15505`` (BUFx2, 57.7 ps), which
drives the whole ``sf_ready`` net from the port: the final netlist has
``hold15505 (.A(sf_ready), .Y(net15504))`` and ``input727 (.A(net15504))``.
Its name is the hold repair's (``repair_timing -hold``), not the port hold
step's (``port_hold_N``); run 19's record named the wrong step. The hold
repair ran with no setup margin, on setup read 9 ps too good.

Reset capture register. The clock stage hangs it on a copy of a level-3
tree buffer at (96.0, 123.7) um, 116 um from the register at (22.9,
165.8) um beside the ``rst_n`` pin, behind a BUFx4 delay link that the port
balance added on placement estimates. The ECO replaces that far leaf by a
buffer halfway. On run 19's main-build wires, at TT::

    clkbuf_2_1_0_clk_regs/Y                          (BUFx12)     29.0
    clkbuf_port_0_clkbuf_port_clkbuf_3_2_0_clk_regs/Y (BUFx4)     41.1
    clkbuf_far_clkbuf_port_clkbuf_port_clkbuf_3_2_0_clk_regs/Y (BUFx4)  39.4
    reset_capture_n_reg/CLK        slew 56.8 ps                   14.0

With the far buffer swapped to a BUFx12 on the same extracted wires, the
register's clock came 11.3 ps earlier at SS and its edge at TT went from
56.8 to 46.0 ps (BUFx8: 48.5 ps). On the clean run the same BUFx4 gave
62.1 ps at TT and 51.0 ps of skew at SS.

Fixes (commit ``f469b44``)
==========================

- ``flow/ewu/eco_load.tcl``: the ECO and hold stages read the database,
  extract, read the SPEF at both corners and only then the SDC, and print
  the reference register's offset from the extracted mean at each corner.
  With both corners loaded, ``at_mean_arrival`` takes the register nearest
  both means; sign-off takes one per corner.
- The ECO's hold repair keeps 10 ps of setup (``-setup_margin 10``).
- A far leaf that the ECO replaces is a BUFx12 (buffers beside far loads
  stay BUFx4).

The clock stage is unchanged: it still hangs the reset capture register on
a far leaf, and the ECO mends it on the routed wires.

Check on the main build
=======================

In a scratch copy of the repository at ``f469b44`` with the main build's
routed unit (run 17) and tile (run 14), the ECO, hold and final stages
and ``signoff run signoff/ewu.toml``:

- ECO: ``port budgets of clk count from u_sf_drain.u_queue.entry[220]_reg/CLK,
  off the mean clock arrival by ss 1.7 ps, ff -1.7 ps``. 161 repeaters,
  335 hold buffers, 0 router violations. Its port hold step now puts delay
  buffers in front of 95 pins (25 in run 19), 78 of them
  ``ram_write_data`` from the particle port, which hold less than 20 ps
  counted from the mean.
- Hold stage: 8 buffers in front of 5 pins, 0 router violations.
- Sign-off: timing met (setup +8.3 ps at SS, hold +8.7 ps at FF), port
  skew 34.6 / 24.2 / 18.4 ps at SS / TT / FF (``u_port.state[33]_reg``;
  the reset capture register is no longer the worst), clock-pin slew
  54.3 ps at TT. The run failed only ``levels`` and ``record``, since the
  scratch folder held no sign-off run of the tile (so no tile power:
  79.1 mW against the recorded 189.9). It is not a record of the design.

Clean run, first try
====================

``make -j3 THREADS=4 RECORD=--record signoff`` on a fresh clone, started
at 23:17 at commit ``3244344`` and fast-forwarded to ``f469b44`` during the
tile's detailed route, before make reached any stage that the commit
changes.

- The tile and the unit up to its detailed route came out bit for bit as
  in run 19's clean run: the same SHA-256 for the tile's ``final.v`` and
  ``final.def`` and for the unit's ``synth.v``, ``cts.odb`` and
  ``route.odb``. From a clean checkout at pinned thread counts the flow
  repeats; the main build differs because run 14 built its tile at other
  thread counts.
- ``SIGNOFF PASS ewu_tile: 27 passed`` and ``SIGNOFF PASS ewu_tile_vt: 28
  passed``, the lock check now applicable.
- ECO: ``port budgets of clk count from u_sf_drain.u_queue.entry[3]_reg/CLK,
  off the mean clock arrival by ss 2.6 ps, ff -2.6 ps``; 153 repeaters,
  the reset capture register's far leaf replaced by a BUFx12, 307 hold
  buffers, 0 router violations.
- The hold stage's start, on the ECO's routed wires::

      hold eco start ss: setup WNS -6.9 ps TNS -13.0 ps, hold WNS 30.0 ps TNS 0.0 ps

  A probe read the two misses, both from ``sf_ready``, through
  ``hold15418``::

      setup -6.9 sf_ready -> sf_data[42]_reg/D
      setup -6.1 sf_ready -> sf_data[49]_reg/D
           377.0 1150.6 v input external delay
            19.6 1170.2 v sf_ready (in)
            57.8 1228.0 v hold15418/Y (BUFx2_ASAP7_75t_R)
            41.9 1269.8 v input727/Y (BUFx2_ASAP7_75t_L)

  With the reference register fixed and 10 ps of setup margin, the hold
  repair still buffered the port's own net: it times a new net without
  wires, and the wire from the east pin to the input buffer makes the
  BUFx2 57.8 ps. Hold from ``sf_ready`` at FF read 38.3 ps at worst with
  that buffer (``sf_data[26]_reg``), so the port holds without it.

The run was stopped during the hold stage's route.

Fix (commit ``b9f48f5``): during the ECO's hold repair every path from an
input port is false for hold, so those paths get only the port hold
step's buffers, each in front of the one pin that needs it where setup
keeps 100 ps. Its first form lifted the false path again with
``unset_path_exceptions``, which also took away the SDC's hold multicycles
from ``scan_en`` and ``scan_in``: the ECO, restarted on it, printed
``eco hold from input ports ss: -851.8 ps`` (``scan_in[8]`` into
``ram_write_data[28]_reg/SI``, checked a cycle late), and a probe on the
routed database showed the same (-74.3 ps before, -938.5 ps after, without
parasitics). Nothing after the repair times the design, so the ECO's result
did not depend on it, but the run was stopped after seven minutes and
started again on commit ``7bc992e``, which leaves the false path in place
to the session's end and prints the worst hold from input ports before the
repair.

Clean run
=========

The same clone, brought forward to ``7bc992e``, ran ``make -j3 THREADS=4
RECORD=--record signoff`` again from 01:25 to 03:10 (1 h 43 min). Every
stage up to the unit's detailed route was up to date by its stamps; make
ran the ECO, the hold and final stages, the unit's GDS, both Vt
recoveries, all four sign-off runs and the checks. The clone was brought
forward once more, to ``2aef75d`` (the pending list emptied, no stage
input), before the unit's sign-off. Every stage's inputs are therefore
those of ``2aef75d``, which is release 1.0.

- ECO: 73 port hold buffers, 153 repeaters, 10 registers clocked earlier,
  7 far loads split (the reset capture register's leaf now a BUFx12), 300
  hold buffers, 0 router violations::

      eco hold from input ports ss, after their delay buffers: 40.5 ps
      eco hold from input ports ff, after their delay buffers: 11.2 ps

- Hold stage::

      hold eco start ss: setup WNS 27.0 ps TNS 0.0 ps, hold WNS 34.2 ps TNS 0.0 ps
      hold eco start ff: setup WNS 238.7 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps

  4 buffers in front of 4 pins, 0 router violations.
- Sign-off, in the order make ran them::

      SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS ewu_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS ewu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      SIGNOFF PASS ewu_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

- ``make checks`` on the recovered levels, every check passing, among
  them::

      CHECK flat_timing PASS flat_setup_ns_func_ss=0.003 flat_hold_ns_func_ss=0.033 flat_setup_ns_func_ff=0.224 flat_hold_ns_func_ff=0.007 ...
      CHECK clock_tree PASS port_deviation_ss_ps=20.7 port_insertion_ss_ps=786.5 tile_deviation_ss_ps=24.7 insertion_max_ss_ps=886.7 ...
      CHECK scan_shift_ewu PASS chains=10 of 10 lengths=4416,...,3813,102
      CHECK vt_mix_ewu PASS vt_slvt_pct=0.7 vt_rvt_pct=96.5 leakage_tt_uw=6.06

- ``signoff run --release`` on each configuration, each in a folder of its
  own, in the same clone: ewu_tile_vt and ewu_tile at 2 jobs while the
  unit's stages ran, ewu and ewu_vt after the unit's GDS and Vt recovery::

      SIGNOFF PASS ewu_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS ewu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS ewu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS ewu_vt: 31 passed; not applicable: antenna, rebuilt, faults

- ``make check-tile check-top`` in the same clone afterwards, since
  ``make signoff`` did not include the floorplan checks:
  ``check_placed: ewu_tile place passed`` (utilization 61.7% as sized,
  60.0% placed), ``check_placed: ewu place passed`` and ``check_flow``
  passed at both levels. ``make signoff`` now runs them after the checks.
- ``make handoff RUN="run 20, clean checkout"`` with the tree clean
  (``Commit: 2aef75d`` in the manifest) and ``make pictures``.

Before and after the Vt recovery (sign-off and ``checks/vt_mix.tcl``):

============================== ================ ================ ================ ================
Figure                         tile, closed     tile, recovered  unit, closed     unit, recovered
============================== ================ ================ ================ ================
SLVT / LVT / RVT cells         3,850 / 1,601 /  324 / 2,256 /    1,852 / 2,611 /  206 / 758 /
                               27,569           30,440           23,146           26,645
SLVT / RVT share               11.7% / 83.5%    1.0% / 92.2%     6.7% / 83.8%     0.7% / 96.5%
TT 25 C leakage, std. cells    42.63 uW         8.99 uW          22.70 uW         6.06 uW
setup WNS SS (func)            +8.5 ps          +8.5 ps          +22.2 ps         +10.0 ps
hold WNS FF (func)             +6.3 ps          +6.3 ps          +8.3 ps          +8.0 ps
power on the workload, TT      13.85 mW         13.59 mW         189.9 mW         187.7 mW
============================== ================ ================ ================ ================

The unit's leakage is its own cells'; sign-off's leakage goal counts the
tiles too (1.3205 mW closed, 1.2962 mW recovered). The recovery swapped
4,552 cells in the tile and 4,114 in the unit and moved none (frozen: 0
changes).

Other sign-off figures of the unit: port skew 39.5 / 29.8 / 24.3 ps at SS
/ TT / FF (``reset_capture_n_reg`` at SS, 758.3 ps against a mean of 718.8
ps), clock-pin slew 59.456 ps at TT (``u_control.u_ahb.phase_write_reg``),
worst data slew 0.2947 ns closed and 0.3199 ns recovered
(``place5814/Y``), static drop 1.30% / 1.11%, standard-cell area 3,624
um2, DRC 0, LVS pass.

=============================== ============== ============== ============
Figure (unit)                   Run 19, main   Run 20, clean  Limit
=============================== ============== ============== ============
setup WNS at SS, closed         +8.5 ps        +22.2 ps       >= 0
setup WNS at SS, recovered      +8.5 ps        +10.0 ps       >= 0
hold WNS at FF, recovered       +11.1 ps       +8.0 ps        >= 0
port skew SS / TT / FF          38.8 / 26.2 /  39.5 / 29.8 /  47.15 ps
                                19.0 ps        24.3 ps
clock-pin slew at TT            57.5 ps        59.5 ps        60 ps
flat setup / hold, recovered    +3 / +6 ps     +3 / +7 ps     >= 0
=============================== ============== ============== ============

Not closed
==========

Nothing is pending. The margins are thin: clock-pin slew at TT 0.5 ps,
the recovered unit's data slew 0.1 ps, flat setup 3 ps. The clock stage
still hangs the reset capture register on a far leaf, which the ECO mends
on the routed wires; it now stands 39.5 ps from the port registers' mean
at SS against 47.15.

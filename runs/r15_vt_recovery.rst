====================================
Run 15: Vt recovery at both levels
====================================

The Vt recovery ECO ran by make on the closed tile of run 14 and the closed
unit of run 17 (``make vt-tile``, ``make vt-top``, then ``signoff run`` on
``signoff/ewu_tile_vt.toml`` and ``signoff/ewu_vt.toml`` with ``--record``).
Before that it was tried on copies of the run 07 tile and the run 13 unit;
that trial follows the final figures below.

Final figures
=============

Tile (run 14 closed, recovered at commit 579b169), from
``build/ewu_tile_vt/vt_record.txt`` and sign-off:

============================= ====================== ==================== ===============
Figure                        Closed                 Recovered            Limit
============================= ====================== ==================== ===============
RVT / LVT / SLVT cells        27,569 / 1,601 / 3,850 30,434 / 2,266 / 320
RVT / SLVT share              83.5 / 11.7%           92.2 / 1.0%          >= 30 / <= 25%
TT 25 C leakage, std. cells   42.63 uW               8.95 uW              below closed
sign-off leakage figure       0.0438 mW              0.0093 mW            below 0.0437 mW
setup WNS func SS             +9.9 ps                +9.9 ps              >= 0
setup WNS func FF             +137.4 ps              +137.4 ps            >= 0
hold WNS SS / FF (both modes) +20.7 / +5.8 ps        +20.7 / +5.8 ps      >= 0
============================= ====================== ==================== ===============

The swap moved 4,544 cells and no guard session took one back. Sign-off of
the recovered tile: ``SIGNOFF PASS ewu_tile_vt: 28 passed; not applicable:
macros, antenna, rebuilt, levels, faults, record``, with ``frozen``
confirming that no cell moved and no wire changed.

Unit (run 17 closed, with the recovered tile's views):

============================= ====================== ================== ==============
Figure                        Closed                 Recovered          Limit
============================= ====================== ================== ==============
RVT / LVT / SLVT cells        22,915 / 2,611 / 1,846 26,324 / 764 / 284
RVT / SLVT share              83.7 / 6.7%            96.2 / 1.0%        >= 30 / <= 25%
TT 25 C leakage, own cells    22.58 uW               7.09 uW            below closed
setup WNS func SS             -35.5 ps               -35.5 ps           >= 0
setup WNS shift SS            +634.6 ps              +604.2 ps          >= 0
setup WNS func FF             +222.7 ps              +215.3 ps          >= 0
hold WNS SS / FF (both modes) +21.1 / +10.8 ps       +20.8 / +11.3 ps   >= 0
============================= ====================== ================== ==============

The unit swapped 3,956 cells. Its setup miss at SS (two clock-gate enables,
run 17) is below the 10 ps guard, so the recovery left those paths as they
were. Sign-off of the recovered unit (``signoff run signoff/ewu_vt.toml
--record``, repeated with this round's pending list): ``SIGNOFF OPEN ewu_vt
(not signed off): 27 passed; open: slack, clocks, electrical``. ``frozen``
and the leakage goal pass (1.2977 mW against the closed unit's 1.3204 mW;
the memories' and tiles' leakage outweigh the unit's own cells), and the
open items are the closed unit's three.

Trial on the run 07 and run 13 databases
========================================

This record is a trial of the Vt recovery ECO on copies of the closed tile
of run 07 and the closed unit of run 13. The closure runs will rebuild both
databases, and the final figures of run 15 will replace the ones below.

Closure had left 3,837 SLVT and 1,596 LVT cells in the tile, 42.55 uW of its
TT leakage of standard cells. Most of them sit on paths with slack to spare:
4,909 of the 5,433 were off the clock tree and the tile's port paths, and
their paths kept at least 10 ps at SS. The recovery (section Vt recovery of
the specification) moves each such cell one Vt step at a time, SLVT to LVT
for every cell first, in rounds of falling margin from 200 ps down to
6 ps above the 10 ps guard. After each round it takes back every swap that
sits on or beside a path below the guard. The tile was built with::

    make vt-tile VT_TILE_FROM=COPY_OF_RUN_07_TILE

and the swap session reported::

    closed func SS: setup WNS 22.8 ps
    candidates: 4909 LVT and SLVT cells, 524 kept on port paths, clock nets or as registers
    round L up, margin 6 ps: 276 swapped, 227 reverted
    swapped: 4505 cells (_SL to _R 1822, _SL to _L 1696, _L to _R 987)
    recovered func SS: setup WNS 10.0 ps, hold WNS 13.2 ps

The guard sessions in shift at SS and in both modes at FF took back no
swap. The check sessions on the written database passed in both modes at
both corners::

    CHECK vt_mix_ewu_tile PASS vt_slvt_pct=1.0 vt_rvt_pct=92.0 leakage_tt_uw=9.02
    CHECK vt_guard_ewu_tile_func_ss PASS: 4505 swapped cells, every path through or beside them above the guard

Tile, before and after (``build/ewu_tile_vt/vt_record.txt``):

============================== ============ ============ =============
Figure                         Run 07       Recovered    Limit
============================== ============ ============ =============
RVT cells                      27,349       30,158       >= 30%
LVT cells                      1,596        2,305
SLVT cells                     3,837        319          <= 25%
RVT / SLVT share               83.4 / 11.7% 92.0 / 1.0%
TT 25 C leakage, std. cells    42.55 uW     9.02 uW      below run 07
setup WNS func SS              +22.8 ps     +10.0 ps     >= 0
setup WNS shift SS             +5,727.6 ps  +5,727.7 ps  >= 0
setup WNS func FF              +147.9 ps    +147.9 ps    >= 0
hold WNS func SS / FF          +13.2 / +0.8 +13.2 / +0.8 >= 0
hold WNS shift SS / FF         +13.2 / +0.8 +13.2 / +0.8 >= 0
============================== ============ ============ =============

The swap reuses the closed SPEF, since no wire changes. The tile's LEF is
the same file as run 07's, and its three Liberty views differ in five values
each by under 0.2 ps, because the cells on the port paths kept their Vt. The
make run took 9.5 minutes on four threads, 3.5 of them in the swap session.

Two trials went wrong before this one, and both were caught by the checks.
The first counted only swaps on a path. A swap beside a path can slow it
too, because its slower output slew passes into a cell of the path, and
the fresh check at SS in func failed with 25 swaps on a 9.4 ps path. The
guard now also counts the swaps on a path's nets and on the side inputs of
its cells. The second trial set the port drivers' input transition to 0 ps, which
gave run 07's hold figures (+25.4 ps at SS, +5.9 ps at FF) but took the
clock port's slew from 150 ps down to 55 ps for setup too. Sign-off keeps the
SDC's drivers for setup, and found ``cutoff[7]_reg/QN`` to
``u_pipeline.p4_hit_reg/D`` at -0.2 ps, a path whose launch and capture
clocks part at the port. The sessions now keep the SDC's drivers. Their
hold then reads +13.2 ps at SS and +0.8 ps at FF on the tile, which is also
what the trial's sign-off run gave, against run 07's +25.4 and +5.9 ps.
The ECO also reads the kit's Liberty with no when
condition on the clock gates' output arcs, as sign-off does, which moved
shift setup at SS from 5,715 to 5,727 ps, the figure sign-off gives.

Sign-off of the trial tile
--------------------------

The recovered tile went through a whole sign-off run with the closed
database as the frozen start (``signoff run signoff/ewu_tile_vt.toml -D
closed=COPY_OF_RUN_07_TILE -j 4``, 14 minutes)::

    PASS  frozen       16 of 16 items passed, 80 s
    PASS  slack        30 of 30 items passed, 197 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ewu_tile_vt: run once with --record, and commit it
    SIGNOFF FAIL ewu_tile_vt (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

Every other check passed, the leakage goal among them. The only failure is
the missing row in ``runs/signoff.csv``, which a run with ``--record``
writes. ``frozen`` counted 4,505 cells resized, none moved and no net
rerouted. Sign-off gave setup +10.0 ps at SS, hold +13.2 ps at SS and
+0.8 ps at FF, 0 DRC violations, 9.40 uW of leakage at TT (43.67 uW in
run 07, goal below 43.6 uW) and 13.58 mW on the workload (13.84 mW).

Unit
----

The unit was recovered with the recovered tile's views
(``make vt-top VT_TILE_FROM=COPY_OF_RUN_07_TILE
VT_TOP_FROM=COPY_OF_RUN_13_UNIT``, 9.8 minutes on four threads,
3.5 of them in the swap session). The unit keeps no port paths, since no
level above reads its views here. Of its 4,384 LVT and SLVT cells, 3,944 moved
up (745 SLVT to RVT, 717 SLVT to LVT, 2,482 LVT to RVT), and no guard session
took one back. Its closed figures agree with run 13's sign-off to the tenth
of a picosecond (setup +8.1 ps at SS, hold +10.6 ps at FF). The worst setup
path, at +8.1 ps, was below the guard before the ECO and kept its cells.
Hold rose, since swaps slowed the hold buffers on the fastest paths.

============================== ============ ============ =============
Figure                         Run 13       Recovered    Limit
============================== ============ ============ =============
RVT cells                      19,343       22,570       >= 30%
LVT cells                      2,650        885
SLVT cells                     1,734        272          <= 25%
RVT / SLVT share               81.5 / 7.3%  95.1 / 1.1%
TT 25 C leakage, own cells     21.30 uW     6.62 uW      below run 13
setup WNS func SS              +8.1 ps      +8.1 ps      >= 0
setup WNS shift SS             +704.3 ps    +704.1 ps    >= 0
setup WNS func FF              +199.2 ps    +194.7 ps    >= 0
hold WNS func SS / FF          +14.6 / 10.6 +30.1 / 14.3 >= 0
hold WNS shift SS / FF         +14.6 / 10.6 +30.1 / 14.3 >= 0
============================== ============ ============ =============

The unit's leakage above counts its own cells. With the eight tiles, each
4.7 times lower, the standard cells of the whole unit fall from 361.7 uW to
78.8 uW at TT. The unit's sign-off configuration was validated but not run.

What was run on the final databases
===================================

``make checks`` ran on the recovered netlists and databases: the Vt mix of
both levels, scan shift through all ten chains, four-state, latency and slot
counts pass; flat timing and ``checks/clock_tree.tcl`` fail as run 17
records.

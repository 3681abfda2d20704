==================================================
Run 32: release 1.2's base from a clean checkout
==================================================

Run 32 built commit ``5c328ff`` (release 1.2's base: 20 spare groups in
the tile, 24 in the unit, a buffer beside each of the unit's clock gates)
from a clean clone with ``make -j2 THREADS=4 RECORD=--record signoff``, in
a folder whose path is 41 characters long (run 28's was 18 and run 29's
58). The ECO stage was not yet on ``5c328ff``, so this run built and
signed off the four base configurations and ran the project's checks, and
``make handoff`` followed it. A copy of the locked limits was put beside
the clone after the tile's sign-off runs, which therefore read the lock
check as not applicable; ``signoff run signoff/ewu_tile.toml --only lock``
then passed (2 of 2).

Tile
====

The tile's stages gave the figures of run 31, which built the same inputs
(``a598a8d`` for the tile) in the main build folder: the flow's final
report ``ss setup WNS 13.7 ps``, ``ff hold WNS 10.1 ps``.

``SIGNOFF OPEN ewu_tile`` (26 passed; open: ``rebuilt``) and ``SIGNOFF
OPEN ewu_tile_vt`` (27 passed; open: ``rebuilt``). Every item passed but
``rebuilt``, which compares the committed views, still release 1.1's,
with the build's, as ``signoff/pending`` said it would.

======================== ============ ============ ============
Figure                   Closed       Recovered    Release 1.1
======================== ============ ============ ============
Setup at SS              +14.7 ps     +10.1 ps     +19.1 / +10.0
Hold at FF               +10.1 ps     +10.1 ps     +11.1 / +11.1
Hold at SS               +33.5 ps     +33.5 ps     +33.5
Clock-pin edge, TT       27.0 ps      27.0 ps      30.4
Clock skew; port skew SS 18.7; 9.2 ps 18.7; 9.2 ps 18.9; 7.9
Cell area                4,831.0 um2  4,831.0 um2  4,768
Utilization (sign-off)   64.1%        64.1%
Leakage, TT workload     44.0 uW      9.8 uW
IR drop                  0.19%        0.19%
DRC, LVS                 0, pass      0, pass
======================== ============ ============ ============

Vt recovery: 4,530 cells swapped, SLVT 11.4% to 1.1%, RVT 83.8% to 92.2%,
leakage at TT 25 C 42.77 to 9.29 uW (``checks/vt_mix.tcl``), the 660
spare cells 0.064 uW of it. Every guard session passed.

Unit
====

The unit's stages, with 24 spare groups (792 cells) and a buffer beside
each clock gate (the flow's own reports; placement estimates until the
global route, extracted wires from the ECO stage on)::

    clock tree   ss setup WNS 10.6 ps, hold WNS 13.9 ps; ff hold WNS 5.0 ps
    global route ss setup WNS -0.5 ps, no overflow
    detailed     0 violations
    ECO start    ss setup WNS 6.1 ps, hold WNS -8.8 ps; ff hold WNS -7.3 ps
    final        ss setup WNS 23.0 ps, hold WNS 24.2 ps; ff hold WNS 13.1 ps

The clock tree's figures equal run 31's, whose unit differed only in the
control's two extra groups. The Vt recovery swapped 5,040 cells (SLVT to
RVT 1,111, SLVT to LVT 750, LVT to RVT 3,179) and left setup at SS at
+10.1 ps; every guard session passed. ``checks/vt_mix.tcl`` on the unit's
own cells (25,580, the 792 spares among them): SLVT 7.8% to 0.5%, RVT 78.8%
to 95.6%, leakage at TT 25 C 28.21 to 5.69 uW, the spares 0.077 uW of it.

The unit's two sign-off runs (``ewu`` and ``ewu_vt``) ran side by side
after the recovery. ``SIGNOFF OPEN ewu`` (28 passed; open: ``rebuilt``, 1
of 3 with the LEF the same as release 1.1's, and ``levels``, which reads
the tile's report as open for its own ``rebuilt``), with ``lock``,
``equiv``, ``slack`` (36 of 36), ``clocks``, ``lvs``, ``drc`` (4,235 s),
``ir``, ``mutants`` and ``goals`` (6 of 6) passing:

=========================== ============ ============
Figure (closed unit)        Run 32       Release 1.1
=========================== ============ ============
Setup at SS                 +23.0 ps     +38.7 ps
Hold, worst (FF)            +7.4 ps      +12.0 ps
Hold at SS                  +18.4 ps     +29.9 ps
Port skew, clk, SS          26.9 ps      31.7 ps
Clock-pin edge, TT          35.2 ps      47.6 ps
Cell area (unit's own)      3,594.4 um2  3,559 um2
Utilization (sign-off)      76.4%
IR drop                     1.30%
Power, TT workload          183.76 mW    183.3 mW
=========================== ============ ============

``SIGNOFF OPEN ewu_vt`` (29 passed, ``frozen`` 24 of 24 among them; open
on ``rebuilt``, 1 of 6, and ``levels``). The project's checks and ``make
handoff`` had not ended when the session stopped. The views in ``views/`` were copied from the recovered levels'
build folders of this run.

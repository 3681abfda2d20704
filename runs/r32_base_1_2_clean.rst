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

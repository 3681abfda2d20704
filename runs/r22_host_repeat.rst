=============================================================
Run 22: what made the flow differ from one build to the next
=============================================================

A clean ``make signoff`` of ``9a3f290`` on another host gave the tile figures
of run 14 (setup +9.9 ps, hold +5.8 ps, 130,757 um of wire, 4,544 Vt swaps)
and unit figures up to 16 ps away from run 20's, while runs 19 and 20, two
clean clones on the first host, had matched each other bit for bit. Run 22
rebuilds ``9a3f290`` on a third host and then builds the tile's first stages
from one commit in folders of different paths, to find the first stage whose
output depends on anything but its inputs and the pinned thread counts.

The rebuild on a third host
===========================

``make -j3 THREADS=4 signoff`` in ``/work/main`` (the path of the main build
of runs 14 to 19) gave, for the tile::

    SIGNOFF PASS ewu_tile: 28 passed
    setup_slack_ns 0.009922   hold_slack_ns 0.005755   wire_length_um 130757.043
    ewu_tile_vt: cells_resized 4544   leakage_power_mw 0.009327

These are run 14's figures and the other host's, to the last digit. The
unit, closed, gave setup +6.1 ps, hold +8.7 ps, port skew 39.9 ps and a
clock-pin edge of 56.6 ps at TT, again the other host's figures. Its
sign-off failed only ``levels`` and ``record``, because the tile's sign-off
runs of that build were stopped to free the machine (no tile run judged
the GDS, and the unit's power then left out the tiles). The host is not
what differs.

The path of the checkout
========================

The tile was built from synthesis in four more folders. Each stage's
database was compared by its SHA-256 (the Makefile's stamps hash the
previous stage's database too).

==================================== ========= ========= ========== ==========
Folder (path length)                 synth.v   scan.odb  place.odb  Mirrored
==================================== ========= ========= ========== ==========
``/work/main`` (10)                  A         A         A          8,097
``/tmp/qmain`` (10)                  A         A         A          8,097
``/var/cache/ewu/p2`` (18)           A         A         B          8,098
``/var/cache/ewu/p3``, ``p4`` (18)   A         A         B          8,098
==================================== ========= ========= ========== ==========

A second run in ``/tmp/qmain`` with 300 more bytes in the environment gave
A again. The placement logs differ in one line only::

    [INFO DPL-0020] Mirrored 8097 instances     (path of 10 characters)
    [INFO DPL-0020] Mirrored 8098 instances     (path of 18 characters)

So the result of ``optimize_mirroring``, the last step of the placement
stage, follows the length of the checkout's path, not its name: one cell
more or less is mirrored. We take it to depend on the tool's memory layout,
which the path's length moves, but the tool's source was not read. Every
later stage then differs. Runs 19 and 20 were clean clones in ``/var/cache/ewu/cleanN``, the
main build and the other host's clone sat at paths of 10 characters.

Without it
==========

The placement stage now ends with ``detailed_placement`` alone (HPWL 1.8%
higher in the tile). Built again in ``/tmp/qmain`` and
``/var/cache/ewu/p3``:

- ``place.odb`` and ``cts.odb`` are bit for bit the same.
- ``grt.odb`` and ``route.odb`` differ in 344 bytes, a list of ids split
  as 6 and 8 in one and 8 and 6 in the other. ``write_def`` of both and the
  global routes (``write_guides``) are the same, and so is the routed DEF:
  the design, its wires and vias do not differ.

So from a clean checkout the tile's routed design no longer depends on the
checkout's path. The stamps still see the two databases as different, so
make reruns the next stage in a build that is moved. The tile's final
database, its views and the unit were not compared across paths in this
run, and no second host was tried.

What it leaves
==============

The spread seen between builds that differed only in the checkout's path
was 1.4 ps of tile setup, 0.5 ps of tile hold, and 16.1 ps of unit setup
(+22.2 against +6.1 ps), the unit's closure depending on the whole tile
view. The flow's own setup target of +10 ps at SS (Flow timing targets in
the specification) is sized to cover that spread.

================================================
Run 29: release 1.1 rebuilt at another path
================================================

Run 22 found that the length of the checkout's path moved placement, and
release 1.1's views were built only in clones at paths of one length (run
28's ``/var/cache/ewu/r28``, 18 characters). Run 29 built release 1.1
(``b722985``) from a clean clone at
``/var/cache/ewu/elsewhere/r29_release_1_1_other_path_length`` (58
characters) with ``make -j2 THREADS=4 RECORD=--record signoff``, to see
whether a chip team can rebuild the views that it was given. The clone had
no copy of the locked limits beside it, so the lock check did not apply.
It ran beside runs 30 and 31 on the same machine, at the same pinned thread
counts.

Tile
====

Both tile configurations passed, and their ``rebuilt`` items found the
committed views equal to the ones built at the new path::

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS ewu_tile_vt: 28 passed; not applicable: lock, macros, antenna, levels, faults, record
    views/ewu_tile/ewu_tile.lef        equals build/ewu_tile/ewu_tile.lef
    views/ewu_tile/ewu_tile_ss.lib     0 entries differ from build/ewu_tile_vt/ewu_tile_ss.lib

The figures are run 28's: setup +19.1 ps closed and +10.0 ps recovered at
SS, hold +11.1 ps at FF.

Unit
====

Once the unit's views were written, sign-off's ``rebuilt`` items were run
alone on both unit configurations (``--only rebuilt``), and every committed
view equals the one built at the new path::

    ewu     PASS  rebuilt  3 of 3 items passed (views/ewu/ewu.lef, ewu_func.sdc, ewu_shift.sdc)
    ewu_vt  PASS  rebuilt  6 of 6 items passed (LEF, Liberty at SS, FF and TT with 0 entries
                           differing, SDC of both modes)

So a chain of release 1.1's flow rebuilds every view it hands off at a
path of another length on this machine. The unit's whole sign-off runs and
the project's checks were still running when this record was written, and
are not part of it.

The unit's clock tree (+10.0 ps setup, +3.3 ps hold at FF on placement
estimates) and global route (-7.6 ps setup before the ECO) were read for
run 31's comparison.

The head's ``checks/clock_tree.tcl``, with its new clock gate edge, was run
on the closed unit's final netlist and parasitics. Every figure that run 28
gave came out the same (port registers' mean 579.1, 436.6 and 352.4 ps,
latest register 636.2 ps at SS), and the new part failed as it must on
release 1.1's structure::

    over the edge target at tt: u_sums.g_capture[3].u_held.u_gate.u_icg/CLK 277.1 ps
    CHECK clock_tree FAIL ... gate_edge_ff_ps=282.0 gate_edge_ss_ps=283.2 gate_edge_tt_ps=277.1

13 of the 32 gates were over 54 ps at TT.

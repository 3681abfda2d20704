====================================
Run 04: unit placed at 943 ps
====================================

The unit with the fixed RTL (commit 5147a1a, ``SLOTS`` = 4) placed against
the tile's abstract from run 02 (``make place-top``, commit a20093e). The
outline is derived from the tile::

    tile 89.154 x 89.370 um, spine 38.07 um, tile channels 4.32 um, SRAM channels 11.61 um
    die 442.260 x 221.130 um, core 437.940 x 216.810 um

The summary of the placed database::

    ss setup WNS 13.1 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
    ff setup WNS 177.5 ps TNS 0.0 ps, hold WNS -17.9 ps TNS -426.7 ps

============ =========== ========= ============ =========
Run          SS WNS      SS TNS    FF hold WNS  Cells
============ =========== ========= ============ =========
03           -120.6 ps   -1,123 ps -10.1 ps     15,461
04           +13.1 ps    0         -17.9 ps     15,270
============ =========== ========= ============ =========

The worst setup paths are now ``scan_en`` to a tile's ``scan_en`` pin
(+13.1 ps) and ``particle_valid`` into the port's state (+14.9 ps). The
worst register path is the first adder level of the spine (+62.3 ps). The
FF hold misses are the sum memories' ``wd_in`` (58 ps of hold in the
memory's view) and the first adder level's inputs from the tiles' term
pins, both left for repair after the clock tree.

The flow's check stops ``make place-top`` on eight unconstrained outputs,
``scan_out[0]`` to ``[7]``, because the tile's scan outputs are tied low
until its chains are stitched. The early sign-off run passes.

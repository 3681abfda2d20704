=============================================
Run 30: the tile with its first spare cells
=============================================

Run 30 built the tile from a clean clone of ``4cc2ca9`` (spare cells in the
placement stage) with the floorplan, scan and Vt checks of ``6747318`` to
``e350dff`` in the working tree, to see whether spare cells survive the flow
and sign-off before the pool was sized. Its pool was an earlier one: 16
groups of 23 cells on a 4 x 4 grid (three NAND2, three NOR2, three XOR2 and
three XNOR2 a group, 368 cells). The unit was then placed and taken through
its clock stage with the same kind of pool, 16 groups.

Every spare came through the clock stage and global routing unchanged, and
each spare flop hung on a leaf 0.9 to 8.3 um away. The tile's sign-off::

    SIGNOFF FAIL ewu_tile: rebuilt failed; every other item passed
    (equiv, rtl, structure, gatesim, drc, lvs, slack, clocks among them)

Its setup slack was +22.7 ps at SS and its hold +10.6 ps at FF, with
4,813.8 um2 of cells against release 1.1's 4,767.6 um2 (runs 28 and 29).
``rebuilt`` compares the committed views of release 1.1, which a tile with
spares cannot equal. Lock did not apply, since the clone had no copy of the
locked limits beside it. The spare checks were each seen failing once: the
floorplan check on a copy with a spare removed, one resized and one input
off its tie, the scan shift check with a spare spliced into chain 0, and
the Vt guard on a swap record naming a spare.

The pool was then resized from the version 2 cone (specification, Spare
cells), so these figures are not those of the committed pool; run 31 built
that.

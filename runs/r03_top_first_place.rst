==========================================
Run 03: unit's first placement, -120.6 ps
==========================================

The first placement of the unit (RTL before commit 5147a1a, ``SLOTS`` = 8,
tiles as their placed abstracts, ideal clocks) missed setup at SS by
120.6 ps, with 1,123 ps of TNS. The log of this run was not kept; the
figures below are those recorded at the time.

The three worst groups of paths came from the RTL's structure, not from the
placement:

1. ``rst_n`` gated ``sf_valid``, ``force_valid`` and ``particle_ready``
   through an AND gate after their registers, so the reset ran 450 um from
   the west edge to the east ports against 302 ps of budget (-121, -105
   and -22 ps).
2. ``rst_n`` went raw to the eight tiles' reset pins through 400 ps of tree
   against the 189 ps that the tile's budget left (-92 ps at ``u_tile_2``
   and ``u_tile_6``).
3. ``sf_ready`` reached the drain's counters and from there the job
   controller and the bound registers (-24 ps).

The fixes went into the RTL:

1. ``force_valid`` and ``sf_valid`` come straight from registers, cleared by
   the first edge with ``rst_n`` low, and the interface specification says
   so. ``particle_ready`` keeps its gate, which sits next to the west port
   beside ``rst_n``.
2. The tiles get a registered copy of the reset through the feeder and
   spine registers, like the broadcast, so each tile pin is driven from a
   register and the tiles leave reset two cycles after the top.
3. The ready ports drive only the output register and skid buffer of their
   drain. The drains count accepted records one cycle late.

The bench passed on the changed RTL with the same cycle counts, except one
cycle of delay when a queued job is promoted. Run 04 shows the result.

==============================================================
Run 38: one make signoff from an empty build folder
==============================================================

Run 37's unit missed sign-off's data edge limit at FF by 1.7 ps on one net,
and its recovered levels read +9.8 ps of flat setup at SS against the flat
check's +10 ps. Both causes were mended, and the whole build was run once
from a clean checkout in an empty build folder.

The causes
==========

- **A net whose wire sets its edge** (``4f9b26b``). ``place8212``, a
  placement buffer, drove 104 inputs within 18 x 6 um as ``net8211``. The
  flow sets no fanout limit, so such a net keeps one driver, and the ECO and
  hold stages could only size it: BUFx10 to BUFx16f to BUFx24 moved its
  worst edge at FF from 310.6 to 307.3 ps in the stage's session, and
  sign-off read 0.2917 ns at ``_18517_/A1``. The slow-net report of the
  flow's sessions gives each pin at its worse corner of the two loaded,
  which for this net is FF, as in sign-off (the session read 291.71 ps at
  FF on run 37's final unit, sign-off 0.291705 ns). The hold stage now
  buffers every net that the swap leaves over 261 ps (90% of 0.29 ns) as
  a tree, whatever drives it: the loads are halved along the longer side
  of their box until a group has at most 32 loads within 20 um, and each
  group gets a BUFx6f at its centre, or beside the driver where that centre
  stands more than 30 um from it. Paths through the split nets are left
  out of the stage's hold buffering, as after a take-out, since the session
  times them without wires.
- **The Vt recovery's guard** (``72e4c04``). The recovery's sessions time
  a level alone, the unit with the tiles' views, and kept +10 ps of setup,
  the flat check's own target. Flat timing read ``sf_ready`` into
  ``sf_data[124]_reg`` 0.4 ps worse than the sessions did (the reference
  register's clock arrival), so a guard equal to the target left nothing
  for that difference. The sessions now keep 15 ps: the 10 ps and the
  5 ps by which ``checks/view_timing.tcl`` lets a tile's view differ from
  flat timing.

The first build: the views
==========================

Sign-off's ``rebuilt`` items compare the committed views with those of the
build that they judge, so the views were built first, from the same stage
inputs, in a clone of ``72e4c04`` at ``/var/cache/ewu/r38a`` whose build
folder was a copy of run 37's. Every stage up to the repair ECO has the same
inputs at every commit of this run, so make's content stamps kept them;
the hold stage and everything after it ran again with ``4f9b26b``'s hold
stage (``make hold-top``, then ``make -j2 THREADS=4 handoff RUN="run 38,
first build"``). The hold stage stopped three times on its new code before
it ran through (a buffer looked up by the name given to ``insert_buffer``,
which renames it; load pins looked up by the database's escaped names;
the check for reconnected nets reading the net of an input port's path
point, which the timer gives as NULL); each fix is in ``4f9b26b``.

Hold stage on run 37's ECO database, which the clean build repeats::

    swapped      place8212 BUFx16f -> BUFx24, place8646 BUFx2 -> BUFx4
    split        net8211 of place8212: 104 loads at up to 307.3 ps,
                 worst setup through it +208.2 ps at SS, 4 groups
                 _04723_ of _23597_ (NOR2x1): 1 load at 264.4 ps, 69 um
                 away, setup +391.9 ps, one buffer beside the driver
    left alone   scan_in[2] at 279.2 ps at SS, the port's own net
    hold         2 endpoints within their margin, 1 buffer each
    routed       0 violations
    final        setup +18.7 ps at SS, hold +17.3 ps at FF

On the final database the flow's session finds no pin over 261 ps at SS or
FF but ``input721/A``, the port buffer of ``scan_in[2]``, at 279.2 ps at SS
(its edge comes from the SDC's driving cell on the port).

``signoff run --only electrical`` then passed on both unit levels (13 of
14 items, the 14th the pending row that nothing failed under any more),
the flat check passed on the recovered levels (setup +15 ps at SS), and
``--only exceptions`` failed as before (below). The views were committed
in ``8770d40``, with the electrical rows taken out of the pending list;
``--only rebuilt`` passed on the first build's closed unit once its own
views had been written (``make final-top``).

The clean build
===============

Run 38 is a clean clone of ``d97e8fb`` at ``/var/cache/ewu/r38_clean``
(24 characters) with an empty build folder, built with ``make -j3
THREADS=4 RECORD=--record signoff``. It was brought forward while it ran,
each time before make reached a stage whose inputs the new commits change:
to ``72e4c04`` during synthesis, to ``4f9b26b`` while the tile's Vt
recovery ran (before the unit's repair ECO; that commit changes only the
unit's hold stage), and to ``8770d40`` (views and pending list) before the
unit's sign-off. Every stage's inputs are those of ``8770d40``.

What the clean build repeated:

- the tile: the final netlist and DEF are run 36's files, and every stage
  stamp equals run 37's;
- the unit up to its hold stage: the stage stamps from synthesis to global
  route equal run 37's, the global route's log equals run 37's line for
  line but for times and memory, and the ECO prints run 37's figures (the
  global route's database differs in its bytes but not in its cells,
  places, masters or route guides);
- the hold stage prints the first build's figures line for line, the
  final report reads setup +18.7 ps at SS and hold +17.3 ps at FF, and the
  recovered unit's Vt record and its six views equal the first build's
  byte for byte.

Unit stages (the flow's own reports, SS setup, FF hold unless marked)::

    clock tree   setup +12.5 ps, hold +5.0 ps
    global route setup +8.6 ps, hold +18.5 ps, no overflow
    detailed     0 violations
    ECO start    setup +13.2 ps, hold -8.8 ps
    ECO          6 slow-net drivers swapped, 255 hold buffers, 0 violations
    hold start   setup +30.5 ps, hold +5.5 ps
    hold stage   2 drivers swapped, 2 nets split (5 buffers), 2 hold
                 buffers, 0 router violations
    final        setup +18.7 ps, hold +17.3 ps

The Vt recovery (guard 15 ps):

- tile: 4,480 swaps (run 37: 4,530), SLVT 11.4% to 1.2% and RVT 83.8% to
  91.9%, leakage at TT 25 C 42.77 to 9.71 uW (run 37: 9.29 uW); its
  sessions read setup +14.7 ps at SS, the closed tile's own, since the
  guard keeps every swap off the paths under 15 ps;
- unit: 5,165 swaps (run 37: 5,185), SLVT 8.0% to 0.6% and RVT 78.3% to
  96.0%, leakage 28.65 to 5.62 uW (run 37: 5.42 uW); its sessions read
  setup +15.2 ps at SS and hold +14.9 ps at FF.

Sign-off
--------

- ``SIGNOFF PASS ewu_tile`` (28 passed) and ``SIGNOFF PASS ewu_tile_vt``
  (29 passed): setup +14.7 ps at SS at both, hold +10.1 ps at FF, a
  27.0 ps clock-pin edge at TT, IR drop 0.19%.
- ``SIGNOFF OPEN ewu`` (29 passed) and ``SIGNOFF OPEN ewu_vt`` (30
  passed), open on ``exceptions`` alone: "2 of 7 exceptions match no path
  in any mode: set_max_delay at constraints/ewu_ports.sdc:87,
  set_max_delay at constraints/ewu_ports.sdc:89", the two crossing bounds
  of ``scan_en``, under the ``tool:`` rows. ``electrical``, ``rebuilt``,
  ``drc``, ``lvs``, ``ir``, ``goals`` and the rest passed.
- Unit figures, closed and recovered: setup at SS +25.2 and +15.2 ps;
  hold at FF +10.6 and +14.9 ps (the closed unit's worst from
  ``hwdata[1]``); clock-pin edge at TT 45.8 ps; utilisation 76.4%; IR drop
  1.30%; power on the TT workload 183.8 and 181.7 mW, the clock tree
  3.32 mW; worst data edge 0.2833 ns at SS on the recovered unit
  (``east_data[30]_reg/D``).

The project's checks
--------------------

``make checks check-tile check-top``, run by ``make signoff`` after the
four sign-off runs, passed to its end (make exit 0):

- latency (15 and 5 cycles), slot counts, four-state on the RTL and the
  netlists, cycles, reset copies (9 of 9), Vt mix (tile SLVT 1.2% and RVT
  91.9%, unit 0.6% and 96.0%), scan shift (4 chains of 1,104 in the tile,
  10 chains and 39,243 flip-flops in the unit, simulated flat);
- flat timing, closed: setup +25 ps at SS, hold +10 ps at FF; recovered:
  setup +15 ps at SS, hold +10 ps at FF (run 37: +9.8 ps of setup);
- the clock tree check: port registers' mean after ``clk`` 578.3 / 435.4 /
  350.7 ps at SS / TT / FF, farthest 29.4 ps from it at SS, the tiles'
  pins within 0.9 ps, latest register 636.2 ps, every clock gate's ``CLK``
  edge at most 18.8 ps at TT;
- frozen clock nets: 633 clock nets and their drivers unchanged, closed
  and recovered;
- the view check: the tiles' views in the unit within 3.13 ps of flat at
  SS and 2.76 ps at FF, the unit's own within 0.21 ps, none over 5 ps;
- ``checks/scan_enable.tcl`` at SS, FF and TT on both levels, closed and
  recovered, every pin timed against its own clock. Closed unit: ``clk``
  flip-flops +6,867.8 ps of setup at SS and +62.6 ps of hold at FF
  (``feed_read_valid[6]_reg/SE``), ``hclk`` flip-flops +6,879.3 and
  +158.3 ps, ``clk`` gates +6,898.9 and +178.5 ps, ``hclk`` gates
  +6,986.2 and +390.2 ps, the tiles' pins +7,091.6 and +141.0 ps, the
  crossing bound kept by +6,372.4 ps at SS. Recovered unit, hold at FF in
  the same order: +77.3, +184.9, +199.2, +447.2 and +149.6 ps. The tile
  reads as in run 36 (flip-flops +5,527.6 ps and +70.0 ps);
- the floorplan checks: the tile's utilisation 60.9% placed, the unit's
  75.8%, both levels' flow and placement checks passed.

What is left
============

- ``exceptions`` stays open at the unit levels as the tool's, so their
  verdict is SIGNOFF OPEN, not PASS.
- A port's own net keeps the SDC's driving cell: ``scan_in[2]``'s port
  buffer input reads 279.2 ps at SS, under 0.29 ns; the hold stage splits
  only nets that a cell drives.
- The recovered unit's worst data edge is 0.2833 ns at SS
  (``east_data[30]_reg/D``): the Vt recovery keeps the limit itself, not
  the ECO's 90%.
- Release 1.2 stays deferred; the metal-only change has not run on this
  unit.

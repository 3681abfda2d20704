=============================================================
Run 37: the unit rebuilt from its clock stage after run 36
=============================================================

Run 36's unit, the first built with ``scan_en`` timed, missed setup at SS
by 20.9 ps, had two data edges over the flow's 0.29 ns, and put the port
registers' mean after ``clk`` at 621.8 ps at SS (target 600 ps). Three
causes were found on run 36's own databases, and each stage was fixed:

- **Clock stage** (``89fe194``). Each clock gate's buffer was fed from the
  tap that the gate hung on for the tree builder, picked toward the root
  from the gate's placed position. The builder moved the five ``u_sums``
  gates and the three ``u_sf_drain`` gates to x = 408 to 423 um, while they
  stayed on ``tap_east_1`` at 313 um: their buffers' inputs came 110 ps
  after that tap with 330 to 367 ps edges at SS (placement estimates), and
  their registers about 100 ps after the other gated groups. The gate
  balance delayed every other group toward them, the register tree's mean
  rose to 611.7 ps, and the tiles got two links to match it. The buffer is
  now fed from the tap toward the root unless the gate stands over three
  quarters of a step beyond it. The clock stage alone on run 36's placed
  database then gave a register tree of 577.7 ps before the tile alignment,
  one link on the tiles' side, and a port registers' mean of 584.4 ps at SS
  on placement estimates (612.4 ps before).
- **Hold stage** (``f5eaa87``). The stage takes a hold buffer out of a path
  below its setup goal by moving the buffer's loads onto its input net.
  That net keeps its extracted wires, which no longer reach the loads, so
  everything timed through it reads too little delay: on run 36's ECO
  database the stage read +146 ps of setup and +7.6 ps of hold at FF into
  ``u_pbuf_0.u_macro/addr_in[3]`` after taking out ``hold14299`` and
  ``hold14301``, put a buffer back at the pin for hold at +93.6 ps of
  setup, and routing turned the buffer and its 100 um input wire into
  122.9 ps. An endpoint whose worst setup or hold path crosses a
  reconnected net now gets no buffer (the take-out already kept its
  margin at both corners); the buffers that the stage does put in stand at
  the pin, where the driver's extracted wire ends, so they are timed as
  routing will make them.
- **Slow nets** (``f5eaa87``). The swap of slow nets' drivers looked each
  pin of the slew report up in the database by the timer's name, which the
  database escapes, so every pin of a bussed register was skipped without
  a word. At the hold stage's start on run 36's ECO database,
  ``east_data[41]_reg/D`` was already 303.7 ps and ``hrdata[3]_reg/D``
  291.3 ps. The swap now finds pins through the timer, runs again at the
  hold stage's start, and fails on a name that it cannot find; on that
  database it swaps ``place7919``, ``place6590`` and ``place6762`` (BUFx2 to
  BUFx4), and the two pins read 215.2 and 224.6 ps.

The repair ECO's own hold repair (OpenROAD's ``repair_timing -hold``) has
the same kind of cause: with the extracted SPEF loaded, the resizer times
the output net of each buffer that it adds without wires. Giving the ECO
sessions placement estimates under the SPEF (``b45d00b``) was tried on run
36's databases and withdrawn in ``f5eaa87``: with the estimates made before
the SPEF, ``insert_buffer`` stopped with EST-0104 (inconsistent parasitics
state) at the ECO's first output repeater, and with the source set to
placement after the SPEF, ``est::estimate_parasitic_net`` crashed (signal
11). The hold stage, on the ECO's extracted routes, takes out such buffers
where setup needs it, as in run 36.

The run
=======

Run 37 is a clean clone of ``25b1be3`` at ``/var/cache/ewu/r37_unit_fix``
(27 characters). Its build folder was seeded with run 36's: the kit copies,
the tile's stages and views, the recovered tile, and the unit's synthesis,
floorplan, scan and placement. Their inputs are the same at every commit
of this run, so make's content stamps kept them, and make rebuilt the unit
from its clock stage with ``make -k -j3 THREADS=4 RECORD=--record
signoff``. The clone was brought forward while it ran, each time before
make reached a stage whose inputs the new commits change:

- to ``f5eaa87`` before the repair ECO, withdrawing ``b45d00b``'s
  placement estimates, whose EST-0104 a trial on run 36's database had
  shown;
- to ``82530be`` after the first pass's sign-off of ``ewu_vt`` stopped with
  SIGNOFF ERROR on a pending row whose reason had two words;
- to ``cb9e972`` after the first pass signed off the closed unit at
  +4.4 ps of hold at FF against the goal of +5 ps (below);
- to ``03f6957`` after the second pass's hold stage stopped with signal 11
  (below).

Each pass after the first ran the same make target again on the same
folder; the stages before the hold stage were kept.

Unit stages
===========

The flow's own reports (placement estimates until the route, extracted
parasitics after it; SS setup, FF hold unless marked)::

    clock tree   setup +12.5 ps, hold +5.0 ps
                 tile pins 393.4 to 395.3 ps, tiles' registers at 583.3 ps
                 register tree 577.6 ps (clk), port registers' mean 584.4 ps
    global route setup +8.6 ps, hold +18.5 ps, no overflow
    detailed     0 violations
    ECO start    setup +13.2 ps, hold -8.8 ps
    ECO          6 slow-net drivers swapped (run 36: 1), 255 hold buffers
                 for 228 endpoints (run 36: 438 for 352), 0 router violations
    hold start   setup +30.5 ps, hold +5.5 ps (run 36: -36.5 and +13.7 ps)

The clock stage's rule put the register tree 34 ps earlier than run 36's
on the same placement, so the tiles needed one link instead of two.

The hold stage ran three times:

- **First pass** (``f5eaa87``): it swapped ``place8212`` (BUFx16f to
  BUFx24) and ``place8646`` (BUFx2 to BUFx4), took no buffer out, found no
  endpoint within 8 ps, and left paths from input ports out, since
  ``hclk``'s reference register stood 5.7 ps off the mean at FF. Final
  report: setup +15.3 ps, hold +16.0 ps. Sign-off of the closed unit:
  ``SIGNOFF FAIL ewu`` on ``goals`` alone (27 passed): hold at FF +4.4 ps
  against +5 ps, ``hwdata[20]`` into ``u_control.request_wdata[20]_reg``.
  ``slack`` (36 of 36), ``electrical`` (13 of 13), ``drc`` (3,395 s),
  ``lvs`` and ``ir`` passed. The clock tree check passed (port registers'
  mean 576.8 / 434.3 / 349.7 ps at SS / TT / FF); the flat timing check
  failed on hold at FF, +4 ps closed and +8 ps recovered against +10 ps,
  both on paths from input ports (``hwdata[20]`` and ``particle_valid``).
- **Second pass** (``cb9e972``): the margin is 12 ps and a path from an
  input port gets its clock's reference offset on top (17.8 ps on ``hclk``,
  13.8 ps on ``clk``). The stage stopped with signal 11 in its check for
  reconnected nets, which read paths that OpenSTA had freed at a later
  query.
- **Third pass** (``03f6957``): two endpoints within their margin, one
  buffer each: ``u_control.request_wdata[20]_reg/D`` (hold 23.9 ps after,
  setup 1,018 ps) and ``u_port.stage_write_reg/D`` (16.5 and 213.5 ps).
  Final report: setup +12.9 ps, hold +16.5 ps at FF.

The Vt recovery swapped 5,185 cells: SLVT 8.0% to 0.5% and RVT 78.3% to
95.9% of the unit's own cells, leakage at TT 25 C 28.65 to 5.42 uW
(``checks/vt_mix.tcl``). Its sessions read the closed unit at +23.8 ps of
setup at SS and +12.3 ps of hold at FF, and the recovered unit at +10.2 and
+14.9 ps.

Sign-off (third pass)
=====================

``SIGNOFF PASS ewu_tile`` (28 passed) and ``SIGNOFF PASS ewu_tile_vt`` (29
passed) in every pass, with ``rebuilt`` passing against the committed tile
views: setup +14.7 ps at SS (+10.1 ps recovered), hold +10.1 ps at FF, a
27.0 ps clock-pin edge at TT.

``SIGNOFF FAIL ewu`` (27 passed) and ``SIGNOFF FAIL ewu_vt`` (28 passed),
each failing ``electrical`` alone::

    slew/func/FF: 6 pins over; worst _18517_/A1 0.2917 ns (at most 0.29),
    _18516_/A 0.2917 ns (at most 0.29)

and the same in ``shift``. The six pins are loads of ``net8211``, which
``place8212`` drives to 104 inputs within 18 x 6 um. At the hold stage's
start the net read 310.6 ps at SS in the stage's own session; the swap
from BUFx16f to BUFx24 moved it only to 307.3 ps, since the wire, not the
driver, sets the edge. Sign-off reads it under 0.29 ns at SS and 0.2917 ns
at FF. Splitting the net among drivers is the fix; it was not tried in
this run. ``exceptions`` is open as the tool's (the pending list), and
``rebuilt`` was open in the run, which built new views: after ``make
handoff RUN="run 37"`` copied them to ``views/`` (``099c59a``),
``signoff run --only rebuilt`` passed on both (3 of 3, 6 of 6).

Figures: setup at SS +23.8 ps closed and +10.2 ps recovered; hold +12.3 and
+14.9 ps, both at FF (the closed unit's worst is ``haddr[4]`` into the AHB slave); clock-pin edge
46.4 ps at TT; utilisation 76.4%; IR drop 1.30%; power on the TT workload
183.8 and 181.6 mW, the clock tree 3.32 mW; ``drc``, ``lvs``, ``goals``,
``clocks``, ``crossings`` and ``constrained`` passed.

The project's checks
====================

``make checks check-tile check-top`` on the third pass's databases, run
beside the sign-off runs:

- pass: latency, slot counts, four-state (RTL and netlists), cycles, reset
  copies, Vt mix (tile SLVT 1.1%, unit 0.5%), scan shift at both levels,
  frozen clock nets (633 clock nets and their drivers unchanged, closed and
  recovered), and the clock tree check: port registers' mean after ``clk``
  578.0 / 435.2 / 350.6 ps at SS / TT / FF (targets 600 / 460 / 375),
  farthest 29.2 ps from it at SS, tiles' pins within 1.4 ps, latest
  register 635.3 ps, every clock gate's ``CLK`` edge at most 19.0 ps at TT;
- flat timing passes on the closed levels (setup +23 ps at SS, hold +10 ps
  at FF) and fails on the recovered ones: setup +9.8 ps at SS in ``func``
  against +10 ps, ``sf_ready`` into ``sf_data[124]_reg``, a path that the
  Vt recovery's own sessions keep at its +10 ps guard;
- the view check passes: the views read within 3.13 ps of the netlists
  (the tiles in the unit, at SS), the unit's own within 0.21 ps;
- ``checks/scan_enable.tcl`` passes at SS, FF and TT on both levels,
  closed and recovered, every pin timed against its own clock. Closed
  unit: ``clk`` flip-flops +6,874.6 ps setup at SS and +61.2 ps hold at FF
  (``feed_read_valid[6]_reg/SE``), ``hclk`` flip-flops +6,875.0 and
  +157.3 ps, ``clk`` gates +6,901.4 and +178.2 ps, ``hclk`` gates +6,982.0
  and +393.8 ps, tile pins +7,091.0 and +142.0 ps, the crossing bound kept
  by +6,368.7 ps at SS. Recovered unit: hold at FF +75.8, +183.7, +198.9,
  +451.1 and +150.7 ps in the same order. The tile repeats run 36's
  figures;
- the floorplan checks of both levels (``make check-tile check-top``,
  run by hand after ``make checks`` stopped on the flat check) pass.

What is left
============

- ``electrical`` at FF on ``net8211``, in both unit configurations: the
  net wants splitting among drivers in the hold stage (or the ECO), and
  then the unit again from that stage.
- Flat setup on the recovered levels, +9.8 ps against +10 ps: the Vt
  recovery's guard of +10 ps in its own sessions leaves no room for the
  0.4 ps by which flat timing reads ``sf_ready``'s path worse.
- No ``make signoff`` from an empty build folder ran at the head, and no
  second build compared the views.

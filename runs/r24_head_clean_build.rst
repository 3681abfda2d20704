===================================================
Run 24: the head's clock stage and a clean build
===================================================

Run 23 left the unit's planned clock stage at global routing with setup
-36.0 ps into a clock gate's enable after the tree and the port registers'
mean at 657.5 ps at SS on placement estimates. Run 24 first tried the
clock stage of commit ``1391f27`` on the unit, then built the head of main
from a clean checkout with ``make -j3 THREADS=4 RECORD=--record signoff``,
the first such build since release 1.0.

The unit's clock stage
======================

The trial placed and clocked the unit of ``b38d469`` against run 23's tile
views in a scratch build at 10 threads. Against run 23 the clock stage
puts taps beside the spine runs, aligns the tiles one link at a time, and
clocks the launchers of clock-gate enables earlier. Its log at SS on
placement estimates::

    trunk 202.8 ps, run_east_2 396.7 ps (552 ps before the taps)
    tile alignment: 2 links on the tiles' side, tiles' registers 593.5 ps,
      register tree 610.0 ps
    tile pins: 414.4 to 416.0 ps
    port registers: 452, arrival 577.1 to 625.3 ps, mean 610.6 ps
    gate-enable launchers: 9 u_feeder.vector_last registers on 4 leaf
      copies, about 49 ps earlier

========================================= ============ ============
Figure                                    Run 23       Run 24 trial
========================================= ============ ============
Port registers' mean, SS, placement       657.5 ps     610.6 ps
Tiles' pins, SS, placement                446.2-447.7  414.4-416.0
Setup SS / hold SS after the tree         -36.0 / +6.3 +12.9 / +15.6
Hold FF after the tree                    +3.8         +4.7
Setup SS / hold FF at global route        -69.4 / 13.6 +0.2 / +16.9
========================================= ============ ============

The tree stage added 3,293 hold buffers. At global route the worst setup
path ran from ``particle_valid`` into ``u_port.state[79]_reg``, where the
5% derate acts on the whole insertion that the input's reference register
(``u_tree.pair_re[28]_reg``) and the west port branch do not share. On the
global routes the port registers arrived 615 to 661 ps after the pin
against a mean of 645.8 ps over all registers, so the widest port
register stood about 31 ps from the mean that sign-off counts port skew
from. The trial's detailed route was stopped by the end of the session, so
it has no routed figure.

The head's tile
===============

The tile of ``b38d469`` (the tree of run 21 with the 290 ps edge limit)
was built through its final stage in another scratch build::

    final: ss setup WNS 6.9 ps, ff hold WNS 4.2 ps
    global route: ss setup 8.5 ps, ff hold 9.4 ps

Both fall under the flow's goals of +10 ps and +5 ps. The worst setup path
ran from ``bc_data[27]`` into its input register behind five hold buffers,
and the worst hold path was a scan shift path from
``u_pipeline.p6_hit_reg`` into ``u_coefficients.table_row[15][49]_reg``.
Commit ``939e541`` raised the tile's setup repair margin to 20 ps after
the tree and its hold margin to 15 ps, with a 10 ps setup guard on the
hold repair.

The clean build
===============

A clean checkout of ``939e541`` (the head with the tile's new margins) in
a folder of its own, with ``make -j3 THREADS=4 RECORD=--record signoff``.
The tile came out of its final stage at::

    cts:   ss setup WNS 4.3 ps, hold WNS 36.6 ps; ff hold WNS 14.9 ps
    grt:   ss setup WNS 13.8 ps, hold WNS 42.4 ps; ff hold WNS 15.0 ps
    final: ss setup WNS 16.8 ps, hold WNS 33.5 ps; ff hold WNS 11.1 ps

against +6.9 and +4.2 ps with the old margins. The tree stage added 1,653
hold buffers. Two faults then stopped the build:

- The recovered tile's sign-off stopped at once on the pending list::

      SIGNOFF ERROR: signoff/pending: ewu_tile_vt:rebuilt needs its reason, in three words or more, on the same line

  The rows of both recovered levels said only ``as ewu_tile:rebuilt``.
  Each now gives its reason in full (``71ff5c8``).
- The unit's clock stage built the planned structure (port registers
  575.1 to 629.7 ps, mean 610.8 ps at SS on placement estimates; tiles'
  pins 380.5 to 382.1 ps), but legalization after the tree failed::

      [INFO CTS-0033] Balancing latency for clock
      [INFO CTS-0036]  inserted 5 delay buffers
      [INFO DPL-0035]  delaybuf_0_
      [ERROR DPL-0036] Detailed placement failed.

  The tree builder worked on hclk from its pin, which stands on the north
  edge above ``u_tile_0``, and balanced the clock gates against the hclk
  registers with a chain of five BUFx16f along the pin's wire. The first
  stood at 55.3, 219.0 um, on the tile's top edge, with no row within the
  legalizer's reach. The clock stage now puts a root buffer for hclk at
  the centre of its 35 sinks in the spine (97.1, 98.7 um), and the tree
  builder works below it. In a scratch session of the clock stage on the
  same placement it then inserted no latency buffers (``ce10702``). The
  build went on from the clock stage at that commit.

From the clock stage of ``ce10702`` the unit went through every layout
stage at 10 threads::

    cts:   ss setup WNS 14.9 ps, hold WNS 7.7 ps; ff hold WNS 4.6 ps
    grt:   ss setup WNS 2.9 ps, hold WNS 23.1 ps; ff hold WNS 12.9 ps, no overflow
    route: 0 violations
    eco start ss: setup WNS -3.0 ps, hold WNS -13.4 ps
    eco start ff: hold WNS -10.4 ps
    eco: 489 cells added, resized or moved; 27506 nets routed again, 0 violations
    hold eco start ss: setup WNS 7.7 ps, hold WNS 11.1 ps
    hold eco start ff: hold WNS 0.8 ps
    hold eco: 0 endpoints within 8.0 ps
    final: ss setup WNS 23.3 ps, hold WNS 20.3 ps; ff hold WNS -1.7 ps

The ECO's hold misses at SS were the AHB write data and address registers
behind the new hclk root, which took 15 delay buffers. The final stage's
hold miss at FF runs from ``particle_valid`` into ``u_port.state[22]_reg``
with the input's budget counted from ``u_feeder.vector_last[3]_reg``, one of
the registers that the clock stage clocks early for a gate enable; the ECO
and the hold stage counted from registers within 0.5 ps of the mean.

``checks/clock_tree.tcl`` on the closed unit's final netlist and SPEF, with
the tiles' views:

============================== =========== =========== ===========
Figure                         SS          TT          FF
============================== =========== =========== ===========
Port registers' mean           594.9 ps    439.6 ps    350.1 ps
Port registers from the mean   31.6 ps     31.6 ps     28.0 ps
Tiles' pins                    360.8-363.8 269.5-272.4 215.9-218.5
Latest register                629.4 ps    476.2 ps    390.1 ps
Edge at a tile's clock pin     27.4 ps     19.7 ps     16.2 ps
============================== =========== =========== ===========

Release 1.0 had the port registers' mean at 786.5 ps and the latest
register at 886.7 ps at SS (run 20). The tile's clock pin model (BUFx6f
on the tile's clk net alone) gives 30.4 to 35.7 ps at SS, 20.6 to 23.6 ps
at TT and 15.6 to 17.3 ps at FF in the tile's sign-off, so it bounds the
unit's edge at SS and TT and matches it at FF. These edges are read with
the tiles' views, whose clk pin is one capacitance. Flat, the pin buffer
also drives the tile's wire inside, which was not measured.

The unit's views then failed in the view generator::

    view_liberty: clk: the early fall edges of the clock drivers do not rise in order: [10.6855, 15.289, 17.4771, 16.5695]

The unit's clk pin now drives one trunk buffer, and on so light a load a
BUFx2 gives a sharper fall than a BUFx4. Each table's rows now follow the
edges rather than the drivers' order (``68d3bb3``); the tile's views came
out of it byte for byte as before, so the unit's stages were not redone.

Sign-off
========

Run 24's sign-off of the four configurations::

    SIGNOFF OPEN ewu_tile (not signed off): 26 passed; open: rebuilt
    SIGNOFF OPEN ewu_tile_vt (not signed off): 27 passed; open: rebuilt
    SIGNOFF FAIL ewu (not signed off): 22 passed; failed: equiv, rtl, clocks, electrical, goals; open: rebuilt, levels
    SIGNOFF FAIL ewu_vt (not signed off): 23 passed; failed: equiv, rtl, clocks, electrical, goals; open: rebuilt, levels

The tile passes every item but ``rebuilt``, whose committed views are
release 1.0's. The unit's misses, and what followed for each:

- ``equiv`` and ``rtl``::

      fail registers: 106 of 3915 registers' next states differ from the synthesised netlist: ram_write_data[0]_reg, ...

  The clock stage hung every port register of the west and east edges on
  its edge's branch, those behind a clock gate too. The 104 registers behind
  ``u_port.u_stage_data``'s gate, and one each behind
  ``u_port.g_capture[1]``'s and ``u_sums.g_capture[3]``'s, then loaded
  every cycle. The bench on the netlists passed (``gatesim`` 22 of 22), so
  only the equivalence check saw it. A port register now stays behind its
  gate. A gate whose registers are all port registers of one edge hangs on
  the branch ahead of its last buffer, and a copy of the gate with the same
  enable takes the port registers of any other gate (``e1170b2``).
- ``clocks``: ``slew/func/TT: 109.61 ps (at most 54), hrdata[18]_reg/CLK;
  40 of 3915 pins over``. The tree builder keeps its buffers out of the
  tiles and put the leaf of the AHB read data registers, which stand in the
  west channel, 81 um below them. A register more than 60 um from its leaf
  now gets a BUFx8 of its own among such registers, fed from the net that
  feeds the leaf (``e1170b2``).
- ``electrical``: ``scan_out[9] 1.019 ns (at most 0.29), scan_out[0]
  0.3794 ns``. The scan outputs stand on the south edge below ``u_tile_6``,
  and chain 9 ends in the west channel, about 330 um away, behind one
  BUFx5. The ECO's slow-net swap reads only cell pins, and a stronger
  driver does not help a wire that slow. The ECO now puts repeaters every
  80 um along the spine on an output whose driver stands more than 150 um
  from its pin (``1f1fa71``).
- ``goals``: setup +1.0 ps at SS (``sf_ready`` into ``sf_data[96]_reg``)
  and hold +1.2 ps at FF (``hwdata[21]`` into
  ``u_control.request_wdata[21]_reg``), against +10 and +5. The ECO
  repaired setup with a margin of 5 ps, and the hold stage left paths from
  input ports to the ECO's delay buffers, which the ECO read at 30.7 ps at
  FF before its second route. The
  ECO's setup margin is now 15 ps, and the hold stage mends input-port
  paths when its reference register stands within 2 ps of the mean at
  both corners (``1ce9867``).

Every other item of the unit passed: slack at every corner and mode, port
skew (31.8 ps at SS, 28.7 at TT, 26.6 at FF on clk; 47.1 ps at SS on hclk
against its 125 ps), DRC, LVS, IR drop, the bench, coverage and mutants.

============================== =============== =================
Figure                         Run 20 (1.0)    Run 24
============================== =============== =================
Tile setup SS / hold FF        +8.5 / +6.3 ps  +19.1 / +11.1 ps
Tile clock power, TT workload  3.41 mW (r22)   2.65 mW
Tile power, TT workload        13.85 mW        13.07 mW
Unit setup SS / hold FF        +22.2 / +8.3 ps +1.0 / +1.2 ps
Unit port skew SS              39.5 ps         31.8 ps
Unit clock power, TT workload  3.29 mW (r22)   3.43 mW
Unit power, TT workload        189.9 mW        183.7 mW
Unit clock-pin edge TT         59.5 ps         109.6 ps
Port registers' mean, SS       786.5 ps        594.9 ps
Latest register, SS            886.7 ps        629.4 ps
============================== =============== =================

The unit's clock power rose by 0.14 mW with the planned structure and its
links, although its insertion fell by a quarter.

Project checks
==============

``make signoff`` stopped at the unit's sign-off, so ``make checks
check-tile check-top`` ran afterwards in the same folder, with the checks
of ``726e806``:

- Passed: latency, slot counts, the four-state reset on RTL and netlists,
  the reset and job-end cycles, the reset copies, the Vt mix (tile 1.1%
  SLVT and 92.0% RVT, 9.27 uW; unit 0.7% and 96.4%, 6.03 uW), scan shift
  through every chain of both levels, the clock tree (figures above),
  ``checks/clock_frozen.tcl`` on the closed and recovered unit (614 clock
  nets and their drivers unchanged from the detailed route), and the
  floorplan checks of both levels.
- Failed: flat timing, closed and recovered, at +5 ps of setup at SS and
  +1 ps of hold at FF in func mode, against the flow's +10 ps, on the
  paths of the unit's own misses of the goals; and the view check, whose
  flat session read the unit's SPEF again after the tiles' and so dropped
  the tile's side of every net that crosses a tile pin (136 ps apart at
  SS). Reading the parasitics once, unit first (``c38ef21``), the tiles'
  views and the unit flat came within 22.3 ps at SS and 17.3 ps at FF, on
  ``scan_in`` and ``rst_n``, with every other tile pin about 5 ps apart,
  and the unit's view read the AHB inputs up to 33 ps off at SS.

View check after the view fixes
===============================

The views and the check were run again on run 24's databases, tile and unit
views written from ramps at SS and FF (TT not written). With the kit
buffers as the clock pin's driving cells, the tile's path from ``clk`` to
``clkbuf_0_clk`` read::

    10.97   26.83   13.28   13.28 ^ clk (in)
            31.94    0.00   13.28 ^ clkbuf_0_clk/A (BUFx16f_ASAP7_75t_R)

where a 26.8 ps ramp gives 4.80 ps and the unit flat 7.91 ps from the
pin buffer. The views therefore clocked the tiles' registers 5.6 ps early.
The ``rst_n`` pins read 23 ps apart because the flat session took the slack
kept at the pin's load (323.13 ps of hold on ``u_tile_0``), where the worst
path through it has 295.19 ps. The ``scan_in`` pins took the late
clock-to-output arc on min paths (16.7 ps) and lost, with the views, the
reconvergence credit of the tile's own clock on paths back into the same
tile (23.1 ps). The unit's AHB inputs missed the wire of the long ``hclk``
pin net in the unit's view, about 16 ps.

============================== =================== ===================
Figure (views less flat)       Before              After
============================== =================== ===================
Tile pins, SS setup / hold     -22.27 / +23.56 ps  -5.94 / -2.82 ps
Tile pins over 5 ps, SS        2730                7
Tile pins, FF setup / hold     17.3 ps (worst)     -3.07 / -2.65 ps
Unit view at the ramps, SS     -16.43 ps           +0.22 ps
============================== =================== ===================

The seven pins left are outputs at SS, six of them ``force_data`` bits of
``u_tile_4``. The views clock the tiles about 2.7 ps late, since the unit's
pin buffer drives the view's ``clk`` pin as one capacitance, and those
outputs drive long nets. The levels' ports driven by ``BUFx2_ASAP7_75t_R``
read up to 17.4 ps apart between view and netlist (``scan_in[3]`` of the
unit at SS), because OpenSTA gives the wire behind a driving cell no delay,
so the check no longer drives them that way. The check in that form ran
its self-test on the levels' views only, which caught both faults.

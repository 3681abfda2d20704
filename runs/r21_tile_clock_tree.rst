===================================================
Run 21: the tile's own clock tree and its clock pin
===================================================

The tile clocked its registers 255 to 286 ps after its pin at SS (the view's
insertion in run 20), and its SDC drove the pin from ``HB1xp67_ASAP7_75t_R``
to stand for a unit that reached the pin over 96 um of wire. Run 21 reads
where that tree is slower than its wires and buffers need, rebuilds it, and
gives the pin a driver that bounds the buffer that the unit now places
4 um beside each tile's pin. The RTL, synthesis, floorplan and scan are
those of 9a3f290. The tile was built from placement in a build folder of
its own (``make cts-tile grt-tile route-tile final-tile``, 4 threads), and
``signoff run signoff/ewu_tile.toml --only timing`` was run on it. The
"before" figures are the main build of 9a3f290 on the same host (tile
sign-off of that build, and its final database read with sign-off's
parasitics).

Where the time went
===================

The stage delays and edges below are at SS on the routed tile with sign-off's
parasitics, read by a scratch session that walks the tree from the pin and
reports each level's cell delay, wire delay and edges. The same reading on
the tree stage's database (placement estimates) gave the same picture.

=========================================== ============= ======================
Stage at SS, before                         Delay (ps)    Edge out (ps)
=========================================== ============= ======================
``HB1xp67`` model and 45 um of pin net      76            168
Two buffers at the centre (BUFx12), one     75 (30 with   20 to 23
for each side                               a sharp edge)
Register tree root ``clkbuf_0_clk_regs``,   42            31
4 loads over 67 um
Level 2, 4 x BUFx12, 8 loads over 54 um     50 + 4 wire   36
Level 3, 32 x BUFx12, 11.5 loads            51 + 4 wire   31
Leaves, 341 x BUFx8, 9 registers each       44 + 2 wire   21
Gated side: 3 delay buffers and a branch    31 to 38 each 13 to 24
buffer (BUFx12)
Gates, then gated root and leaves (BUFx12)  29 to 31,     28 to 34
                                            44 to 46,
                                            49 to 51
=========================================== ============= ======================

Four things cost time that the wires did not need:

- The model of the pin. A ``HB1xp67`` driving the 45 um from the pin to the
  centre took 76 ps and gave a 168 ps edge, on which the root buffers took
  75 ps instead of 30. That is 121 ps of the registers' mean late arrival
  at SS (357 ps), none of it in the view, since the views are written
  without the driving cell.
- The tree builder treats the nine clock gates as macro sinks. It gave them
  a tree of their own and put the 2,730 ungated registers behind a second
  buffer (``clkbuf_regs_0_clk``) whose only load is the register tree's own
  root 0.8 um away: 30 ps with a sharp edge, 75 ps behind the model's. It
  then padded the gates' side with three delay buffers to match.
- BUFx12 on every level. At SS a BUFx12f or BUFx16f switches about 10 ps
  faster for the same load, and the tree has four levels.
- Leaves of 9 registers, from the builder's default of 1% of the sink
  buffer's capacitance limit, so 341 leaf buffers loaded the level above.
  The tile carried 417 dummy loads besides.

The balance after the builder left the four ``total`` groups one level
deeper than the rest, 40 ps after the ungated registers' mean, which sets
the 45.7 ps of clock skew that sign-off reports for the main build.

Changes
=======

``flow/ewu_tile/clock.tcl`` takes the gates off the clock net before the
builder runs, and builds the register tree and the nine gated trees in one
call (``-clk_nets``), so that no split buffer or delay buffer appears. The
tree uses BUFx16f at the root and BUFx12f and BUFx16f below, and a leaf
takes up to 4% of its buffer's limit (about 18 registers), which gave 161
leaves. The gates then go back on the pin's net, where each gated group's
mean is compared with the ungated registers'. The table's gate (its own tree
is the gate and three levels, 190 ps) stays there, 18 ps early. The slots'
eight gates (the gate and two levels, 136 to 152 ps) were 64 to 69 ps early
and share one BUFx16f at their centre, 13 um below the pin on the line to
the root. Hung on the register tree's root net instead (an earlier trial),
they delayed its two north branches by 10 to 15 ps at FF. The gate balance
of ``flow/lib/balance.tcl`` then runs twice as before and found nothing to
move. ``flow/lib/cts.tcl`` is unchanged, so the unit's flow is not touched.

Other settings were tried on the tree alone, from the placed database with
placement estimates at SS, and dropped. Against the gates hung on the
register tree (225 ps mean late arrival, 24 ps from the earliest to the
latest register, with a BUFx12 model at the pin), a BUFx24 root gained
nothing (224 ps), removing a level so that the root drives the 16 branch
buffers gained nothing either (225 ps, with 104 ps edges at their inputs),
the root moved to the pin gave 234 ps, builder distances of 100 um between
buffers 234 and 251 ps, and no dummy loads 221 ps with 31 ps of spread.
The gates on the pin's net with delay chains gave 235 ps and 34 ps of
spread with a BUFx6f model, since the pin's net then had a 76 ps edge. The
structure kept gave 215 ps and 23 ps with the BUFx6f model.

After the change, at SS on the routed tile:

=========================================== ============= ======================
Stage at SS, after                          Delay (ps)    Edge out (ps)
=========================================== ============= ======================
``BUFx6f`` model and the pin's net          16 to 19      38 to 42
Root (BUFx16f), table gate, gate branch     41 to 44      31 to 42
Register tree: 4 x BUFx16f                  39 + 5 wire   26
Level 2, 16 x BUFx16f, 9 to 13 loads        42 to 46 + 3  36 to 48
Leaves, 161 x BUFx12f, 18 registers each    38 to 41 + 4  23
Gates, gated roots and leaves               40, 43 to 47, 19 to 48
                                            38 to 43
=========================================== ============= ======================

The clock pin's driver
======================

The unit's pin buffer is a BUFx12 4 um beside the pin. Read on the routed
tile with sign-off's parasitics, with 0.8 fF for the 4 um and the
buffer's own input edge from 20 to 100 ps, it gives the tile's three first
cells the edges and early to late spreads below (the register tree's root
shown, the other two are 1 to 4 ps sharper). Sign-off takes a driver of
drive 8 or less. BUFx8 and BUFx6f both bound the unit's buffer on edge and
spread at SS and FF. BUFx6f was taken for its margin on the edge: 18% at SS
and 8% at FF for up to 50 ps at the buffer's input (3% for 100 ps at FF),
against 10% and 6% for BUFx8, at 0.5 ps more spread at SS. BUFx4f would
bound by 55% and 22% at 1.6 ps more spread at SS.

====================== ================ ================ ===============
At the register root   Edge SS / FF     Spread SS / FF   Delay SS (late)
====================== ================ ================ ===============
Unit's BUFx12, 20 ps   34.5 / 26.0      3.6 / 2.3        15.1
Unit's BUFx12, 50 ps   35.1 / 26.8      3.6 / 2.3        15.3
Unit's BUFx12, 100 ps  37.0 / 28.0      3.8 / 2.4        15.9
BUFx8                  40.7 / 28.3      4.3 / 2.6        18.3
BUFx6f (chosen)        43.7 / 28.9      4.8 / 2.8        20.4
BUFx4f                 57.4 / 34.2      6.4 / 3.3        27.1
``HB1xp67``, old tree  168 / 76         13.0 / 5.8       76.8
====================== ================ ================ ===============

The spread is what the tile alone reads between early and late at the first
cells. The three branches part at the pin, and OpenSTA puts the driving
cell's delay on each arc from the port, so the tile alone carries that
spread on paths between the branches. In the unit the pin buffer's output
is common to the branches and its delay comes back as reconvergence credit,
so flat timing should read those paths better by most of it, which we
estimate at 3 to 4 ps at SS and 2 ps at FF. The worst hold path at FF is
such a path (``u_pipeline.p9_hit_reg`` into
``u_coefficients.table_row[3][51]_reg``, a scan link into the table's gated
group, +5.2 ps), so the tile alone is pessimistic there. The routed unit
has not been measured.

Figures
=======

Before is the main build of 9a3f290 (tile sign-off, ``HB1xp67`` model),
after is this run (``--only timing``, ``BUFx6f`` model). Arrival is the mean
of early and late at the registers' clock pins from the pin, as sign-off
gives it, and min and max are taken the same way from a scratch reading of
every register with sign-off's parasitics (the means of the early and
late extremes). The view's insertion is the ``max_clock_tree_path`` of the
tile's Liberty view (rise and fall), written without a driving cell.

=================================== ======================= =======================
Figure                              Before                  After
=================================== ======================= =======================
Register arrival SS, min/mean/max   315 / 329.8 / 360 ps    172 / 180.8 / 190 ps
Register arrival TT, min/mean/max   211 / 222.6 / 245 ps    120 / 128.9 / 137 ps
Register arrival FF, min/mean/max   154 / 163.2 / 180 ps    91 / 100.6 / 109 ps
Same with an ideal edge, SS mean    217 ps                  161 ps
View's insertion, SS                254.9 / 286.0 ps        177.4 / 183.0 ps
View's insertion, TT                181.3 / 194.6 ps        131.2 / 135.3 ps
View's insertion, FF                138.9 / 144.4 ps        106.1 / 109.3 ps
Clock skew (sign-off)               45.7 ps                 17.5 ps
Port skew, SS (sign-off)            30.6 ps                 9.2 ps
Clock-pin slew, TT (sign-off)       32.4 ps                 24.0 ps
Setup SS / TT / FF                  +9.9 / +93.4 / +137.4   +13.1 / +120.3 / +156.9
Hold SS / TT / FF                   +20.7 / +14.2 / +5.8    +21.7 / +12.5 / +5.2
Tree buffers, dummy loads           571, 417                310, 190
Hold buffers, tree stage / global   1,070 / 71              1,070 / 56
Cell area after routing (flow)      4,798 um2               4,756 um2
=================================== ======================= =======================

The sign-off run ended with::

    PASS  slack        30 of 30 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  clocks       10 of 10 items passed, 246 s
    PASS  sdc          20 of 20 items passed, 246 s
    figures: period_ns=0.943 setup_slack_ns=0.013076 hold_slack_ns=0.005167 timed_endpoints=18016 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL ewu_tile (not signed off): 8 passed

Only the timing group was run. The full sign-off (layout, decks, power and
its clock power figure, the bench on the new netlist), the Vt recovery, the
views' use in the unit, flat timing and the unit itself were not run on
this tile. The hold at FF is 0.6 ps below the main build's, on the path
above.

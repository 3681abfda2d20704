====================================================
Run 14: the tile's clock pin as the unit drives it
====================================================

The flat timing of run 13 missed hold by 1.0 ps at FF inside ``u_tile_3``,
on the scan link from ``force_data[5]_reg`` to
``u_slots.force_total[104]_reg``, where the tile's own sign-off had +5.9 ps.
We timed that path in OpenSTA at FF both ways, the tile alone with its own
SDC and the unit flat with both levels' netlists and parasitics loaded as
``checks/flat_timing.tcl`` loads them, and compared the reports line by line.
The data path is the same in both (61.1 ps), and so is the tile's tree below
its first two clock buffers, to within 1.5 ps. The difference lies at the
tile's ``clk`` pin.

The tile's clock splits right at the pin into the register tree
(``clkbuf_regs_0_clk``) and the tree of the gated groups (``clkbuf_0_clk``).
In the unit, the leaf buffer ``clkbuf_leaf_3_clk`` (BUFx8) reaches the pin of
``u_tile_3`` over about 50 ps of wire, and the edge arrives at the two
buffers with 158 to 161 ps of slew at FF and 172 to 178 ps at SS. The unit's
sign-off reads 154 ps at that pin at FF and 157 ps at TT. Every other tile
pin gets 15 to 80 ps. Launch and capture part at the leaf buffer's output,
so the reconvergence credit (29.6 ps) takes back the unit's tree above it,
but not the 5% derate on the wire, which counts early into the launching
branch and late into the capturing one. The tile alone drove the pin from a
BUFx2, with a 28 ps edge and 1 ps of early to late spread.

============================================ ========= ========== =========
FF, ps                                       Tile,     Flat,      Tile,
                                             BUFx2     run 13     HB1xp67
============================================ ========= ========== =========
Edge at the first two clock buffers          28 / 29   158 / 161  70 / 75
Driver and wire to the launch buffer, early  12.2      47.3       29.6
Driver and wire to the capture buffer, late  13.2      53.1       34.1
Launch buffer ``clkbuf_regs_0_clk``          20.3      37.1       27.7
Capture buffer ``clkbuf_0_clk``              23.8      42.6       32.8
Rest of the launch clock                     87.8      89.2       88.3
Rest of the capture clock                    122.3     123.8      122.9
Reconvergence credit                         0         29.6       0
Data path                                    61.1      61.1       61.1
Hold slack                                   +5.9      -1.0       +0.8
============================================ ========= ========== =========

Two other ways of modelling the pin were tried on the run 07 tile and
dropped. ``set_input_transition`` on ``clk`` changes nothing while the port
has a driving cell, which sign-off requires on every input. Without the
driving cell a 160 ps edge moved the slack by 0.4 ps only, since most of the
difference is the derate on the wire's delay, not the edge. A source latency
with early and late values is taken back in full by the reconvergence credit.

The tile's SDC now drives ``clk`` from ``HB1xp67_ASAP7_75t_R``, and its
sign-off configuration names that driver for the pin. On the run 07 tile the
path then reads +0.8 ps, the last column above. At SS the cell gives a 153
to 167 ps edge, about what the unit gives, but 13 ps of early to late spread
at one buffer's input against the unit's 6 to 7 ps, so the model is
pessimistic there. Of the cells tried it came nearest at FF without passing
the unit's edge at SS. INVxp33 would give 11 ps of spread at FF and a 327 ps
edge at SS, over the 320 ps slew limit. The 2 ps that the model still leaves
out at FF come from the unit's slower edge and longer wire, and the flow's
hold margin of 10 ps covers them.

The tile was rebuilt from placement (``make final-tile``, with synthesis
held back by ``-o``, and no synthesis ran). Its first sign-off run failed
``electrical``: 13 pins at SS and 33 at FF over the slew limit, worst
``_42374_/C`` at 340 ps at FF, all loads of one net with 96 loads behind the
last buffer of ``rst_n`` (``place2123``). Global routing had estimated that
net at 259 ps, within the 20% margin of repair at that stage, and extraction
read 31% more. The global-route stage now repairs the limits with a 30% slew
margin, and once more after setup repair, which removes buffers. It found 8
nets over the new margin and put 11 buffers on 7 of them. The tile was
rebuilt from placement again.

The second build gave 0 router violations, and its sign-off run
(``make signoff-tile RECORD=--record``, which also rewrote the tile's rows in
``runs/signoff.csv``) ended with::

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

============================== ============== ============== ==============
Figure                         Run 07         Run 14, first  Run 14
============================== ============== ============== ==============
Verdict                        PASS           FAIL           PASS
Setup slack, SS                +22.8 ps       +8.5 ps        +9.9 ps
Hold slack, SS                 +25.4 ps       +16.4 ps       +20.7 ps
Hold slack, FF                 +5.9 ps        +6.5 ps        +5.8 ps
Port skew, SS                  31.0 ps        30.5 ps        30.6 ps
Worst slew                     0.282 ns       0.340 ns       0.244 ns
Cell area                      4,746 um2      4,763 um2      4,764 um2
Utilization                    63.0%          63.2%          63.2%
IR drop                        0.13%          0.13%          0.13%
Power on the workload          13.8 mW        13.9 mW        13.9 mW
DRC, router violations         0, 0           0, 0           0, 0
Flat hold in the tiles, FF     -1.0 ps        +4.7 ps        +4.0 ps
============================== ============== ============== ==============

The worst setup path at SS is now ``bc_data[34]`` into ``bc_data_q[34]_reg``,
whose input delay counts from a register of the gated tree while the capture
register sits on the register tree, so it carries the model's 12 ps of early
to late spread at SS. The worst hold at FF in sign-off is
``u_slots.fetched_total[9]_reg`` into ``u_slots.force_total[204]_reg`` at
+5.8 ps, and the flat timing has the same endpoint in ``u_tile_3`` at
+4.0 ps, 1.8 ps worse, which is what the model leaves out. The flat setup at
SS is +20.5 ps and its hold at SS is still -17.3 ps on ``rst_n``, which is the
unit's port budget and not the tile's.

The flat figures above come from a scratch session that loads the
netlists and parasitics as ``checks/flat_timing.tcl`` does, in ``func`` at
FF and SS, with the new tile under the run 13 unit. The check itself, the
``shift`` mode and the unit's own sign-off were not run again, and the unit
has not been rebuilt against the new tile views. The root of the difference
is in the unit's tree, which gives ``u_tile_3`` a clock pin edge of 157 ps at
TT. The unit's sign-off does not judge it, since the pin is on a hardened
block. A leaf buffer beside that pin would remove the wire, and the tile's
clock driver could then go back to a BUFx2.

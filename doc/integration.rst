============================
Prinia-EWU integration notes
============================

The unit ``ewu`` is one hardened block with eight hardened tiles inside. The
die carries 24 copies, one for each home region. These notes give what the
chip's integrator needs beside the interface specification, which fixes the
ports, registers and their behaviour. The block delivered is the one after
Vt recovery; its figures below come from run 28, the clean-checkout build
of release 1.1, unless a line names another run (release 1.0's from run 20,
commit ``2aef75d``).

Placing the unit
================

The unit's die is 442.260 x 221.130 um with its core inset by 2.16 um on
every side. It may be placed in any of the eight orientations, with pins on
the same edges relative to the block. Signals are routed on M1 to M7, and
M8 and M9 hold only the unit's supply grid, so the chip's own routing above
the unit may use neither. The tiles inside route on M1 to M5.

===== ========================================= ======= =======================
Edge  Pins                                      Layer   Span of the edge
===== ========================================= ======= =======================
west  ``particle_*``, ``clk``, ``rst_n``        M4      25% to 75%
east  ``force_*``, ``sf_*``                     M4      15% to 85%
north ``h*`` (AHB-Lite and ``hclk``,            M5      2% to 30%, from the
      ``hresetn``)                                      west end
south ``scan_*``                                M5      40% to 60%
===== ========================================= ======= =======================

The ports of each group are spread evenly over their span in bus order.
The exact positions are in the LEF.

Clocks and resets
=================

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous. In scan shift both
run at 100 MHz. Both resets are synchronous and active low, each in its own
domain, and either may be a single cycle long and asserted alone.

``rst_n`` is taken into one register beside its pin and reaches the logic
two ``clk`` cycles later (reset latency 2), and the tiles two cycles after
that. ``particle_ready`` is low in every cycle in which the logic behind the
port is in reset. At power-up ``rst_n`` must be held low for at least three
``clk`` cycles after the clock starts, since the ports' valid and ready
outputs are unknown until the reset has reached their registers. The port
budget for ``rst_n`` is 236 ps from ``clk``, so it should come from a
register of the chip's reset synchronizer near the unit's west edge.
``hresetn`` has the AHB inputs' 1.25 ns and is used raw. The interface
specification gives each port's behaviour in and after each reset, and the
wait states of the first AHB transfer after it.

Insertion and skew at the pins
==============================

The unit's clock tree starts at the ``clk`` pin. Its registers on port paths
(the particle port's stage and the reset capture register by the west pins,
the drains' output stages, and the scan chains' ends) are clocked at the
arrivals below after the pin, on the routed recovered unit with extracted
parasitics (``checks/clock_tree.tcl``). The arrivals are the late ones,
with the 5% derate. The chip's clock tree should treat the pin as a sink
with this insertion.

========================== =========== =========== ===========
The head (run 38)          SS          TT          FF
========================== =========== =========== ===========
Port registers, mean       578.3 ps    435.4 ps    350.7 ps
Farthest from that mean    29.4 ps     27.1 ps     24.1 ps
Tiles' clock pins, spread  0.9 ps      1.0 ps      1.1 ps
Edge at a tile's pin       27.8 ps     20.1 ps     16.7 ps
Latest register            636.2 ps    475.2 ps    380.6 ps
========================== =========== =========== ===========

The views in ``views/`` are those of run 38's first build, which its clean
build wrote again byte for byte. Release 1.1's, from commit
``b722985``, were:

========================== =========== =========== ===========
Release 1.1 (run 28)       SS          TT          FF
========================== =========== =========== ===========
Port registers, mean       579.1 ps    436.6 ps    352.4 ps
Farthest from that mean    28.8 ps     28.2 ps     27.0 ps
Tiles' clock pins, spread  5.1 ps      4.6 ps      4.3 ps
Edge at a tile's pin       27.4 ps     19.6 ps     16.2 ps
Latest register            636.2 ps    487.3 ps    405.1 ps
Port skew (sign-off)       31.7 ps     27.8 ps     26.5 ps
Port registers' mean,      541.8 ps    407.2 ps    329.1 ps
sign-off (midway)
========================== =========== =========== ===========

Sign-off measures the port registers midway between early and late; its
port skew is the farthest of them from their mean, against 47.15 ps. In
release 1.0 (run 20) the same figures were:

========================== =========== =========== ===========
Release 1.0 (run 20)       SS          TT          FF
========================== =========== =========== ===========
Port registers, mean       786.5 ps    567.9 ps    440.4 ps
Farthest from that mean    20.7 ps     17.3 ps     15.7 ps
Tiles' clock pins, mean    470.1 ps    345.8 ps    272.7 ps
Latest register            886.7 ps    629.1 ps    481.6 ps
Port skew (sign-off)       39.5 ps     29.8 ps     24.3 ps
Port registers' mean,      718.8 ps
sign-off (midway)
========================== =========== =========== ===========

``hclk`` reaches only the AHB slave's registers at the west end of the
north edge; sign-off puts its 91 port registers' mean 308.6 ps after its
pin at SS (213.6 ps at TT, 161.0 ps at FF), with the farthest 81.2 ps from
it (61.3 and 48.8 ps), within ``hclk``'s 125 ps (release 1.0: 321 ps, and
33.7 ps at SS).

Port budgets
============

Every budget counts from the mean clock arrival at the unit's registers.

================================= ======== ===================================
Ports                             Budget   Clock
================================= ======== ===================================
``particle_*``                    425 ps   ``clk``, both directions
``force_*``, ``sf_*``             377 ps   ``clk``, both directions
AHB (``h*`` but ``hclk``)         1.25 ns  ``hclk``, both directions
``rst_n``                         236 ps   ``clk``
``scan_en``                       20%      ``clk`` and ``hclk``, each of the
                                           mode's period
``scan_in``, ``scan_out`` 0 to 8  20%      ``clk``, of the mode's period
``scan_in``, ``scan_out`` 9       20%      ``hclk``, of the mode's period
================================= ======== ===================================

Every input is loaded as if driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 5 fF.

The flat timing check (``checks/flat_timing.tcl``) reads the same SDC on the
unit's netlist with every tile linked to its own netlist and parasitics.
There the SDC's own choice of reference would take the mean clock arrival
over the tiles' registers as well as the unit's, and the 35,328 tile
registers outnumber the unit's 3,809, so it would pick a tile register,
whose edge came 34 ps earlier at SS in run 13 (12 ps at FF). The budgets
above count from the unit's own registers, as sign-off sees them with each
tile as its Liberty view. Each flat session therefore first finds that
reference register in a session of the unit with the tiles' views, and then
reads a copy of the SDC that names it, so that both analyses time the port
paths against the same edge. Counted from the tile register, hold on
``particle_valid`` into ``u_port.stage_write_reg`` read -10.5 ps at SS in
run 18 and up to -18.1 ps in shift, while sign-off met them; counted from
the unit's register, the same database gives +14 ps, +6 ps, +40 ps and
+7 ps (func SS, func FF, shift SS, shift FF). Paths from register to
register do not depend on the reference.

Timing views
============

Each level's Liberty view is written from its final database and extracted
parasitics, in an OpenROAD session for each corner
(``flow/lib/abstract.tcl``). OpenSTA's ``write_timing_model`` gives the
pins and arcs, but it times every check with one sharp edge at the pin and
leaves out the level's derates. Release 1.0's views were its output, so
they left out 5% of the tile's own clock insertion (about 15 ps at SS)
and what a slow edge costs inside: in run 18 a 462 ps edge at
``u_tile_7``'s ``rst_n`` cost 103 ps inside the tile that the view did not
show. The script now sets the edges at the pins itself and reads the slack
at every pin with the level's clocks and derates, and
``flow/lib/view_liberty.py`` rewrites ``write_timing_model``'s view with
tables over those edges. Each view's comment names both scripts.

=========== ==============================================================
Pin         What the view holds
=========== ==============================================================
Data input  Setup and hold tables over the edge at the pin (5 to 290 ps)
            and the edge at the clock pin, with the level's 5% derates and
            no uncertainty. The capacitance of the net inside, wire
            included, early and late. ``max_transition`` 290 ps.
Clock       The same capacitance, and the insertion of the earliest and
            the latest register over the edge at the pin, from the pin.
            The edges are those that a ``BUFx12_ASAP7_75t_R`` beside the pin
            gives into its capacitance from ramps of 10 to 290 ps at its
            input (21.9 to 36.4 ps at SS on the tile, run 27).
            ``max_transition`` is the slowest of them (36.3 ps at SS on the
            tile).
Output      Early and late clock-to-output delay and edge over the clock
            edge and the load (1.44 to 92.16 fF), through the wire inside
            to the pin, without derates. ``max_transition`` 290 ps, and
            ``max_capacitance`` at the load where the edge reaches 290 ps,
            at most the last load less the net inside.
=========== ==============================================================

The data edges are ramps at the pin. The clock arcs are characterised
behind a ``BUFx12_ASAP7_75t_R`` at the pin, as the unit drives each tile's
pin, and a second one beside it drives the pin's capacitance alone, as the
level above sees the view: its delay is taken off every arc, so that the
arcs count from the pin and the level above adds its own buffer's delay.
A ramp at the pin does not serve: OpenSTA adds the same delay to any ramp
on the way from the pin to the tile's root buffer (14.5 ps at SS on run
24's build, where the unit's pin buffer gives 7.8 ps flat), and those
views clocked the tiles' registers 2.6 ps late. A kit buffer set as the
clock pin's driving cell does not serve either, since OpenSTA then gives the
wire behind it no delay: views written that way (run 24) clocked the
tile's registers 5.6 ps early against flat timing.

Each output has both arcs, the late one for max paths and the early one for
min paths, since early and late differ by about 6% of the delay in this
kit. OpenSTA keeps two arcs between the same pins only when their
conditions differ, so the early arc carries ``sdf_cond : "early"``. With
the late arc alone, min paths out of a view were late: at SS the scan path
from ``u_tile_3``'s ``scan_out[0]`` into its own ``scan_in[1]`` arrived
16.7 ps later than flat.

A level that instantiates a tile or the unit, like a chip that places the
tile on its own, must keep the following for the views to hold:

- every data pin's edge at most 290 ps at every corner, which its slew
  check reads from the views;
- the clock pin driven by a buffer beside it, with an edge within the
  view's ``max_transition`` at the clock pin (36.3 ps at SS on the tile);
- every output's load within its ``max_capacitance`` (at SS from 18.8 fF on
  the tile's ``scan_out[0]``, whose net inside is long, to 46.8 fF);
- 5% early and late derates on the view's cell delays, since its
  clock-to-output arcs are taken without them, and none on its checks
  (``-cell_check``), which hold the block's own;
- its own clock uncertainty, of which the views hold none;
- flat timing for a path that leaves a tile and comes back into the same
  tile, since a view holds no reconvergence credit inside the block (on
  run 24's build 23.1 ps on ``u_tile_2``'s ``scan_out[2]`` into its own
  ``scan_in[3]`` at SS, so the views are that much pessimistic there).

A chip that clocks the tile itself must allow for the tile's own insertion
and skew behind its ``clk`` pin. On run 27's recovered tile, with sign-off's
parasitics, the registers' mean arrival after the pin (sign-off, midway
between early and late, with the ``BUFx6f`` of the tile's SDC at the pin)
and the view's insertion over the edges at the pin (rise; the earliest
register with the early derate, the latest with the late one):

====== ============ ========================== ==========================
Corner Mean         View, earliest register    View, latest register
====== ============ ========================== ==========================
SS     178.1 ps     146.6 to 151.0 ps          184.7 to 189.1 ps
TT     127.0 ps     104.1 to 106.5 ps          133.9 to 137.0 ps
FF     99.0 ps      79.8 to 81.8 ps            106.2 to 108.7 ps
====== ============ ========================== ==========================

Sign-off's clock skew of that tile was 18.9 ps and its port skew 8.8 ps
at SS.

The unit's own view holds its ``clk`` and ``hclk`` pins for the edges
that a ``BUFx12_ASAP7_75t_R`` beside each pin gives into the pin's
capacitance, up to the ``max_transition`` below, and its clock arcs give
the earliest and the latest register over those edges (rise, from the pin,
without derates, which the level above applies; the tiles' registers
included, through their views). Run 28's recovered unit:

====== ======================= ========================= =========================
Corner ``clk`` edge limit      Earliest register         Latest register
====== ======================= ========================= =========================
SS     26.8 ps                 446.5 to 451.4 ps         665.6 to 670.4 ps
TT     19.6 ps                 331.4 to 335.0 ps         500.8 to 504.4 ps
FF     15.4 ps                 265.7 to 268.2 ps         402.2 to 404.7 ps
====== ======================= ========================= =========================

``hclk``'s edge limit is 51.6, 36.1 and 27.7 ps at SS, TT and FF, its
earliest register 131.0 to 133.0 ps and its latest 249.6 to 251.9 ps after
the pin at SS. The unit's outputs take at most 10.5 fF at SS
(``particle_ready``, whose edge reaches 290 ps first; 19.5 fF at FF) and
up to 84.5 fF on others; each output's ``max_capacitance`` is in the view.
A chip that drives the unit's ``clk`` with a slower edge than the limit is
outside the view, and sign-off at the chip reads it as a transition
violation on the pin.

The Liberty generator's guard holds each output's own late clock-to-output
at or above ``write_timing_model``'s, read at the same load on that
output's own load index: for an output behind a larger kit buffer
``write_timing_model`` indexes the table by that buffer's loads (2.88 to
184.32 fF for ``scan_out[8]`` and ``scan_out[9]`` behind the ECO's BUFx4
repeaters, against 1.44 to 92.16 fF for the rest), and run 27's generator
compared them at twice the load and stopped.

``checks/view_timing.tcl`` (``make checks``) holds the views to their
netlists. It times the unit with the tiles' views against the unit flat,
with every tile's netlist and parasitics and the unit's reference registers
as in the flat timing check, and compares the worst setup and hold slack
through each tile pin at SS and FF. It also times each level's view in a
wrapper against the level's netlist with parasitics from its ports, with
each input launched and each output captured at its clock's edge, at the
slowest ramps that the views allow and at the sharpest, clock pins
included. Each difference of more than 5 ps fails it. Every slack is that
of the worst path through the pin, since OpenSTA's slack at a pin inside a
path can differ from it: flat, the load of ``u_tile_0``'s ``rst_n`` read
323.13 ps of hold slack where its worst path has 295.19 ps, which made
that pin look 23 ps apart. A path that leaves a tile and comes back into it
is judged without the reconvergence credit that the tile's own clock path
gives it flat, since no view can hold that credit.

The check drives no pin with a driving cell. OpenSTA gives the wire behind
one no delay, while a view sees the same net as one capacitance, so neither
reads a long net as a buffer at the pin would. With a
``BUFx2_ASAP7_75t_R`` at every pin of the unit, its view and netlist read
up to 17.4 ps apart at SS (``scan_in[3]``, run 24's build), while at the
slowest and sharpest ramps they agree within 0.3 ps.

Flat, OpenSTA joins the two sides of a net that crosses a tile pin when
the unit's SPEF is read first and each tile's SPEF after it, under the
tile's instance. Read in another order it does not: the unit's SPEF read
again after the tiles' replaces each such net with the unit's side alone,
and a tile's SPEF read twice adds its wires twice. Both flat sessions read
the parasitics once in that order, and a loaded driver whose parasitics
miss any of its loads fails them. On run 24's build (``939e541``) the
driver of ``u_tile_0``'s ``bc_clear`` sees 8.0 to 8.3 fF flat and with the
views alike, and 3.9 fF with the unit's SPEF read again, as the view
check's flat session did until then. The flat timing check always read
them in the right order, and its figures did not change.

With the views written from ramps, the tiles' views in the unit and the unit
flat agree through every tile pin within 3.1 ps at FF, and at SS within
2.8 ps on the inputs and 4.4 ps on the outputs' hold (run 24's build). The
outputs' setup slack reads up to 5.9 ps lower with the views, and seven
outputs go over 5 ps, six of them ``force_data`` bits of ``u_tile_4``
(``force_data[48]`` at 363.90 ps against 369.84 ps flat). The views clock the tiles' registers
about 2.7 ps late. The unit's pin buffer drives the view's ``clk`` pin as
one capacitance (53.88 ps against 51.96 ps flat into ``u_tile_0``), and a
ramp at the pin reaches the root buffer with a 41.3 ps edge where the
buffer gives 35.5 ps flat. Those outputs drive long nets of the unit, whose
load the view's arcs also see as one capacitance.

The views are now characterised behind a ``BUFx12_ASAP7_75t_R`` at the
clock pin (section Timing views). On run 24's build that took
``u_tile_4``'s ``force_data[48]`` from 363.90 to 366.62 ps against 369.84 ps
flat, and each level's view agreed with its netlist within 0.31 ps at SS
(the tile).

On run 28's recovered levels (``make checks``) the check passed: the
unit with the tiles' views against the unit flat within 2.70 ps at SS
(setup at ``u_tile_4``'s ``force_data[88]``) and 3.50 ps at FF (setup at
``u_tile_4``'s ``force_data[84]``); the unit's own view against its netlist
within 0.29 ps at SS and 0.13 ps at FF; the tile's within 0.18 and 0.16 ps.

Read under an instance (``read_spef -path``), OpenSTA dropped the coupling
capacitances that a block's SPEF puts at its port nodes, which there are
the instance's pins. The unit's ``sf_data[7]`` has 1.48 of its 4.88 fF
coupled at the port node, so its netlist in the wrapper read 5.4 ps earlier
than its view at SS (run 27's recovered unit). Both the view check and the
flat check now read such a SPEF through a copy in which each coupling
capacitance at a port is written to ground at its own net's node, as
OpenSTA takes every coupling capacitance by default; the unit's view and
netlist then agree within 0.3 ps at SS, and the flat check's figures did
not change.

The project's STA checks read the kit's sequential libraries as sign-off
and the Vt recovery read them, without the ``when`` condition that the
kit puts on each clock gate's ``CLK`` to ``GCLK`` arc. With it, OpenSTA
3.1.0 stops the clock at every gate once ``scan_en`` is set, and the flat
check's shift sessions timed no gated register and counted the port
budgets from an ungated register 7 ps early (run 27: ``sf_ready`` read
9.1 ps of hold at FF where sign-off read 15.8 ps).

Power
=====

The unit has one supply, VDD at 0.7 V, and ground VSS. Its grid has rails on
M1 and M2, M5 and M6 straps for the cells, M7 straps every 10.8 um, and M8
and M9 straps 2 um wide every 7.2 um. The tiles' grids end in M5 straps,
which the unit's grid joins through M6 and M7. The chip feeds the unit on
its M9 straps at bump positions: an array of 11 columns 43.2 um apart and 9
rows 24 um apart, with the rails alternating in both directions, so that a
rail's bumps are 48 um apart along a column. ``signoff/bumps.py`` gives the
feed points that sign-off uses.

On the sustained workload the recovered unit draws 181.1 mW at TT (run
28, sign-off; 183.3 mW before the recovery; release 1.0: 187.7 mW), about
259 mA on each rail. Its static drop is 1.30% on VDD and
1.11% on VSS within the unit's grid, against its share of 2.5% of the 3%
limit; the tiles take the other 0.5% (0.13% measured in a tile). The figure
rests on the memories' powers of the design specification (1.5 mW for each
sum memory and 2.5 mW for each particle buffer), since they have no power
views.

Scan
====

The unit has ten chains: chain k (0 to 7) runs through tile k's four chains,
chain 8 holds the top's ``clk`` registers and chain 9 its ``hclk``
registers. ``scan_en`` must be 0 in functional use. In shift both clocks
run at 100 MHz. ``LEVEL_shift.sdc`` leaves ``scan_en`` free and gives it
20% of the period against each clock, so that its paths into each domain's
SE pins and clock gate test enables are timed for setup and hold against
that domain's clock. Against the other clock it is only bounded by one
10 ns shift cycle, and ``LEVEL_func.sdc`` holds it at 0. The scan
flip-flops have only an inverted output, so the data of a chain inverts at
each flip-flop. Chain lengths are 4,416 for chains 0 to 7, 3,813 for chain 8
and 102 for chain 9 (run 20).

Views
=====

``make handoff`` builds the views of both levels after Vt recovery. The
abstract, the timing views and the constraints go to ``views/``, one
folder a level, which is committed with every release run: each sign-off
configuration compares them with the views of the build that it judges.
All the views, the layout, netlist and parasitics among them, go to
``build/handoff`` with a manifest that names the commit and run that built
them and a checksum of each file.

=========================== ==================================================
View                        File
=========================== ==================================================
Layout                      ``LEVEL.gds``, the unit's with the tiles merged
                            (``build/handoff``)
Abstract                    ``LEVEL.lef``
Timing                      ``LEVEL_ss.lib``, ``LEVEL_ff.lib``,
                            ``LEVEL_tt.lib`` (section Timing views)
Netlist                     ``LEVEL.v`` (``build/handoff``)
Parasitics                  ``LEVEL_ss.spef``, ``LEVEL_ff.spef``,
                            ``LEVEL_tt.spef``, one extraction, since the kit
                            has one set of rules (``build/handoff``)
Constraints                 ``LEVEL_func.sdc`` (functional),
                            ``LEVEL_shift.sdc`` (scan shift), written flat
                            with the reference pins resolved
=========================== ==================================================

Each timing view is written in an OpenROAD session with one corner loaded,
because a session with several corners gives the fast view the slow
clock-to-output, and without the SDC's drivers, since the views' edges are
ramps at the pins.

The memories (``fakeram_256x128`` and ``fakeregfile_128x64``) have no
layout and only typical timing views. Their cells in the GDS are empty,
sign-off times them with a 10% derate, and every figure on their paths, the
unit's power and its IR drop included, is an estimate.

============================
Prinia-EWU integration notes
============================

The unit ``ewu`` is one hardened block with eight hardened tiles inside. The
die carries 24 copies, one for each home region. These notes give what the
chip's integrator needs beside the interface specification, which fixes the
ports, registers and their behaviour. The block delivered is the one after
Vt recovery; its figures below come from run 20, the clean-checkout build
of release 1.0 (commit ``2aef75d``), unless a line names another run.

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
arrivals below after the pin, on the routed unit with extracted parasitics
(``checks/clock_tree.tcl``, run 20, on the recovered unit). The arrivals
are the late ones, with the 5% derate. Sign-off measures the port registers
midway between early and late and puts their mean at 718.8 ps at SS, with
the farthest 39.5 ps from it (29.8 ps at TT, 24.3 ps at FF). The chip's
clock tree should treat the pin as a sink with this insertion.

========================== =========== =========== ===========
Figure                     SS          TT          FF
========================== =========== =========== ===========
Port registers, mean       786.5 ps    567.9 ps    440.4 ps
Farthest from that mean    20.7 ps     17.3 ps     15.7 ps
Tiles' clock pins, mean    470.1 ps    345.8 ps    272.7 ps
Latest register            886.7 ps    629.1 ps    481.6 ps
========================== =========== =========== ===========

``hclk`` reaches only the AHB slave's registers at the west end of the
north edge; sign-off puts its port registers' mean 321 ps after its pin at
SS, with the farthest 33.7 ps from it (run 20).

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
``scan_en``, ``scan_in[8:0]``,    20%      ``clk`` (``hclk`` for chain 9), of
``scan_out[8:0]``, chain 9                 the mode's period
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

A tile's Liberty view gives each input one setup and one hold value, taken
with a sharp edge at the pin, and no slew limit at the pin, so neither the
unit's timing nor sign-off sees what a slow edge at a tile pin costs inside
the tile. In run 18 the east reset net reached ``u_tile_7``'s ``rst_n``
with a 462 ps edge, and flat timing missed setup by 35.4 ps on a path that
the unit's timing met by 67.9 ps. From run 19 the unit's ECO puts a buffer
halfway along the wire to every tile input whose edge is slower than
288 ps, or slower than 150 ps with less than 150 ps of setup slack (161
pins on run 17's database, most of them broadcast data), and flat timing
is checked on every release. A chip that instantiates the tile elsewhere
should keep the edges at its pins as sharp, or time it flat.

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

On the sustained workload the recovered unit draws 187.7 mW at TT (run 20,
sign-off; 189.9 mW before the recovery), about 268 mA on each rail. Its static drop is 1.30% on VDD and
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
run at 100 MHz. The scan flip-flops have only an inverted output, so the
data of a chain inverts at each flip-flop. Chain lengths are 4,416 for chains 0 to 7, 3,813 for chain 8 and 102 for chain 9 (run 20).

Views
=====

``make handoff`` builds the views of both levels after Vt recovery in
``build/handoff``, one folder a level, with a manifest that names the commit
and run that built them and a checksum of each file.

=========================== ==================================================
View                        File
=========================== ==================================================
Layout                      ``LEVEL.gds``, the unit's with the tiles merged
Abstract                    ``LEVEL.lef``
Timing                      ``LEVEL_ss.lib``, ``LEVEL_ff.lib``,
                            ``LEVEL_tt.lib``
Netlist                     ``LEVEL.v``
Parasitics                  ``LEVEL_ss.spef``, ``LEVEL_ff.spef``,
                            ``LEVEL_tt.spef``, one extraction, since the kit
                            has one set of rules
Constraints                 ``LEVEL_func.sdc`` (functional),
                            ``LEVEL_shift.sdc`` (scan shift), written flat
                            with the reference pins resolved
=========================== ==================================================

Each timing view is written in an OpenROAD session with one corner loaded
and from an SDC without ``set_driving_cell``, because
``write_timing_model`` would otherwise add the clock port's driver to every
arc, and a session with several corners gives the fast view the slow
clock-to-output.

The memories (``fakeram_256x128`` and ``fakeregfile_128x64``) have no
layout and only typical timing views. Their cells in the GDS are empty,
sign-off times them with a 10% derate, and every figure on their paths, the
unit's power and its IR drop included, is an estimate.

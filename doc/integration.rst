============================
Prinia-EWU integration notes
============================

The unit ``ewu`` is one hardened block with eight hardened tiles inside. The
die carries 24 copies, one for each home region. These notes give what the
chip's integrator needs beside the interface specification, which fixes the
ports, registers and their behaviour.

Views
=====

============================ =================================================
View                         Source
============================ =================================================
RTL                          ``rtl/``, top ``ewu``, package ``ewu_pkg``
Synthesized netlist          ``build/ewu/synth.v`` (``make synth-top``)
GDS                          ``build/ewu/final.gds``, with the tiles' GDS
                             merged (``make final-top``)
Final netlist and SPEF       ``build/ewu/final.v``, ``build/ewu/final.spef``
Abstract and timing          ``build/ewu/ewu.lef`` and ``ewu_{ss,tt,ff}.lib``
Tile views                   the same files under ``build/ewu_tile``
SDC                          ``constraints/ewu_func.sdc`` (functional) and
                             ``constraints/ewu_shift.sdc`` (scan shift)
============================ =================================================

``make handoff`` builds all of these for both levels and collects them in
``build/handoff``. The SDC files source each other from ``constraints/``,
and the port budgets take the mean clock arrival from the ``signoff``
installation's ``sdc.tcl``, so they are read from the repository's top
folder on a machine that has ``signoff``. The memories have no layout, so
their cells in the GDS are empty.

Each timing view is written in an OpenROAD session with one corner loaded
and from an SDC without ``set_driving_cell``, because
``write_timing_model`` would otherwise add the clock port's driver to every
arc, and a session with several corners gives the fast view the slow
clock-to-output.

Clocks and resets
=================

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous. Both resets are
synchronous and active low, each in its own domain. The unit's port budget
for ``rst_n`` is 236 ps from ``clk``, so it should come from a register of
the chip's reset synchronizer near the unit's west edge. ``hresetn`` has the
AHB inputs' 1.25 ns. Either reset may be a single cycle long, and either may
be asserted alone. The interface specification says what each does.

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
unit's netlist with every tile linked to its own netlist and parasitics. There
the mean clock arrival is taken over the tiles' registers as well as the
unit's own, and the 35,328 tile registers outnumber the unit's 3,809, so the
reference pin that the SDC picks is a tile register. Sign-off sees each tile
only through its Liberty view and takes the reference pin from the unit's own
registers, from which the budgets above count. The two analyses therefore time
the port paths against different clock edges. In run 13 the tiles' registers
have a mean arrival of 696 ps at SS against 733 ps for the unit's own, so the
flat check counts the budgets from an edge about 34 ps earlier, and an input's
hold reads that much worse there (``rst_n`` into ``u_sf_drain.sent[0]_reg``
has -17.3 ps flat and +16.4 ps in sign-off). At FF the two means are 12 ps
apart. Paths from register to register do not depend on the reference pin.

Scan
====

The unit has ten chains: chain k (0 to 7) runs through tile k's four chains,
chain 8 holds the top's ``clk`` registers and chain 9 its ``hclk``
registers. ``scan_en`` must be 0 in functional use. In shift both clocks
run at 100 MHz. The scan flip-flops have only an inverted output, so the
data of a chain inverts at each flip-flop.

Power
=====

The tiles' grids end in M5 straps. The unit's grid runs on M8 and M9 and
joins the tiles through M6 and M7. The chip should feed the unit at bump
positions on its M9 straps. The static drop limit is 3% in all, shared as
0.5% inside a tile and 2.5% in the unit's grid.

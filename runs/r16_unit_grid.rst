======================================
Run 16: unit supply grid above M7
======================================

Sign-off run 13 measured 28.0 mV of static drop on VDD (4.0%) and 23.8 mV on
VSS (3.4%) against the unit's 2.5%, worst at the pins of the east sum banks
(``u_sum_re_2`` on VDD, ``u_sum_im_2`` on VSS). This run finds where that drop
is lost between the bumps and the pins, and changes ``flow/ewu/grid.tcl``. It
is not a routed run. Every figure below comes from our own solve on run 13's
routed database with the grid rebuilt on it, so the new grid still needs a
whole sign-off run.

Model
=====

The model is ``analyze_power_grid`` on run 13's routed database, fed at
exactly the points of the power file that ``signoff/bumps.py`` generates (one
1.6 um box on M9 at each point). Sheet resistances are the platform's ohms
per um at minimum width (M1 1.268, M4 0.487, M5 0.463, M6 0.380 and M7 0.401
ohm a square), with M8 and M9 set to M7's 0.401. Cuts are 17.2 ohm (V1 to
V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8). Instance powers are those of
sign-off's own power report for the workload, which is OpenROAD's power with
the workload's activity. Each 128x64 bank gets 1.5 mW on top of that, each
256x128 buffer 2.5 mW, and each tile the 13.84 mW of its own run, which is
188.9 mW in all. To see the voltage on every layer, ``write_pg_spice`` gives
the resistor network, the instance currents are put on the terminal nodes
that psm uses, and ngspice solves it.

======== ================ ================ ===========
Net      Sign-off run 13  psm, own set-up  ngspice
======== ================ ================ ===========
VDD      28.0 mV          28.0 mV          28.02 mV
VSS      23.8 mV          23.8 mV          23.75 mV
======== ================ ================ ===========

Cause
=====

The drop is lost mostly in M9. The table gives the worst VDD drop on each
layer over each region, from the bump down to the pins (the sum bank's M4
rails, the tile's M5 straps, the logic's M1 rails).

========================== ===== ===== ===== ===== ===== ===== =====
Run 13, VDD drop in mV      M9    M8    M7    M6    M5    M4    M1
========================== ===== ===== ===== ===== ===== ===== =====
``u_sum_re_2``              18.6  19.1  22.8  24.6  26.9  28.0
East logic (427.6, 88.8)          20.3  21.5  23.1  23.2  23.3  23.6
``u_tile_7``                10.3  10.7  12.3  13.9  14.7
``u_pbuf_1``                 4.5   5.5   5.9   6.1   6.4   6.5
========================== ===== ===== ===== ===== ===== ===== =====

Two thirds of the bank's 28 mV (18.6 mV) is gone before the current leaves
M9. The straps were 1.6 um wide every 21.6 um, 0.25 ohm per um each, and a
rail's bumps stand 48 um apart along a column. The eight sum banks and the
cells beside them draw 61 mW in the 40 um east of the tiles, so the straps
there carry the most current furthest. The via arrays that were thinned for cut
spacing cost little (0.5 mV from M9 to M8, 1.8 mV from M7 to M6). Below M6,
two narrow M5 straps of each net cross a sum bank and lost 3.4 mV between
M6 and the bank's rails.

Change
======

M8 and M9 carry no signals, so their straps are now as wide as the deck
allows (2 um) at the wide-metal spacing of 1 um, every 7.2 um instead of
21.6. Each rail gets three straps where it had one, and each is wider. The
bump array stays as it was. ``signoff/bumps.py`` takes the new strap width,
spacing and pitch, and the power file was generated again from it (630 feed
points on VDD and 662 on VSS, all on their net's M9 straps in the new
floorplan). Over the SRAMs, the M5 straps are now 0.216 um wide every 2.7 um
(three pairs across a sum bank). The via rules are unchanged.

========================== ===== ===== ===== ===== ===== ===== =====
New grid, VDD drop in mV    M9    M8    M7    M6    M5    M4    M1
========================== ===== ===== ===== ===== ===== ===== =====
``u_sum_re_2``               5.7   5.9   6.9   8.2   8.8   8.8
East logic (422.5, 135.8)    5.6   5.6         7.1   6.8   6.9   7.8
``u_tile_7``                 1.9   2.0   3.4   5.3   6.1
``u_pbuf_1``                 1.0   1.1   1.2   1.7   1.9   2.0
========================== ===== ===== ===== ===== ===== ===== =====

Candidates were solved in the same way, each on run 13's database with the
supply wiring and the signal wires removed and the grid built again.

================================ =========== =========== ==========
Grid                             VDD         VSS         pdngen
================================ =========== =========== ==========
Run 13                           28.0 mV     23.8 mV     4.7 s
M8 and M9 2 um every 7.2 um      13.1 mV
and M5 every 2.7 um on SRAMs     10.6 mV     9.0 mV      4.2 s
and those M5 0.216 um wide       9.1 mV      7.8 mV      4.7 s
================================ =========== =========== ==========

The last row is the new grid, 1.30% on VDD and 1.12% on VSS. By region:

========================== ============ ============
Worst drop, VDD            Run 13       New grid
========================== ============ ============
East sum banks             28.0 mV      8.8 mV
East logic                 23.6 mV      7.8 mV
Tiles at their M5 straps   9.9-14.7 mV  5.5-6.1 mV
Spine logic                11.6 mV      3.7 mV
Particle buffers           6.5 mV       2.0 mV
========================== ============ ============

Two other candidates were dropped. M7 straps in the SRAM grid stopped
pdngen::

    [WARNING PDN-0178] Remaining channel (403.4880, 110.6560) - (440.1000, 110.6720) on M7 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Cuts between M8 and M9 at twice the pitch (0.228 um) would leave a quarter
of the V8 cuts, for 0.5 mV more on VDD.

Floorplan and routing
=====================

``flow/lib/floorplan.tcl`` ran clean with the new grid (11 s for the stage,
no PDN message beyond PDN-0001), both nets pass ``check_power_grid``, and
``signoff run signoff/ewu.toml --early`` on that floorplan gave SIGNOFF
PARTIAL with placement, constrained, exceptions and sdc passed. Global
routing of run 13's netlist on M2 to M7 with the new grid and the flow's
0.25 adjustment had no overflow:

================ ============ ============
Global route     Run 13 grid  New grid
================ ============ ============
M5 resource      848,166      838,288
Overflow         0            0
Wire length      450,179 um   450,419 um
================ ============ ============

Not checked
===========

No detailed route, GDS, DRC or sign-off ``ir`` has run on the new grid. The
straps on M8 and M9 sit exactly at the deck's maximum width (2 um) and the
spacing at its wide-metal minimum (1 um). The grid adds about 1.04 million V8
and 0.33 million V7 cuts, which lengthens the GDS and DRC steps by an amount
not measured. The VSS figures by layer were not tabled here, and current
density was not looked at.

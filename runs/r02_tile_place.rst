==================================
Run 02: tile placed at 943 ps
==================================

The tile at ``SLOTS`` = 4 was taken through synthesis, floorplan, the scan
swap to ``SDFHx1`` and placement with repair at SS and FF (``make
place-tile``, commit a20093e), then through its clock tree (``make
cts-tile``). Timing is at SS with 5% OCV, 28 ps of setup and 8 ps of hold
uncertainty, ideal clocks at placement and propagated after the tree.

The core is sized from the synthesized area::

    cells 32895, flip-flops 4416
    cell area 4322.7 um2, scan growth 321.9 um2, taps 46.8 um2
    core 86.994 x 87.210 um at 61.8%

=============== ============ ============ ============ ==========
Stage           SS setup WNS SS hold WNS  FF hold WNS  TNS
=============== ============ ============ ============ ==========
placed          +76.9 ps     +13.3 ps     +3.1 ps      0
clock tree      +7.9 ps      +9.0 ps      +5.1 ps      0
=============== ============ ============ ============ ==========

At placement the worst path is the core reset from its 425 ps port budget
into the coefficient table's write decode, and the worst register path runs
from the slot number of the input register through the slot select to the
stage-1 position register (+81.4 ps)::

    Startpoint: bc_op_slot_q[0]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_pipeline.p1_position[20]_reg
         49   84.9  170.1 ^ place1998/Y (BUFx5_ASAP7_75t_L)
         30   98.8  268.9 ^ place1996/Y (BUFx5_ASAP7_75t_L)

After the tree the worst path is ``scan_en`` into the test enable of the slot
record clock gates. The gates' clock pins sit about 185 ps earlier in the
tree than the average register, which their setup check pays for. Nothing
is negative, so the tile stays as it is for routing.

The placed utilization is 59.8% (30,792 cells and taps over the core). The
flow's floorplan and scan check (``check_placed.tcl``) passes on the placed
database, and so does the early sign-off run.

Not checked here: routed timing, and hold after the tree with extracted
parasitics.

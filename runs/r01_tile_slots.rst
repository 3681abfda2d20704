==========================================
Run 01: tile synthesis at each slot count
==========================================

The tile was synthesized with the flow's synthesis script (Yosys, SS
Liberty, Booth multipliers, Kogge-Stone adders, ABC delay mapping at 943 ps
over RVT, LVT and SLVT with RVT flip-flops) at six values of ``SLOTS``, on the
same RTL, to set the parameter from the count as the plan asks.

========= ========== =============== ===========
``SLOTS`` Cells      Cell area (um2) Flip-flops
========= ========== =============== ===========
4         32,895     4,322.7         4,416
5         33,270     4,404.4         4,630
6         33,103     4,465.4         4,831
7         34,575     4,622.0         5,032
8         34,513     4,695.4         5,233
12        35,931     5,015.4         6,050
========= ========== =============== ===========

Lines from ``synth_stat.txt`` at ``SLOTS`` = 4::

    32895  4.32E+03 cells
    Chip area for module '\ewu_tile': 4322.663820

Each slot adds about 80 um2 (a 104-bit record, three 32-bit accumulators,
a valid bit and its share of the read multiplexers), but only 380 cells or
so, and the count moves by several hundred cells from one value to the next
as ABC restructures the logic. The ten 18 x 18 multipliers and the phase
logic, which do not depend on ``SLOTS``, make up most of the tile. No value
reaches the planned 30,000. The nearest is ``SLOTS`` = 4 at 32,895, so the
parameter is set to 4 and the largest home set is 32 records.

The same script with Yosys's default ABC mapping gave 28,532 cells at
``SLOTS`` = 8 and placed with 1.6 ps of setup slack, against 76.9 ps for the
delay script. The delay script was kept because placed timing comes first,
and the count is taken with the flow as it runs.

Not checked here: the count after the scan swap and placement, which adds
hold and repair buffers.

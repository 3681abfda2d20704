=====================================
Run 07: tile signs off
=====================================

Run 06 left three sign-off misses on the tile. Each had its own cause.

- The four undriven pins were synthesis's ``scan_out`` buffers. The scan
  stage had lost its ``save_stage``, so placement kept reading an older
  ``scan.odb`` in which those buffers were still in place. With the stage
  saving again (commit 05aa7ec) the buffers are removed before placement and
  the stitch drives each ``scan_out`` through its own buffer.
- The ``scan_en`` slew: the resizer had built the 4,425-pin net from
  placement estimates into leaf nets of up to 126 SE pins under one BUFx10.
  The worst read 187 ps on the estimate and 347 ps extracted. Nets of 50 to
  126 pins came out 1.3 to 1.9 times slower once extracted, nets under 32
  pins within 1.3 times. The tile's placement ECO now rebuilds the tree by
  location below the port buffer: 256 BUFx4 leaves of at most 24 pins, 32
  BUFx8 branches and 4 BUFx12 trunks. A first attempt, a fanout cap on the
  existing nets, was dropped at global route, because setup repair removed
  35 of its buffers again.
- The port skew: on the new placement the clock tree left the four slots'
  accumulator gates only 19 ps late, and the gate balance step now runs twice,
  since moving one gate up the tree slows the groups beside it.

The tile was rebuilt from the scan stage (``make final-tile``, 31 minutes at
six threads). Global route had no overflow, with SS WNS +17.0 ps and FF hold
+10.0 ps, so detailed routing went ahead.

The sign-off run (``signoff run signoff/ewu_tile.toml``) gave::

    SIGNOFF PASS ewu_tile

============================ ===================== =====================
Figure                       Run 06                Run 07
============================ ===================== =====================
Verdict                      OPEN (3 misses)       PASS
Setup slack, SS              +19.3 ps              +22.8 ps
Hold slack, FF               +5.6 ps               +5.9 ps
Port skew, SS                59.2 ps               31.0 ps
Worst slew                   0.347 ns (SE pin)     0.282 ns (data pin)
Undriven pins                4                     0
Cell area                    4,740 um2             4,746 um2
Utilization                  62.9%                 63.0%
IR drop                      0.11%                 0.13%
Power on the workload        13.7 mW               13.8 mW
DRC, router violations       0, 0                  0, 0
============================ ===================== =====================

The project's own checks on the final tile: four chains of 1,104 shift
correctly (``checks/scan_shift``), and the Vt mix is 11.7% SLVT and 83.4%
RVT with 42.55 uW of TT leakage (``checks/vt_mix.tcl``), before any Vt
recovery. The second pass of the gate balance moved nothing in this run.

.. image:: ../doc/images/ewu_tile_layout.png
   :width: 440

The routed tile of this run, its cells in blue (``make pictures``).

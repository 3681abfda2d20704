==========================================
Run 08: unit clock tree trials, not closed
==========================================

After run 05 the unit's clock tree was tried four more times on the stitched
unit (chains 0 to 7 through the tiles, chain 8 with 3,799 ``clk`` registers
and chain 9 with 102 ``hclk`` registers), each change following from the
paths of the trial before. None closed setup at SS.

===== ===================================================== =========== ========== ==============
Trial Change                                                SS WNS (ps) FF hold    Hold buffers
===== ===================================================== =========== ========== ==============
1     memory clock pins on a copy of the nearest ungated    -389        -186 ps    4,662
      register leaf buffer                                              (before
                                                                        repair)
2     a BUFx4 beside each memory clock pin, fed from the    -93.9       +1.5 ps    1,271
      nearest ungated clock pin
3     flow SDC gives ``scan_en`` two core periods           -20.9       +1.5 ps    1,470
4     gate groups balanced against the register tree        -24.3
===== ===================================================== =========== ========== ==============

In trial 1 the leaves chosen for the memories lay 40 to 186 um from their
pins, because the registers beside the memories all sit behind clock gates,
and ``u_sum_re_0`` was clocked at 1,381 ps against about 800 ps at its
registers. A buffer beside each pin (trial 2) put every memory about 120 ps
ahead of its registers and cut the hold buffers from 4,662 to 1,271.

Trial 2's worst paths were ``scan_en`` into the tiles' ``scan_en`` pins. The
flow's SDC leaves ``scan_en`` free so that the shift paths through the clock
gates get hold repair, but at 943 ps that also asks the 4,400-pin net to
settle in one core cycle, which it never has to: it changes only between
shift and capture. The flow's SDC (not sign-off's) now gives the paths from
``scan_en`` two core periods, with that reason written beside it. Sign-off
held ``scan_en`` by case analysis in both of its modes (0 in ``func``, 1 in
``shift``), so it timed no path from it.

Trial 3's worst path was the sum banks' 64-bit add::

    u_sums.s3_select -> sum_write_re (742 ps of logic)
    launched at 901 ps on the ungated register tree,
    captured at 716 ps behind u_sums.u_write_data's clock gate

The registers on the ungated tree sat at 818 to 912 ps and the gated ones at
729 to 867 ps. Trial 4 balanced the gated groups to 828 to 883 ps around an
860 ps mean, but a naming clash in the balance script kept hold repair from
running, and its setup after repair was -24.3 ps (``particle_valid`` into
the port's stage clock gate enable).

With the tile's routed views of run 06, the unit placed at +25.7 ps of setup
at SS. Its clock tree, routing, GDS and full sign-off run are the next work.

==========================================================
Run 06: tile stitched, routed and through a full sign-off
==========================================================

The tile was rebuilt from placement with its scan chains stitched by
location (four chains of 1,104 flip-flops on ``clk``), then taken through the
clock tree, global route, detailed route, fill and extraction, and streamed
to GDS (``make final-tile``). The full sign-off run took six minutes.

======================= =========== ========= =========== ============ ========
Stage                   SS WNS (ps) TNS (ps)  SS hold     FF hold      Area
======================= =========== ========= =========== ============ ========
placed, stitched        +70.7       0                     +1.2 (ideal) 4,537
clock tree              +13.5       0         +20.2       +10.0        4,764
global route            +10.8       0         +16.9       +9.6         4,773
routed, extracted       +23.0       0         +9.0        +5.0         4,773
sign-off                +19.3       0         +18.2       +5.6         4,740
======================= =========== ========= =========== ============ ========

Global route had no overflow (M2 43.8%, M3 40.9%, M4 10.5% and M5 4.4% of
the derated tracks). Detailed routing converged in seven iterations::

    9,240 -> 1,450 -> 1,179 -> 15 -> 1 -> 1 -> 0 violations

A first detailed route stopped at filler placement (DPL-0050, no filler for
the SLVT rows), because the flow gave fillers of one Vt only. The fill stage
now takes the fillers of all three.

Sign-off (``signoff run signoff/ewu_tile.toml``) gave SIGNOFF FAIL with three
real misses, everything else passing: bench, coverage (100% lines and
branches), mutants (29 of 30, 18 of 20), gate simulation, equivalence, RTL
match, crossings, placement (62.9%), grid, routing (0 violations), antenna,
power (13.7 mW on the workload), IR drop (0.11% against 0.5%), DRC (0), LVS,
corners, parasitics, slack, sdc, constraints and exceptions. The misses:

- structure: ``4 undriven nets and pins not listed under [[allow]] what =
  "undriven": _59977_.A, _59978_.A, _59979_.A, _59980_.A``. These are
  synthesis's buffers on the four ``scan_out`` ports, left without a driver
  when the stitch fed the port buffer that ``buffer_ports`` had added after
  them. The flow must remove them.
- electrical: ``35 pins over; worst u_coefficients.u_table_gate.u_icg/SE
  0.3471 ns (at most 0.32)`` at SS, in both modes. The ``scan_en`` tree was
  sized on placement estimates and not repaired again after routing.
- clocks: ``port_skew/func/SS/clk 0.059238 ns (at most 0.04715),
  u_slots.force_total[268]_reg/CLK at 0.3192, mean 0.2599``. The 96
  accumulators behind one slot's clock gate are clocked 59 ps after the mean.
  They count as port registers because the raw ``rst_n`` port reaches them.
  TT (42 ps) and FF (32 ps) pass.

All three are listed in the pending list with these figures. The run's
figures are recorded in ``runs/signoff.csv``.

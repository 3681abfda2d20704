=======================================================
Run 27: clean-checkout build of the release 1.1 flow
=======================================================

Run 27 built commit ``6298d2f`` (the unit flow of run 26 with its ECO
fixes, and the views characterised behind a BUFx12 at each clock pin) from
a clean clone on the build machine, with ``make -j3 THREADS=4
RECORD=--record signoff``. The tile's views, sign-off and Vt recovery came
from that make. It was then stopped while the tile's sign-off ran, since
with ``-j3`` the tile's sign-off and Vt recovery held every job slot and
the unit's flow waited for them. The rest ran as separate commands in the
same folder, in this order:

- ``make -j2 THREADS=4 vt-tile vt-top``: the tile's Vt recovery, then the
  unit from its placement (its floorplan was done by the first make) to its
  views, and the unit's Vt recovery. A second make, started by mistake
  beside the first, ran the unit's scan and placement stages at the same
  time in the same folder; both were stopped, their databases after the
  floorplan deleted, and the unit started again from its placement with one
  make;
- the recovered tile's views were copied to ``views/ewu_tile`` as ``make
  handoff`` copies them and committed (``4091f91``), and the clone was
  brought forward to that commit, which changes no input of any stage;
- ``signoff run`` with ``--record`` on ``ewu_tile`` and ``ewu_tile_vt``,
  then with ``--release``, each at ``-j 2`` beside the unit's flow.

The folder beside the clone held a copy of the locked limits, so the lock
check ran in the release runs.

Tile
====

The tile's synthesis, placement, routing and Vt recovery repeat run 24's:
its sign-off figures are the same to the last digit (setup +19.1 ps at SS
closed and +10.0 ps recovered, hold +11.1 ps at FF).

================================ ================== ==================
Figure                           ewu_tile           ewu_tile_vt
================================ ================== ==================
Verdict, --record                PASS (27 items)    PASS (28 items)
Setup SS / hold FF               +19.1 / +11.1 ps   +10.0 / +11.1 ps
Hold SS                          +33.5 ps           +33.5 ps
Clock skew; port skew            18.9; 8.8 ps       18.9; 8.8 ps
Clock-pin edge at TT             30.4 ps            30.4 ps
Clock insertion, mean at SS      178.1 ps           178.1 ps
Clock power, TT workload         2.65 mW            2.65 mW
Power, TT workload               13.07 mW           12.81 mW
Leakage at TT                                       9.8 uW
Swapped cells                                       4,546
Vt mix, SLVT / RVT               11.7 / 83.4%       1.1 / 92.0%
================================ ================== ==================

The tile's views now take their clock arcs from a BUFx12 at the pin: at
SS the view's ``clk`` pin holds for edges of 21.9 to 36.4 ps at the pin
(``max_transition`` 36.3 ps), with the earliest register 146.6 to 151.0 ps
and the latest 184.7 to 191.4 ps after the pin over that range (rise).

Unit
====

The clock stage, on placement estimates at SS::

    register tree 581.7 ps against the tiles' registers at 548.4 ps
      a link on the tiles' side moved them 35.0 ps
    tile pins: 393.4 to 395.3 ps, tiles' registers at 583.4 ps
    port registers: 453, arrival 557.0 to 611.1 ps, mean 583.5 ps

With this run's tile views the stage put the tiles' registers 189 ps
after their pins on placement estimates at SS, where run 26, with run 24's
views, put them 239 ps after; the register tree came 33 ps late against
them, and the stage put one link ahead of the tiles' pin buffers. The flat
clock tree check below measures where they stand on the routed unit.

::

    cts: ss setup WNS 10.0 ps, hold WNS 12.0 ps; ff hold WNS 3.3 ps
    grt: ss setup WNS -7.6 ps TNS -13.5 ps, hold WNS 24.4 ps; ff hold WNS 16.2 ps
    route: 0 violations
    port budgets of clk count from u_tree.pair_re[16]_reg/CLK, off the mean by ss 2.2 ps, ff -1.8 ps
    port budgets of hclk count from u_control.u_ahb.state[1]_reg/CLK, off the mean by ss 6.0 ps, ff 0.0 ps
    eco start ss: setup WNS 36.7 ps, hold WNS 5.3 ps; ff hold WNS -12.5 ps
    eco: port buffer output870 moved to 225.6, 93.5 um, beside scan_out[0]
    eco: 9 output repeaters (scan_out[0], [8], [9])
    eco: 20 delay buffers in front of port registers
    eco: 318 cells added, resized or moved; 27167 nets routed again

The ECO's first try stopped at its placement check::

    [WARNING DPL-0006] Site aligned check failed (1).
     output870
    [ERROR DPL-0033] detailed placement checks failed.

It had moved the port buffer of ``scan_out[0]`` to its pin (run 26's fix),
and the legalizer then locked it there, since it locks every cell whose
master is unchanged. Commit ``ad898c7`` takes the cells that the ECO moved
out of the legalizer's record, and make ran the ECO again (the same figures
up to its route, then ``eco: 1 cells moved or removed before legalization``
and 0 routing violations).

The hold stage then read the ECO's routed database at -28.4 ps of setup at
SS, one endpoint::

    read_buffer_reg/QN (SDFHx1)                        672.9
    hold15199, hold14944, hold14399 (BUFx2)            786.1
    ...
    place6409/Y (BUFx3_L)      16.5 fF                 1229.5
    hold14950/Y (BUFx2)         9.8 fF      85.4 ps    1314.9
    ...
    place6394/Y (BUFx5_L)      11.4 fF                 1438.1
    hold14952/Y (BUFx2)        13.3 fF      71.7 ps    1509.8
    u_pbuf_0.u_macro/addr_in[4]                        1529.3
    slack -28.4 ps (the memory's clock 36 ps after the launch)

The ECO's hold repair had put BUFx2 hold buffers on the paths into the
particle buffer's address and enable, and timed their new nets without
wires (the ECO's own comment on ``sf_ready`` in runs 19 and 20 names the
same cause). On the routed wires, hold through them was far over the
margin: 103.1 ps at FF through ``hold14950``, 59.4 through ``hold14952``,
76.0 through ``hold14947``. Two ways were tried in sessions on the ECO's
database:

- sizing a buffer on the path up one step, where setup improves and hold
  keeps its margin: only ``place6394`` (BUFx5 to BUFx6f, -28.4 to
  -19.3 ps) was kept, and every BUFx2 sized to BUFx4 read worse setup and
  more hold, as OpenSTA then timed the sized cell's nets without their
  extracted wires;
- ``remove_buffers`` on the three hold buffers refused them (RSZ-0097).

Commit ``ff9f293`` has the hold stage take such a buffer out by hand (its
loads moved to its input net) where hold through it, less its own delay,
keeps 13 ps at both corners. On the ECO's database the session read
+37.4 ps at SS and +2.1 ps at FF before routing, with the moved loads
still without wires; the stage's own hold step then put one delay buffer
in front of ``u_pbuf_0.u_macro/addr_in[4]`` (23.3 ps)::

    hold eco: 3 hold buffers taken out for setup
    hold eco: u_pbuf_0.u_macro/addr_in[4], 1 buffers, hold 23.3 ps, setup 109.4 ps
    hold eco after the buffers ss: setup WNS 37.4 ps; ff hold WNS 8.7 ps

The hold stage's route ended with 0 violations, and the final stage read::

    ss setup WNS 38.7 ps, hold WNS 29.9 ps
    ff setup WNS 220.6 ps, hold WNS 15.3 ps

make then stopped in the recovered unit's views (below). The closed unit's
GDS, which ``vt-top`` does not need, was made with ``make
build/ewu/final.gds`` before its sign-off.

The unit's views
================

The Liberty generator stopped at SS on the recovered unit::

    view_liberty: scan_out[9]: late cell_rise 810.80 ps with a 10 ps clock,
    load 23.04, where write_timing_model gives 820.94 ps

The generator holds its own late clock-to-output at or above
``write_timing_model``'s, less 1 ps. Run with that guard printing instead
of stopping (a scratch copy, on the same characterisation), only
``scan_out[8]`` and ``scan_out[9]`` broke it, at every clock ramp: their
own arcs were 5 to 10 ps under at 23.04 fF and up to 100 ps under at
92.16 fF (``scan_out[8]``: 1229.77 against 1329.57 ps with a 220 ps
clock). Both are driven by the last of the ECO's output repeaters (BUFx4),
3 and 4 of them from the spine; ``scan_out[0]``, with 2 repeaters and its
port buffer moved beside its pin, kept the guard. Own arcs rise by about
1.9 ps a fF with the load from 23.04 to 92.16 fF, and
``write_timing_model``'s by about 3.2 ps a fF. Which one holds for such a
chain was not found, so the unit's views were not written, the unit's
``rebuilt`` items stay on the pending list, and the view check did not run.

Sign-off
========

Both unit configurations ran with ``--record`` at ``-j 6`` side by side,
the lock check applying:

================================ ================== ==================
Figure                           ewu                ewu_vt
================================ ================== ==================
Verdict                          OPEN: 29 passed,   OPEN: 30 passed,
                                 open rebuilt       open rebuilt
Setup SS / hold FF               +38.7 / +12.0 ps   +10.0 / +14.6 ps
Hold SS                          +29.9 ps           +32.8 ps
Port skew clk SS / TT / FF       31.7 / 27.8 / 26.5 31.7 / 27.8 / 26.5
Port skew hclk SS                81.2 ps (125)      81.2 ps (125)
Clock-pin edge TT                47.6 ps            47.6 ps
Data edge SS                     0.2832 ns          0.2888 ns
Clock power, TT workload         3.21 mW            3.21 mW
Power, TT workload               183.3 mW           181.1 mW
IR drop                          1.30%              1.30%
Swapped cells                                       5,349
================================ ================== ==================

The closed unit's worst setup at SS is ``read_buffer_reg`` into
``u_pbuf_0``'s enable (+38.7 ps), the recovered unit's the configuration
clock gate's enable from ``u_feeder.vector_last[2]_reg`` (+10.0 ps); hold
at FF is ``hwdata[0]`` into ``u_control.request_wdata[0]_reg`` on both.

The closed unit's slowest edge at SS is on a clock pin: 0.2832 ns at
``u_sums.g_capture[3].u_held.u_gate.u_icg/CLK``, the clock gate whose one
port register the clock stage copied to the east branch. Sign-off's clock
edge limit (54 ps at TT) counts the registers' clock pins, and the data
edge limit (0.29 ns) passed it. The gate's edge was not looked into.

Checks
======

``make checks`` in the same folder, on the recovered levels: latency, slot
counts, four-state reset (RTL and netlists), cycles, reset copies, Vt mix
(tile SLVT 1.1%, RVT 92.0%, 9.27 uW; unit SLVT 0.5%, RVT 96.4%, 5.41 uW),
scan shift at both levels, the clock tree and the frozen clock nets of
both unit databases passed. Flat timing failed on hold at FF in shift mode
(+8 ps closed, +9 ps recovered, against +10 ps); func mode gave setup +34
and +10 ps at SS and hold +11 ps at FF. The view check failed as not run,
for want of the unit's views.

The clock tree check, with the insertion limits that the specification
now takes from this run (latest register 680, 520 and 435 ps, port
registers' mean 600, 460 and 375 ps at SS, TT and FF), passed again on the
same build, and its self-test failed as it should.

Not run
=======

The unit's views and the view check, ``make handoff``, the unit's
``--release`` runs, and the floorplan checks (``make check-tile
check-top``). The path of the flat hold miss in shift mode was not read.

=====================================================================
Run 17: unit closure with registered ports, a new grid and a new tree
=====================================================================

Run 13 left the unit with two misses: 92.3 ps of clock skew at its port
registers against 47.15 ps, and 4.0% of static drop against 2.5%. Run 17
rebuilt the unit from synthesis at commit 5d79622's flow: the registered core
reset and registered drain ready (commit 0a92aef), the new grid of run 16,
the clock stage's new steps, and the tile of run 14. It took three starts and
three tries of the ECO stage, all recorded here. Built with ``make
final-top`` on 10 to 12 threads, then ``signoff run signoff/ewu.toml
--record`` and ``make checks``.

Starts
======

The first start ran against the tile views of run 14's first rebuild and
was stopped when the tile was rebuilt again. The second start failed at the
clock stage. Its port-register balance hung a late group's registers on the
net above their leaf, which put 80 registers on one level-3 branch, and the
particle buffer whose clock was fed from that branch came out 200 ps late::

    [INFO RSZ-0046] Found 1426 endpoints with hold violations.
        final |  1 |  4847 |  0 | +0.5% | -12.146 | -543.012 | u_pbuf_0.u_macro/wd_in[65]
    [ERROR RSZ-0060] Max buffer count reached.

A late group now gets its own copy of its leaf fed from one level up
(commit fd173d3). Two other schemes were tried on the
same placement and dropped: copies fed from two levels up through delay
chains, in three rounds, drifted 90 ps later round by round, and a balance on
extracted wires in the ECO stage read the new nets without parasitics and
widened the spread (715 to 798 ps against 750 to 798 ps before it).

The third start went through. On placement estimates the clock stage brought
the 452 port registers from 739 to 860 ps down to 788 to 827 ps, and the
tiles' clock pins to 459 to 510 ps.

ECO stage
=========

The ECO's setup repair stopped at once, on a net whose global route no
longer reached one of its loads::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_feeder.vector_last\[8\]_reg/QN' and net '_01172_' ...: found route to 1 pins, expected 2

A fresh global route before the incremental session gave the same error,
and repair with no global routes crashed (signal 11). Repair by sizing and
pin swaps only (``-skip_buffering -skip_gate_cloning``) took the six
failing endpoints from -20.6 to +3.0 ps on estimated nets, and hold repair
added 276 buffers. The second detailed route took 24 minutes with 0
violations. Extracted again, the two worst endpoints came back at
-35.5 ps.

Sign-off
========

The port registers and the grid are closed. Sign-off reads:

::

    port_skew/func/SS/clk pass 0.031711 ns (at most 0.04715), u_port.state[91]_reg/CLK
        at 0.7504, mean 0.7187; 0 of 452 port registers over
    port_skew/func/TT/clk pass 0.023132 ns ...
    port_skew/func/FF/clk pass 0.021816 ns (at most 0.04715), reset_capture_n_reg/CLK ...
    drop/VDD: 1.30 % (9.1 mV), drop/VSS: 1.11 % (7.7 mV), at most 2.5

The IR figures are what run 16's model predicted (9.1 and 7.8 mV). The
``ir`` check itself failed only because the pending row of run 13 still
stood; the row is gone. ``checks/clock_tree.tcl`` puts the port registers
within 18.4 ps of their mean at SS (771 to 800 ps, arrivals with the late
derate), the tiles' pins within 32.4 ps (435 to 494 ps, over the 30 ps
target by 2.4 ps) and the latest register at 883 ps.

The port registers lie where the placer put them (``final.odb``): the
particle port's 205 at x = 14 to 112 um by the west pins, the reset capture
register beside ``rst_n``, the structure-factor stage's 260 at x = 392 to
428 um by the east pins, but the force stage's 228 along the spine at x = 160
to 388 um, beside the force drain. No placement region holds them yet.

Two new misses came with the new tree. Twelve ``hclk`` clock pins have a
181 ps edge at TT against 60 ps: the tree builder put the leaf buffer
``clkbuf_2_0_0_hclk_regs`` 142 um from two of its registers (``hresp_reg``
and ``hreadyout_reg``). And one data pin, ``_19443_/Y``, is at 0.3283 ns of
slew at SS against 0.32 ns after the ECO's second route.

Setup misses at SS in ``func`` on two clock gates of the register file::

    Startpoint: u_feeder.vector_last[3]_reg
    Endpoint: u_control.u_regs.u_configuration_gate.u_icg
         796.8  clock arrival at the launching register (late)
        1521.9  clock arrival at the gate, one period later (early: 578.9)
         -35.5  slack (VIOLATED)

The enable comes from the feeder's vector count through 16 cells of logic,
and the gate is clocked 218 ps ahead of the register that launches it: the
macro tree feeds the clock gates at the top of their gated trees, while the
feeder's registers hang at the bottom of the register tree. The two trees
share only the trunk (156 ps), so 5% of the rest on each side counts
against the path as well. Closing it needs the clock gate fed later in the
tree, with its gated registers, or the enable registered a cycle earlier.
Neither was tried in this session, and the row stands in
``signoff/pending``.

Figures
=======

=============================== ============ ============ ============
Figure                          Run 13       Run 17       Limit
=============================== ============ ============ ============
port registers                  1,251        452
port skew SS / TT / FF          92.3 / 83.4  31.7 / 23.1  47.15 ps
                                / 74.4 ps    / 21.8 ps
static drop VDD / VSS           4.0 / 3.4%   1.30 / 1.11% 2.5%
setup WNS at SS (func)          +8.1 ps      -35.5 ps     >= 0
hold WNS SS / FF                +14.6/+10.6  +21.1/+10.8  >= 0
clock-pin slew at TT            41.7 ps      181.3 ps     60 ps
std. cell area                  3,336 um2    3,597 um2
synthesized cells               15,164       16,143
power on the workload           188.9 mW     189.9 mW
DRC / LVS                       0 / pass     0 / pass
=============================== ============ ============ ============

First verdict: ``SIGNOFF FAIL ewu (not signed off): 25 passed; failed: ir,
slack, electrical; open: clocks``, with the pending list of run 13. With the
list brought up to date the run was repeated: ``SIGNOFF OPEN ewu (not
signed off): 26 passed; open: slack, clocks, electrical``. The unit took 51 minutes from the clock stage to
the failed ECO and 24 minutes for the ECO and final stages on 10 to 12
threads; sign-off took about 30 minutes on 7.

Not checked
===========

The flat timing of run 17 (with the recovered tiles, ``make checks``) misses
setup on the same two clock gates and hold by up to 13 ps on input paths,
whose budgets it counts from both levels' mean arrival (integration notes,
section Port budgets). The tiles keep their clk model of run 14, which is
now pessimistic: the unit drives each tile pin from a buffer 4 um away. No
run of ``make signoff`` from a clean checkout was made; every result comes
from make runs in one build folder, whose content-hashed stages stand for
it.

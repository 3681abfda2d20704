==============================================
Run 25: the unit's clock stage after run 24
==============================================

Run 24's unit failed sign-off on gated port registers moved off their
gates, a far clock leaf, two slow output nets and the goals (see run 24's
record). Run 25 tried the fixes of commits ``e1170b2`` to ``1ce9867`` on
run 24's placed unit and tile views, in a scratch build at 10 threads,
from the clock stage on.

The clock stage
===============

It took four tries of the stage alone, each on the same placement:

=============================================== ============ ==============
Clock stage                                     Port mean    Port registers
=============================================== ============ ==============
Run 24 (gated port registers on the branches)   610.8 ps     575.1-629.7
Gates of port registers on the branch end       612.5 ps     577.9-699.4
Only gates whose registers are all port ones    629.1 ps     579.5-698.3
Such gates ahead of the last branch buffer      606.1 ps     579.5-676.1
Gate copies, far buffers at the leaf's depth    606.2 ps     579.5-633.5
=============================================== ============ ==============

Figures at SS on placement estimates. On the branch end, the links that
align the branch's ten ungated registers also delayed the 104 gated ones
by about 90 ps. A gate that also clocks other registers took them all
onto the branch. A far-load buffer fed from the leaf's own net put the
reset capture register about 60 ps late. The last try's log::

    u_port.u_stage_data.u_gate.u_icg: 104 of 104 registers are west port registers, gate on the branch
    u_port.g_capture\[1\].u_record.u_gate.u_icg: 1 of 104 registers are west port registers, copied to the branch
    u_sums.g_capture\[3\].u_held.u_gate.u_icg: 1 of 128 registers are east port registers, copied to the branch
    far loads: 9 registers of clknet_1_1__leaf_u_control.u_ahb.u_response.gated_clk to a buffer at 27.0, 206.2 um
    port registers: 453, arrival 579.5 to 633.5 ps, mean 606.2 ps
    cts: ss setup WNS 10.0 ps, hold WNS 7.6 ps; ff hold WNS 4.5 ps
    grt: ss setup WNS 0.5 ps, hold WNS 28.5 ps; ff hold WNS 16.9 ps

Twelve far-load buffers were added, nine of them for AHB registers in the
west channel.

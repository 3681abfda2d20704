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

Routed
======

The unit went on from that clock stage through every layout stage with
the ECO and hold stage of ``a5875ba``::

    route: 0 violations
    eco start ss: setup WNS 14.2 ps, hold WNS 5.4 ps; ff hold WNS 5.0 ps
    eco: 4 repeaters from output870 to scan_out[0]
    eco: 3 repeaters from scan_output_8 to scan_out[8]
    eco: 4 repeaters from scan_output_9 to scan_out[9]
    eco: 370 cells added, resized or moved; 27754 nets routed again
    hold eco start ss: setup WNS 19.7 ps, hold WNS 28.3 ps; ff hold WNS 14.9 ps
    hold eco: paths from input ports taken
    hold eco: 0 endpoints within 8.0 ps
    final: ss setup WNS 19.7 ps, hold WNS 28.3 ps; ff hold WNS 14.9 ps

Sign-off was run on the closed unit for the groups that run 24 failed
(``--only equiv,clocks,electrical,slack,goals``), and
``checks/clock_tree.tcl`` on its final netlist and SPEF:

============================== ================== ==================
Figure                         Run 24             Run 25
============================== ================== ==================
Setup SS, sign-off             +1.0 ps            +19.7 ps
Hold FF, sign-off              +1.2 ps            +14.9 ps
Clock-pin edge TT              109.6 ps, 40 over  54.9 ps, 8 over
Output edges                   1.019 ns           all within 0.29 ns
Port skew SS / TT / FF (clk)   31.8 / 28.7 / 26.6 28.0 / 28.3 / 26.7
Port registers' mean, SS       594.9 ps           605.5 ps
Tiles' pins, SS                360.8-363.8 ps     363.9-376.7 ps
Latest register, SS            629.4 ps           650.9 ps
============================== ================== ==================

``electrical`` and ``slack`` passed, and the setup and hold goals with
them. ``clocks`` still failed::

    fail slew/func/TT: 54.904 ps (at most 54), u_control.request_address[7]_reg/CLK; 8 of 3915 pins over

and ``checks/clock_tree.tcl`` failed on the port registers' mean, 5.5 ps
over the 600 ps aimed at, with the reset capture register the latest at
630.1 ps. The first sign-off run could not judge equivalence, since the
scratch build held no synthesized netlist; it was run again on run 24's
(the same synthesis), where it passed (``PASS equiv 6 of 6 items``, the
copied clock gates included). The rest of sign-off, the Vt recovery and
the views were not run on this build.

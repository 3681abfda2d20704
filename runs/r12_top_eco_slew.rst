=================================================
Run 12: unit ECO with stronger drivers, sign-off
=================================================

Run 10's database was taken through the ECO stage again at commit 0786eb7,
then through the final stage, GDS and ``signoff run signoff/ewu.toml
--record``. The ECO now upsizes by two steps each buffer that drives a net
with a load over 90% of the slew limit (288 ps), since ``repair_design``
stops on the routed database (run 11), and repairs hold with a 20 ps margin
instead of 15.

============================== ============ =========== =========== ===========
Figure                         Run 10       Run 12      Limit       State
============================== ============ =========== =========== ===========
setup at SS                    +16.8 ps     +12.6 ps    >= 0        met
hold at SS / FF                -3.4 / -0.4  -4.6 / -1.2 >= 0        open
pins over the slew limit, SS   16           0           0           met
port skew at SS                93.2 ps      92.8 ps     47.15 ps    open
IR drop, VDD / VSS             4.0 / 3.4%   4.0 / 3.4%  2.5%        open
============================== ============ =========== =========== ===========

The sign-off run passed 25 checks, DRC (0) and LVS among them, with 188.9
mW on the workload at TT. It left ``slack``, ``clocks`` and ``ir`` open,
with the figures above.

The ECO upsized 62 buffers, among them ``place6896`` (BUFx10 to BUFx16f),
which drives the 116 loads that were over the limit, and added 300 hold
buffers. The second route took 25 minutes with 0 violations.

The one hold endpoint is the same as in run 10, ``hwdata[21]`` through its
port buffer ``input602`` straight into ``u_control.request_wdata[21]_reg``.
A hold repair tried afterwards in a scratch session on the final database
shows why the repair never holds on this path. It counts the path as
mended at +21.9 ps, but without a cell in it. The delay of the port's
modelled driver went from 14.8 to 31.5 ps and that of ``input602`` from
16.1 to 22.2 ps, on the estimated loads of the nets that it changed.
Routing and extraction take that back. The path needs a delay buffer in
front of the register (``insert_buffer -load_pins``). In the scratch session
one BUFx2 there gave +9.2 ps at FF before routing. Run in the ECO stage
ahead of hold repair, the same step stopped the session (an abort in
``sta::Path::prevArc``). It read the properties of paths from one
``find_timing_paths`` call after a second call had replaced them, so the
pins must be collected first. Run 13 does so.

The flat timing got worse on ``rst_n`` into ``u_sf_drain.sent[0]_reg``:
-15.3 ps in func and -21.7 ps in shift at SS, against -2.5 and -9.5 ps in
run 10, since its port buffers were among those upsized. Sign-off, which
takes the port budgets from the unit's own registers, has +16.4 ps of hold
on that path at SS in both modes; the flat check takes them from the mean
arrival of both levels' registers together.

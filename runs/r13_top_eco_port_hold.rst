==================================================
Run 13: unit ECO with delay buffers on port paths
==================================================

Run 12's one hold miss came from hold repair counting a path from an input
port as mended by delay on estimated port loads, which extraction takes back
(run 12). The ECO stage, at commit 3cf6f6f, now first puts a BUFx2 in front of
each register pin that a path from an input port reaches with less than
20 ps of hold at SS or FF and at least 100 ps of setup. It found 60 such
pins, among them ``u_control.request_wdata[21]_reg/D``, and hold repair then
added 258 buffers. The second route took about 25 minutes on 12 threads
with 0 violations.

============================== ============ =========== =========== ===========
Figure                         Run 12       Run 13      Limit       State
============================== ============ =========== =========== ===========
setup at SS                    +12.6 ps     +8.1 ps     >= 0        met
hold at SS / FF                -4.6 / -1.2  +14.6/+10.6 >= 0        met
pins over the slew limit, SS   0            0           0           met
port skew at SS                92.8 ps      92.3 ps     47.15 ps    open
IR drop, VDD / VSS             4.0 / 3.4%   4.0 / 3.4%  2.5%        open
============================== ============ =========== =========== ===========

Sign-off (``signoff run signoff/ewu.toml --record``) closes ``slack`` in
both modes at every corner. ``clocks`` and ``ir`` stay open with the
figures above, and the unit is not signed off.

The flat timing still misses hold on ``rst_n`` into
``u_sf_drain.sent[0]_reg`` (-17.3 ps in func, -23.8 ps in shift at SS).
Its port budgets come from the mean clock arrival of both levels'
registers together, while sign-off takes them from the unit's own and has
+16 ps there. It also misses by 1.0 ps at FF inside ``u_tile_3``
(``force_data[5]_reg`` to ``u_slots.force_total[104]_reg``). The tile
alone has at least +5.9 ps of hold at FF everywhere, so that path reads
about 7 ps worse flat, with the unit's clock tree and loads around it.

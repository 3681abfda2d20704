==============================================
Run 18: clock fixes in the unit's routed ECO
==============================================

Run 17 left the unit with three misses at sign-off, all in the clock tree or
just behind it: setup at SS on the enables of two register-file clock
gates, 181 ps of clock slew at TT on a few ``hclk`` pins, and one data pin
over the slew limit. The tiles' clock pins also spread 2.4 ps more than the
specification's target. Run 18 fixes them in the ECO stage, on the routed
database of run 17, with the same tile (run 14). The RTL, the floorplan
and every stage before the ECO are unchanged, so ``make final-top`` redid
only the ECO and final stages (8 threads), followed by ``signoff run
signoff/ewu.toml --record`` and ``make checks``.

Causes
======

The clock gates' enables come from ``u_feeder.vector_last``, which drives
comparators at both ends of the unit (the feeder, the wave sums and the
structure-factor drain). A clock gate is clocked one gated tree ahead of
its registers, about 120 ps at SS, and the gate's own setup is 73 ps::

         796.8  clock arrival at u_feeder.vector_last[3]_reg (late)
        1521.9  clock arrival at the gate, one period later (early: 578.9)
         -73.4  library setup time
         -35.5  slack (VIOLATED)

Only the nine ``vector_last`` registers launch failing or nearly failing
paths to the two gates (-35.5 to +23.4 ps), and the paths into them have
120 to 146 ps to spare. The slow ``hclk`` pins were ``hresp_reg``,
``hreadyout_reg`` and ``hrdata[21:19]_reg``, which the tree builder hung on
leaves 60 to 142 um away. The slow data pin was an inverter (``_19443_``,
INVx3) driving ``east_data[99]`` to four tiles, which the ECO's slew step
skipped because it swapped only buffers. ``u_tile_7``'s clock pin was
32.4 ps ahead of the pins' mean.

Fixes
=====

The ECO now starts with three clock fixes on the extracted wires
(``flow/ewu/eco_clock.tcl``), then repairs as before:

- the seven ``vector_last`` registers within 20 ps of failing get copies of
  their leaf buffers fed one level up, so they are clocked 70 to 72 ps
  earlier;
- registers over 60 um from their leaf at over 60 ps of slew at SS get a
  buffer of their own beside them, and a leaf whose loads are all that far
  is replaced by one;
- ``u_tile_7``'s pin gets one delay buffer ahead of its pin buffer, since
  setup through its outputs has 155 ps.

The slew step swaps inverters as well as buffers.

Tries
=====

The ECO took seven tries, each a full second route of the unit, on 8
threads (the seventh on 10). The seventh is run 18.

1. The list of cells to lock for legalization was taken after the clock
   fixes, so their new buffers stayed where they were made, on top of
   other cells. The route ended with two shorts, and the placement check
   stopped the stage::

       clkbuf_leaf_18_clk_regs (BUFx8_ASAP7_75t_R) overlaps clkbuf_enable_clkbuf_leaf_18_clk_regs
       [ERROR DPL-0033] detailed placement checks failed.

2. With the list taken first, the stage went through, with 0 router
   violations. Sign-off found setup, hold and the data slew met, but two
   new clock nets open, and a new clock slew miss::

       fail opens: 2 of 29550 signal nets open: clknet_far_clkbuf_2_0_0_hclk_regs (hreadyout_reg/CLK ...
       fail slew/func/TT: 116.43 ps (at most 60), reset_capture_n_reg/CLK; 4 of 3915 pins over

   The incremental global route had started after the two nets were made,
   so it gave them no guides and the detailed router no wires. The reset
   capture register's own leaf, made by the clock stage's port balance,
   stands 116 um from it, and its second route came out slower than the
   first (under 60 ps at SS before).
3. The global route now starts ahead of the clock fixes, and far loads
   count from 60 ps of slew at SS. The reset capture register was still
   left alone, since it is its leaf's only load, so this try was stopped
   before routing.
4. Such a leaf was moved beside its load instead. It routed with 0
   violations, but legalization left the leaf on top of the register
   (DPL-0033 again).
5. Such a leaf is replaced by a new buffer beside its loads, fed from its
   input. Sign-off passed everything but one port register::

       fail port_skew/func/SS/clk: 0.049043 ns (at most 0.04715), reset_capture_n_reg/CLK at 0.7635,
            mean 0.7145; 1 of 452 port registers over

   The whole 116 um wire now lay ahead of the new buffer.
6. The new buffer was fed a level further up. That hung the wire on a net
   of the upper tree and slowed everything below it::

       fail port_skew/func/SS/clk: 0.061179 ns (at most 0.04715), u_port.state[91]_reg/CLK at 0.7758,
            mean 0.7147; 52 of 452 port registers over
       fail hold/func/FF: -0.000908 ns (at least 0), read_buffer_reg/QN to u_pbuf_0.u_macro/ce_in

7. The new buffer is fed from the leaf's input again and stands halfway
   between the leaf and its loads, which about halves the wire's delay.

The flow's own final report loads both corners in one session, and there
the port budgets' reference pin is picked once. From the second try on it
was one of the ``vector_last`` registers, which the fix clocks early at SS
and whose place in the tree differs at FF, so the report showed input
paths 17 to 23 ps short of hold at FF. Sessions with one corner each, as
sign-off runs them, read hold met at both corners.

Results
=======

The seventh try took 18 minutes for the ECO and final stages, with 0
router violations. Sign-off with this round's pending list (run 18,
``signoff run signoff/ewu.toml --record``)::

    SIGNOFF PASS ewu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.007815 ns, u_tile_1/term_re[0] to u_tree.column_re[64]_reg/D
    hold/func/FF pass 0.007404 ns, u_feeder.s2_vector[14]_reg/QN to feed_vector[14]_reg/D
    port_skew/func/SS/clk pass 0.038868 ns (at most 0.04715), reset_capture_n_reg/CLK at 0.7525, mean 0.7136
    slew/func/TT pass 59.809 ps (at most 60), reset_capture_n_reg/CLK; 0 of 3915 pins over
    slew/func/SS pass 0 pins over; worst _14154_/Y 0.3115 ns (at most 0.32)

=============================== ============ ============ ============
Figure                          Run 17       Run 18       Limit
=============================== ============ ============ ============
setup WNS at SS (func)          -35.5 ps     +7.8 ps      >= 0
hold WNS SS / FF                +21.1/+10.8  +13.9/+7.4   >= 0
port skew SS / TT / FF          31.7 / 23.1  38.9 / 26.9  47.15 ps
                                / 21.8 ps    / 20.5 ps
clock-pin slew at TT            181.3 ps     59.8 ps      60 ps
data slew at SS                 0.3283 ns    0.3115 ns    0.32 ns
tiles' clock pins from mean, SS 32.4 ps      21.6 ps      30 ps
latest register, SS             882.9 ps     879.8 ps     900 ps
static drop VDD / VSS           1.30 / 1.11% 1.30 / 1.11% 2.5%
std. cell area                  3,597 um2    3,603 um2
power on the workload           189.9 mW     189.9 mW
DRC / LVS                       0 / pass     0 / pass
=============================== ============ ============ ============

The Vt recovery of the new unit (``make vt-top``) swapped 3,994 cells and
took SLVT from 6.7% to 0.9% and RVT from 83.8% to 96.3% of the unit's own
cells, and their TT leakage from 22.59 to 6.47 uW, with setup (+7.8 ps)
and hold (+13.9 / +7.4 ps) unchanged. Its sign-off (``signoff run
signoff/ewu_vt.toml --record``) gave ``SIGNOFF PASS ewu_vt: 30 passed``,
with ``frozen`` reporting 0 changes to placement, pins, clock tree and every
layer, and the leakage goal at 1.2967 mW (at most 1.32). The tile's
configurations were signed off again on this round's testbench, on the
databases of runs 14 and 15: ``SIGNOFF PASS ewu_tile: 27 passed`` and
``SIGNOFF PASS ewu_tile_vt: 28 passed``. ``make checks`` on the recovered
levels passed every check but flat timing (``checks/clock_tree.tcl``:
ports within 22.8 ps of their mean at SS, tiles' pins within 21.6 ps).
``make checks-selftest`` passed its nine self-tests, each check failing on
its broken input.

Not closed
==========

Flat timing still misses. Its setup miss moved: the clock-gate enables
pass, and the worst path now runs from ``east_rst_n_reg`` through
``u_tile_7``'s ``rst_n`` pin into its coefficient table, at -35.4 ps flat
against +67.9 ps in the unit's own timing with the tile's view. The east
reset net reaches four tiles' pins through one inverter (``_13836_``,
INVx5, swapped to RVT by the recovery), and flat timing shows its slow edge
costing the tiles' input buffers more than the view gives. Its hold misses
are the input paths of run 17, whose budgets it counts from another
reference (-10.5 ps in func, -18.1 ps in shift). Neither was worked on in
this run.

The second try's diagnostic sign-off and the fifth and sixth tries' are
kept only as the lines above. No ``make signoff`` from a clean checkout
was completed: one was started at commit fab0e6e and gave ``SIGNOFF PASS
ewu_tile`` on its own rebuilt tile, and was stopped in the unit's ECO stage
when the ECO changed.

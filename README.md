# Prinia-EWU

Prinia-EWU is the Ewald pair-force and structure-factor unit of a molecular
dynamics ASIC, built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.
Eight hardened tiles (`ewu_tile`) evaluate eight real-space pair forces a
cycle by quadratic interpolation of the erfc kernel, or the sine and cosine
terms of the wave-space structure factors on the same multipliers. The top
level (`ewu`) holds the particle port with two ping-pong particle buffers,
the feeder and broadcast, the reduction spine, eight wave-vector sum
memories, the force and structure-factor drains and an AHB-Lite control
port on its own clock.

![Unit after routing](doc/images/ewu_layout.png)

The closed unit after routing (run 38, drawn by `make pictures` from its final database):
eight tiles (green) in two rows around the spine, the particle buffers in
the west column and the sum memories in two east columns (purple), the
top's own cells in blue. `make pictures` draws it, the routed tile
(`doc/images/ewu_tile_layout.png`) and the unit's static IR drop map
(`doc/images/ewu_ir_map.png`, from run 38's sign-off of the closed unit).

## Status

**One `make signoff` from a clean checkout in an empty build folder ran at
commit `8770d40` (run 38, `runs/r38_one_pass.rst`).** The tile signs off;
the unit passes every sign-off item but the tool's `exceptions` row:

- `SIGNOFF PASS ewu_tile` (28 passed) and `SIGNOFF PASS ewu_tile_vt` (29
  passed);
- `SIGNOFF OPEN ewu` (29 passed) and `SIGNOFF OPEN ewu_vt` (30 passed),
  open on `exceptions` alone, which counts no path under the two crossing
  bounds of `scan_en` and is a `tool:` row in `signoff/pending`, with
  `checks/scan_enable.tcl` in its place (section Scan enable timing). The
  `rebuilt` items passed against the views that the run's first build
  committed (`8770d40`), and the clean build wrote them again byte for
  byte;
- every project check run by `make signoff` passed: flat timing on the
  closed and the recovered levels, the clock tree, frozen clock nets, the
  view check, `checks/scan_enable.tcl` at SS, FF and TT on both levels,
  latency, slot counts, four-state, cycles, reset copies, Vt mix, scan
  shift, and the floorplan checks of both levels.

Since the unit's verdict is SIGNOFF OPEN, not PASS, the unit is not signed
off in sign-off's terms; the one open item is the tool's.

| Figure (run 38) | Closed | Recovered | Target | Source |
|---|---|---|---|---|
| Unit setup at SS | +25.2 ps | +15.2 ps | +10 ps (goal) | sign-off |
| Unit hold, worst corner (FF) | +10.6 ps | +14.9 ps | +5 ps (goal) | sign-off |
| Unit data edge, worst | 0.279 ns at SS | 0.2833 ns at SS | 0.29 ns | flow session; sign-off |
| Unit clock-pin edge, TT | 45.8 ps | 45.8 ps | 54 ps | sign-off |
| Port registers' mean after `clk`, SS / TT / FF | | 578.3 / 435.4 / 350.7 ps | 600 / 460 / 375 ps | `checks/clock_tree.tcl` |
| Port registers' farthest from their mean, SS | | 29.4 ps | 35 ps | `checks/clock_tree.tcl` |
| Latest register, SS / TT / FF | | 636.2 / 475.2 / 380.6 ps | 680 / 520 / 435 ps | `checks/clock_tree.tcl` |
| Flat setup at SS; flat hold at FF | +25; +10 ps | +15; +10 ps | +10 ps | `checks/flat_timing.tcl` |
| Static IR drop, unit | 1.30% | 1.30% | 2.5% | sign-off |
| Unit power, TT workload | 183.8 mW | 181.7 mW | | sign-off |
| Unit Vt mix SLVT / RVT; leakage at TT 25 C | 8.0 / 78.3%; 28.65 uW | 0.6 / 96.0%; 5.62 uW | 25% / 30% (limits) | `checks/vt_mix.tcl` |
| Tile setup at SS; hold at FF | +14.7; +10.1 ps | +14.7; +10.1 ps | +10; +5 ps | sign-off |
| Tile Vt mix SLVT / RVT; leakage at TT 25 C | 11.4 / 83.8%; 42.77 uW | 1.2 / 91.9%; 9.71 uW | 25% / 30% (limits) | `checks/vt_mix.tcl` |

The closed unit's worst data edge is the port buffer input of `scan_in[2]`
(279.2 ps at SS), read in the flow's session on the final database; sign-off
lists only each corner's worst pin against its own limit, a clock pin
there. The recovered unit's is `east_data[30]_reg/D` at 0.2833 ns at SS
(sign-off).

Run 38 ran `make -j3 THREADS=4 RECORD=--record signoff` in a clean clone
started at `d97e8fb` and brought forward while it ran, each time before
make reached a stage whose inputs the new commits change: to `72e4c04`
(the Vt guard) during synthesis, to `4f9b26b` (the hold stage's slow-net
tree) before the unit's repair ECO, and to `8770d40` (the views and the
pending list) before the unit's sign-off. Every stage's inputs are those of
`8770d40`. The views were built first, from the same stage inputs, by the
run's first build: a copy of run 37's build folder run again from the hold
stage (`make handoff RUN="run 38, first build"`). The stages before the
hold stage are those of runs 36 and 37, which the clean build repeated:
the tile's final netlist and DEF are the same files, the unit's global
route and ECO logs print run 37's figures line for line, its hold stage
prints the first build's, and the recovered unit's views and Vt record are
the first build's, byte for byte. **Release 1.1 (`b722985`)
stays the last named release.** Release 1.2 is deferred (section Release
1.2). `signoff/pending` lists what is open at the head.

**Release 1.1 is commit `b722985`.** Run 28 (`runs/r28_release_1_1.rst`)
built it from a clean checkout with `make -j2 THREADS=4 RECORD=--record
signoff` and gave:

- `SIGNOFF PASS ewu_tile` (28 passed) and `SIGNOFF PASS ewu_tile_vt` (29
  passed);
- `SIGNOFF PASS ewu` (30 passed) and `SIGNOFF PASS ewu_vt`
  (31 passed), the lock check applying at both levels and the
  `rebuilt` items comparing the committed views in `views/` with the ones
  that the run built;
- every project check passing (`make checks`, the flat timing, clock tree,
  frozen clock nets and view checks among them), and the floorplan checks
  of both levels (`make check-tile check-top`, run by `make signoff`).

`signoff run --release` then passed on all four configurations in the same
folder (ewu_tile 29, ewu_tile_vt 30, ewu 31 and ewu_vt 32 items passed), and `make handoff RUN="run 28, release 1.1"`
built the views from it. `signoff/pending` is empty from the commit that
records the run on; at `b722985` it held only the project's own row
saying that release 1.1 was not yet named.

The clone was started at commit `9337f59` and brought forward to
`b722985` while it ran, each time before make reached a stage whose
inputs the new commits change: the hand-off SDC's order of derate lines
(`ccae568`, before the tile's views were written), the unit's views from
run 27 (`6d5c40b`; `views/` is no stage's input), and the project's checks
with the pending list (`b722985`, before the unit's sign-off).
Every stage's inputs are those of `b722985`. The tile's and the unit's
databases are the same, file for file, as run 27's, which built the same
stage inputs in another clone on this machine (both levels' final
databases, closed and recovered, and the unit's placed, routed and ECO
databases have the same checksums).

**Release 1.0 is commit `2aef75d`** and still builds from that commit: run
22 rebuilt `9a3f290` (release 1.0's flow, with later documents only) on
another machine and got the tile's sign-off figures of run 14 and the
unit's of the other host's clean build to the last digit. Run 20 was its
release build (`runs/r20_clean_signoff.rst`).

### Scan enable timing

The `shift` mode of both levels leaves `scan_en` free at 10 ns (before
commit `23d0eab` both sign-off modes held it by case analysis, and no
sign-off run timed a path from it). The unit gives it 20% of each clock's
period against that clock, so the SE pins and clock gate test enables of
each domain are timed against their own clock for setup and hold; the two
pairings across the clocks keep a crossing bound of one 10 ns shift cycle.
The flow's SDC times the `hclk` paths as it times the `clk` ones.
`checks/scan_enable.tcl` (`make checks`) reads the worst of these paths at
SS, FF and TT and fails where a pin is untimed or has negative slack; its
self-test holds `scan_en` at 1, as the old mode did, and then fails with 0
pins timed.

Sign-off's `exceptions` item counts no path under the two crossing bounds.
Its audit times with the exceptions held back, and there finds the `hclk`
endpoints for `-through scan_en -to hclk` and the `clk` endpoints for
`-from clk -through scan_en`, none of them a crossing, but nothing for
`-from clk -through scan_en -to hclk`; `-through` on the port buffer's input
or on the SE pins gave the same. OpenROAD with the SDC applied finds the
crossing paths (105 and 3,850 on run 36's unit). The item stays in
`signoff/pending` as the tool's, and `checks/scan_enable.tcl` times those
paths in its place.

Worst slack in `shift` of the paths from `scan_en`, from
`checks/scan_enable.tcl` on run 38's closed levels:

| Pins driven by `scan_en` | Setup SS | Hold SS | Hold FF | Hold TT |
|---|---|---|---|---|
| Tile, 4,416 flip-flops | +5,527.6 ps | +132.0 ps | +70.0 ps | +93.9 ps |
| Tile, 9 clock gates | +5,501.7 ps | +307.7 ps | +173.1 ps | +222.1 ps |
| Unit, `clk` flip-flops (chain 8) | +6,867.8 ps | +140.4 ps | +62.6 ps | +92.5 ps |
| Unit, `hclk` flip-flops (chain 9) | +6,879.3 ps | +293.7 ps | +158.3 ps | +212.7 ps |
| Unit, `clk` clock gates | +6,898.9 ps | +363.4 ps | +178.5 ps | +247.0 ps |
| Unit, `hclk` clock gates | +6,986.2 ps | +712.6 ps | +390.2 ps | +519.4 ps |
| Unit, the tiles' `scan_en` pins | +7,091.6 ps | +295.0 ps | +141.0 ps | +198.9 ps |
| Unit, across the clocks (bound 10 ns) | +6,372.4 ps | | | |

Every pin is timed against its own clock: 4,416 flip-flops and 9 gates in
the tile, 3,915 flip-flops, 32 gates and 8 tile pins in the unit. The
recovered levels read the same in the tile and more hold in the unit
(+77.3 ps at FF on `clk` flip-flops). The run record gives the recovered
unit's hold at FF.

### Release 1.2 (deferred)

Release 1.2 would add spare cells to both levels and ship version 2 of the
unit (`STATUS[5]` force saturated, `ID` version 2) as a metal-only change
of the recovered unit. It is deferred. What stands of it:

- **Spare cells** are part of the head's layout at both levels: 24 groups
  of 33 RVT cells (792 cells) in the unit and 20 (660 cells) in the tile,
  placed after the chains are stitched, all but the flops `dont_touch`,
  none in a chain and none swapped by the Vt recovery. The floorplan and
  scan checks hold them, and run 38's unit carries them.
- **Version 2** is `eco/force_saturated.patch` (RTL, model, interface
  specification and bench). `make eco-source` applies it to a copy and
  `make eco-synth` synthesizes that copy; `signoff/ewu_eco.toml` judges it.
  CI ran its design, bench (16 of 16), coverage (lines 100%, branches
  99.75%) and mutants (29 of 30 and 18 of 20), which passed, up to commit
  `e1656b2`; it no longer does.
- **The metal-only change** (`make eco-change`, `flow/eco/change.mk`,
  `eco/cone.py`, `eco/assign.py`, `flow/eco/change_*.tcl`,
  `flow/eco/route_held.tcl`) is outside `make signoff`, `make handoff` and
  CI, and runs only by name. It last ran whole at commit `6b32d0a`, on run
  32's recovered unit (run 34, `runs/r34_eco_on_run_32.rst`): 249 spares in
  21 groups, the changed netlist equal to the patched synthesis on 8,192
  random states, 422 nets routed with no router violation. It does not
  sign off there (`SIGNOFF FAIL ewu_eco`, 26 passed): sign-off's routing
  check found 101 corner-spacing violations between new and held wires,
  setup at SS was +8.9 ps and hold at FF +4.1 ps against the +10 and +5 ps
  goals. Run 35's fixes left the held routing at 7 violations
  (`runs/r35_eco_fix.rst`). It has not run on run 38's unit, whose spare
  places and routes differ.

### Release 1.1 against release 1.0

Release 1.1 (issue 15) builds the unit's clock distribution by plan in its
clock stage, rebuilds the tile's clock tree, sets the flow's own targets
inside sign-off's limits, and gives views that hold at the edges the level
above gives. Release 1.0's figures are run 20's (clean checkout of
`2aef75d`) unless the row names run 21 or 22; release 1.1's are run 28's.

| Figure | Release 1.0 | Release 1.1 | Flow's target | Source |
|---|---|---|---|---|
| Unit port registers' mean after `clk`, SS / TT / FF | 786.5 / 567.9 / 440.4 ps | 579.1 / 436.6 / 352.4 ps | 600 / 460 / 375 ps | `checks/clock_tree.tcl` |
| Same, sign-off (midway early to late), SS / TT / FF | 718.8 ps at SS | 541.8 / 407.2 / 329.1 ps | | sign-off |
| Unit latest register, SS / TT / FF | 886.7 / 629.1 / 481.6 ps | 636.2 / 487.3 / 405.1 ps | 680 / 520 / 435 ps | `checks/clock_tree.tcl` |
| Tiles' clock pins after `clk`, SS | 470.1 ps mean, within 24.7 ps | 385.9 to 394.3 ps, within 5.1 ps | | `checks/clock_tree.tcl` |
| Edge at a tile's clock pin, SS / TT / FF | 168 ps at worst (issue 15's reading) | 27.4 / 19.6 / 16.2 ps | | `checks/clock_tree.tcl` |
| Tile registers' mean after its pin, SS / TT / FF | 329.8 ps at SS (run 21's record) | 178.1 / 127.0 / 99.0 ps | | sign-off |
| Unit port skew, `clk`, SS / TT / FF | 39.5 / 29.8 / 24.3 ps | 31.7 / 27.8 / 26.5 ps | 47.15 ps (limit), 35 aimed at | sign-off |
| Unit port skew, `hclk`, SS / TT / FF | 33.7 ps at SS | 81.2 / 61.3 / 48.8 ps | 125 ps (limit) | sign-off |
| Tile clock skew; port skew SS / TT / FF | 45.7; 30.8 ps at SS | 18.9; 7.9 / 8.0 / 8.8 ps | 47.15 ps | sign-off |
| Unit clock-pin edge, TT | 59.5 ps | 47.6 ps (`east_vector[14]_reg`) | 54 ps | sign-off |
| Tile clock-pin edge, TT | 32.8 ps | 30.4 ps | 54 ps | sign-off |
| Unit data edge, closed / recovered, SS | 0.295 / 0.3199 ns | 0.2832 / 0.2888 ns | 0.29 ns | sign-off |
| Tile data edge, closed / recovered, SS / TT / FF | 0.256 / 0.280 ns at SS | 0.2651 / 0.2606 / 0.2709 and 0.2801 / 0.2677 / 0.2745 ns | 0.29 ns | sign-off |
| Unit clock tree power, TT workload | 3.29 mW (run 22) | 3.21 mW | | sign-off |
| Tile clock tree power, TT workload | 3.41 mW (run 22) | 2.65 mW | | sign-off |
| Unit setup at SS, closed / recovered | +22.2 / +10.0 ps | +38.7 / +10.0 ps | +10 ps | sign-off |
| Unit hold at SS, closed / recovered | not recorded | +29.9 / +32.8 ps | +5 ps | sign-off |
| Unit hold at FF, closed / recovered | +8.3 / +8.0 ps | +12.0 / +14.6 ps | +5 ps | sign-off |
| Tile setup at SS, closed / recovered | +8.5 / +8.5 ps | +19.1 / +10.0 ps | +10 ps | sign-off |
| Tile hold at SS; at FF, closed and recovered | +6.3 ps (FF, the worse) | +33.5; +11.1 ps | +5 ps | sign-off |
| Flat setup at SS, closed / recovered | +3 ps recovered | +34 / +10 ps | +10 ps | `checks/flat_timing.tcl` |
| Flat hold, worst of SS and FF, closed / recovered | +7 ps recovered | +11 / +11 ps (FF) | +10 ps | `checks/flat_timing.tcl` |
| Unit Vt mix SLVT / RVT, recovered | 0.7 / 96.5% | 0.5 / 96.4% | 25% / 30% (limits) | `checks/vt_mix.tcl` |
| Unit's own cells, leakage at TT 25 C, recovered | 6.06 uW | 5.41 uW | | `checks/vt_mix.tcl` |
| Tile Vt mix SLVT / RVT, recovered | 1.0 / 92.2% | 1.1 / 92.0% | 25% / 30% (limits) | `checks/vt_mix.tcl` |
| Tile leakage at TT 25 C, recovered | 8.99 uW | 9.27 uW | | `checks/vt_mix.tcl` |
| Unit power, TT workload, closed / recovered | 189.9 / 187.7 mW | 183.3 / 181.1 mW | | sign-off |
| Tile power, TT workload, closed / recovered | 13.85 / 13.59 mW | 13.07 / 12.81 mW | | sign-off |
| Views against netlists, worst difference SS / FF | not checked | tiles in the unit 2.70 / 3.50 ps; the unit's own view 0.29 / 0.13 ps; the tile's 0.18 / 0.16 ps | 5 ps | `checks/view_timing.tcl` |

The `hclk` port registers (the AHB slave's, 91 of them) now stand 81.2 ps
apart at SS against 33.7 ps in release 1.0, within `hclk`'s 125 ps limit
(5% of its 2.5 ns period); the flow aims only `clk`'s at 35 ps. The tile
pins' edge of release 1.0 is the 168 ps that issue 15 read on one pin
driven over 96 um of wire; release 1.0 did not measure the others.

What changed, by part, with the run that first measured each step, is in
`runs/runs.rst` and the records it names (runs 21 to 28). In short:

- the unit's clock stage builds a trunk from the west pin, a branch to
  each tile's pin with a buffer beside the pin, and branches of their own
  for the port registers and the reset capture register, and the ECO and
  hold stages leave the clock nets' connectivity, masters and places as
  the detailed route left them (`checks/clock_frozen.tcl`);
- the tile's clock tree is rebuilt, its registers 178 ps after the pin at
  SS instead of 330, and its SDC drives `clk` from a `BUFx6f` that bounds
  the unit's `BUFx12` beside each pin;
- the views carry a `max_transition` and `max_capacitance` on every pin,
  their checks hold over the edges at the pin (5 to 290 ps), and their
  clock arcs are characterised behind a `BUFx12` at the pin
  (`doc/integration.rst`, section Timing views);
- the flow's own targets (setup +10 ps, hold +5 ps, clock-pin edge 54 ps,
  data edge 0.29 ns) are sign-off goals and limits of both levels' sign-off
  configurations, and flat setup and hold of +10 ps are held by the flat
  timing check.

### Release 1.0 figures

Run 20's figures (clean checkout of `2aef75d`), against the targets as release 1.0 held them.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +8.5 ps, closed and recovered | run 20, sign-off | met |
| Hold at SS and FF, tile | >= 0 | +6.3 ps (FF, the worse), closed and recovered | run 20, sign-off | met |
| Core clock at SS, unit | 943 ps, slack >= 0 | +22.2 ps closed, +10.0 ps recovered | run 20, sign-off | met |
| Hold at SS and FF, unit | >= 0 | +8.3 ps closed, +8.0 ps recovered (FF, the worse) | run 20, sign-off | met |
| Flat timing, both levels | setup and hold >= 0 | setup +3 ps at SS, hold +7 ps at FF, on the recovered levels | run 20, `checks/flat_timing.tcl` | met, thin |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 (set in run 01) | run 20, sign-off | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 16,143 | run 20, sign-off | met |
| Tile outline | 7,810 to 7,968 um2, near square, 62% | 89.154 x 89.370 um (7,967.7 um2), 63.2% after routing | run 20, sign-off | met |
| Unit outline | 95,840 to 97,800 um2, 2:1 | 442.260 x 221.130 um (97,797 um2) | run 20, sign-off | met |
| Channels between tiles | <= 10 um | 4.32 um, the floorplan of run 04 | run 20, `make check-top` | met |
| Memory channels | >= 10 um | 11.61 um, the floorplan of run 04 | run 20, `make check-top` | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | run 20, `checks/latency` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | run 20, `checks/latency` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 (also at `SLOTS` 8 and 12) | run 20, bench `workload`, `checks/slot_counts` | met |
| Wave pass cycles | <= 16,448 | 16,422 (also at `SLOTS` 8 and 12) | run 20, bench `workload`, `checks/slot_counts` | met |
| Static IR drop, tile | <= 0.5% | 0.13% | run 20, sign-off | met |
| Static IR drop, unit | <= 2.5% | 1.30% VDD, 1.11% VSS | run 20, sign-off | met |
| DRC and LVS | clean | 0 violations and LVS passes at both levels, closed and recovered | run 20, sign-off | met |
| Routing layers | tile M1 to M5, unit M1 to M7 | tile M2 to M5, unit M2 to M7, 0 router violations | run 20, sign-off | met |
| Clock skew at port registers | 5% (47.15 ps) | tile 30.8 ps; unit 39.5 ps at SS (reset capture register), 29.8 at TT, 24.3 at FF | run 20, sign-off | met |
| Clock-pin slew at TT | 60 ps | tile 32.8 ps; unit 59.5 ps (`u_control.u_ahb.phase_write_reg`) | run 20, sign-off | met, thin at the unit |
| Slew | Liberty's limits (0.32 ns) | tile 0.256 ns closed, 0.280 ns recovered; unit 0.295 ns closed, 0.3199 ns recovered (`place5814/Y`) | run 20, sign-off | met, thin at the recovered unit |
| Unit clock tree | specification's targets | port registers within 20.7 ps of their mean at SS (target 40); tiles' pins within 24.7 ps (target 30); latest register 886.7 ps (target 900) | run 20, `checks/clock_tree.tcl` | met |
| Reset latency | specified | 2 cycles at the top, 4 in the tiles, in every cycle of 30 pulses | run 20, interface specification, bench, `checks/cycles` | met |
| Scan chains | 4 (tile), 10 (unit) | shift correctly through all on the recovered netlists, lengths 1,104 and 4,416 x 8, 3,813, 102 | run 20, `checks/scan_shift` | met |
| Four-state reset | no unknown control output | 0 of 1,155 samples, RTL and netlists | run 20, `checks/four_state` | met |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 1.0% / 92.2%, unit 0.7% / 96.5% after recovery (11.7 / 83.5% and 6.7 / 83.8% closed) | run 20, `checks/vt_mix.tcl` | met |
| TT 25 C leakage, standard cells | recorded, lower after recovery | tile 42.63 -> 8.99 uW; unit's own cells 22.70 -> 6.06 uW | run 20, `checks/vt_mix.tcl` | met |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 18/20 | run 20, sign-off | met |
| Coverage | 90% lines and branches | tile 100% / 100%; unit 100% / 99.75% | run 20, sign-off | met |
| Power on the workload | recorded | tile 13.85 mW closed, 13.59 mW recovered; unit 189.9 mW closed, 187.7 mW recovered, with its tiles and memories | run 20, sign-off | |

The mutants that survive at either level change no port under legal
stimulus; the specification's section Surviving mutants gives the reason
for each.

## Using the repository

The test command is

    make ci

which runs the reference model's self-test, checks that the committed test
cases and IR feed points are what their generators write, checks the reset
and job-end cycles inside the unit (`checks/cycles`), runs `signoff` on the
bench, coverage and mutants of both levels, takes the tile through
placement with its floorplan and scan checks, synthesizes the unit, and
runs the early sign-off check of each level. `.ci/run` calls it on a clean
clone.

Other targets: `make final-tile`, `make final-top` and the other stage
targets (build a level through a stage, with a saved database after each;
the unit's last stages are `route-top`, `eco-top`, `hold-top` and
`final-top`), `make vt-tile` and `make vt-top` (the Vt recovery ECO on copies of the closed
databases, with the recovered levels' views), `make signoff` (both levels
from a clean checkout through sign-off, closed and recovered, and the
project's own checks on the recovered level, then the floorplan checks
of both levels), `make handoff RUN=...` (GDS,
LEF, Liberty and SPEF at SS, FF and TT, netlist and flat SDC of each mode of
both recovered levels in `build/handoff`, with a manifest of commit, run and
checksums, and the LEF, Liberty and SDC also in `views/`, which the sign-off
configurations compare with each build),
`make checks` and `make checks-selftest` (the project's own
checks, and each of them on a broken input), `make pictures`. The layout
stages run at the thread counts pinned in the Makefile (4 for the tile, 10
for the unit). In run 28, the release build, `make -j2 THREADS=4 RECORD=--record
signoff` from a clean checkout took just under five hours on this
machine: the tile 50 minutes to its views, the unit 1 h 40 min from its
floorplan to its final database (its detailed route 26 minutes, its ECO
30, its hold stage 27), both Vt recoveries about 10 minutes each, each
sign-off run 45 to 55 minutes at `-j 4`, and the checks about 50 minutes,
most of it the view check. The tile's sign-off and Vt recovery held both
job slots for about 20 minutes while the unit's floorplan waited. The
`--release` runs take as long as the record runs.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the
pictures) and Python 3. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`; run-time copies go under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design specification, the interface specification, the integration notes, the design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memory and clock-gate simulation models |
| `model/` | the bit-exact Python model and the generator of the sine and cosine tables |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `constraints/` | SDC for each level and mode |
| `eco/` | version 2 of the unit as a patch to the RTL, model, interface specification and bench, with the generator of the patched copy's design description |
| `flow/` | the Tcl flow: a shared library, each level's setup, floorplan, grid, clock, spare-cell and ECO files, and the Vt recovery ECO with the make file of version 2's copy (`flow/eco/`) |
| `checks/` | the project's own checks beyond sign-off |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list and the generator of the IR feed points |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the hand-off views of both recovered levels (LEF, Liberty at SS, FF and TT, SDC of each mode), generated by `make handoff` and compared by each sign-off configuration with its build |

## Open items

`signoff/pending` lists what is open at the head. These stay open, each
with its figure:

- **Sign-off's `exceptions` item** counts no path under the two crossing
  bounds of `scan_en` (section Scan enable timing); a `tool:` row, with
  `checks/scan_enable.tcl` in its place.
- **The repair ECO's hold repair** (OpenROAD's `repair_timing -hold`)
  times the output net of each buffer that it adds without wires, so it
  spends setup that routing takes back. Giving the session placement
  estimates under the SPEF stopped `insert_buffer` with EST-0104 or
  crashed `est::estimate_parasitic_net` (OpenROAD 26Q2, run 37's trials).
  The hold stage takes such buffers out where setup needs it, on the
  ECO's extracted routes.
- **Nets driven by input ports.** The hold stage buffers a slow net as a
  tree only where a cell drives it. A port's own net keeps the SDC's
  driving cell: in run 38 `scan_in[2]`'s port buffer input reads 279.2 ps
  at SS in the flow's session, under 0.29 ns but over the stage's 261 ps.
- **Recovered data edges.** The Vt recovery lets a swapped driver's net
  reach the 0.29 ns limit itself, not the ECO's 261 ps: run 38's recovered
  unit has `east_data[30]_reg/D` at 0.2833 ns at SS.
- **Release 1.2** is deferred: the ECO'd unit has not signed off (section
  Release 1.2), and its stage has not run on run 38's unit.
- **Tile alone against flat.** The tile's worst paths read the same flat
  and alone within 0.02 ps (run 24), but for hold between branches that
  part at the `clk` pin, which the tile alone reads 2.7 ps worse at SS
  (33.54 against 36.13 ps), since the `BUFx6f` that bounds the unit's pin
  buffer gets no reconvergence credit for its early and late delays. Issue
  15 asks for 2 ps. The miss is on the pessimistic side, on a path with
  33 ps of margin.
- **The ECO's port budgets.** The ECO's sessions hold SS and FF at once
  and count the port budgets from one register nearest both means, since
  OpenSTA keeps one reference pin for a port and clock edge (the
  specification, section Clock tree); sign-off takes one register
  a corner. The hold stage therefore adds that register's largest offset
  from a corner's mean to its margin on paths from input ports (run 38:
  `hclk`'s register 5.8 ps off at FF, so 17.8 ps). Sign-off's worst input
  hold in run 38 is +10.6 ps at FF (`hwdata[1]`), the unit's worst hold.
- **Clock nets after the ECO.** The ECO routes every wire again, the clock
  nets' too; `checks/clock_frozen.tcl` compares the clock nets'
  connectivity, masters and places between the detailed route's database
  and the final ones, not their wires.
- **A slow clock-gate input.** Release 1.1's closed unit has a 0.2832 ns
  edge at SS on `u_sums.g_capture[3].u_held.u_gate.u_icg/CLK` (run 28),
  since one tap drove ten gates' `CLK` pins. The head's clock stage puts a
  buffer beside every gate, and the clock tree check holds each gate to
  54 ps at TT. On release 1.1's routed unit (run 29) the check fails with
  13 of 32 gates over 54 ps (277.1 ps at worst); on run 33's trial unit,
  routed with the head's structure, the worst gate edge was 37.5 ps at TT.
  On run 38's routed unit every gate's `CLK` edge is at most 18.8 ps at
  TT.
- **Force output stage placement (review finding N8).** The 112
  `force_data` registers are placed by timing, not by their pins: in run
  29's routed unit (release 1.1's flow) they stand at x = 390 to 407 um,
  45.7 to 109.6 um from their port pins (median 63.6 um), and the force
  ports' skew and budgets are met (port skew 31.7 ps at SS, run 28). A
  placement region for the stage made global placement diverge, and moving
  its registers by their pins left setup at -215 ps (run 23), so the stage
  is left where placement puts it.
- **Legalizer record.** `legalize_changed` in the flow's library locks a
  cell whose master is unchanged even where a stage moved it; the unit ECO
  passes it only unmoved cells (commit `ad898c7`), and the library
  procedure itself is left as it is until the tile is rebuilt anyway, since
  the tile's route stage hashes it.
- **Other hosts.** Run 22 compared the tile through detailed route only on
  another host. Runs 27 and 28 repeat each other on this machine, in clones
  at paths of the same length, and run 29 rebuilt every view of release
  1.1 at a path of another length. Nothing was rebuilt on another host.
- **Shift mode in the flow's own sessions.** The kit's clock gates carry a
  `when` condition on `CLK` to `GCLK` under which OpenSTA 3.1.0 stops the
  clock at every gate once `scan_en` is set. Sign-off and the Vt recovery
  read copies without it, and since commit `b221781` so do the project's
  STA checks; before that the flat check's shift sessions timed no gated
  register (run 27). The layout stages time func mode only.

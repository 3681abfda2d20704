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

The unit after routing (run 27, the clean-checkout build of the head):
eight tiles (green) in two rows around the spine, the particle buffers in
the west column and the sum memories in two east columns (purple), the
top's own cells in blue. `make pictures` draws it, the routed tile
(`doc/images/ewu_tile_layout.png`) and the unit's static IR drop map
(`doc/images/ewu_ir_map.png`).

## Status

**The head of main is not signed off at the unit; its tile is.** The head
carries the work toward release 1.1 (a clock distribution that the unit's
clock stage builds by plan, a faster tile clock tree, the flow's own timing
targets, views that the chip can time against, and a placement that does
not depend on the checkout's path). Run 27 built it from a clean checkout
(commit `6298d2f`, brought forward to `ff9f293` by commits that change only
the views, documents and the unit's ECO and hold stages):

- `SIGNOFF PASS ewu_tile` and `SIGNOFF PASS ewu_tile_vt`, each with
  `--record` and then with `--release` (29 and 30 items passed, the lock
  check among them), against the recovered tile's views committed in
  `views/ewu_tile` from that build (commit `4091f91`). No later commit
  changes an input of the tile's stages.
- The unit's ECO failed its placement check on a port buffer that it had
  moved off the sites, and after that fix (`ad898c7`) its hold stage read
  -28.4 ps of setup at SS into a particle buffer's address, behind hold
  buffers that the ECO had added. The hold stage now takes such buffers out
  (`ff9f293`), and make redid only that stage and those after it. Both
  unit configurations then gave `SIGNOFF OPEN`, with every item passed
  (29 for `ewu`, 30 for `ewu_vt`, DRC, LVS, the goals and the lock check
  among them) but `rebuilt`: the unit's views did not build (Open items),
  so none are committed to compare with.
- The project's checks (`make checks`) passed on the recovered levels but
  for flat timing, whose hold at FF in shift mode is +8 and +9 ps against
  the flow's +10 ps, and the view check, which needs the unit's views.

Release 1.1 is not named: the unit needs its views, and then a release run
of both its configurations.

**Release 1.0 is commit `2aef75d`** and still builds from that commit: run
22 rebuilt `9a3f290` (release 1.0's flow, with later documents only) on
another machine and got the tile's sign-off figures of run 14 and the
unit's of the other host's clean build to the last digit.

Release 1.0: `make -j3 THREADS=4
RECORD=--record signoff` in a fresh clone (run 20) built both levels from
RTL to GDS, ran their Vt recovery, and gave:

- `SIGNOFF PASS ewu_tile` (27 passed) and `SIGNOFF PASS ewu_tile_vt` (28
  passed);
- `SIGNOFF PASS ewu` (29 passed) and `SIGNOFF PASS ewu_vt` (30 passed);
- every project check passing on the recovered levels (`make checks`,
  run by `make signoff`), flat timing and the clock tree among them, and
  the floorplan checks of both levels (utilization, outlines, channels and
  scan stitching; `make check-tile check-top`, run afterwards in the same
  folder, since `make signoff` did not yet include them).

`signoff run --release` then passed on all four configurations in the
same folder (ewu_tile 28, ewu_tile_vt 29, ewu 30 and ewu_vt 31 items
passed), and `make handoff RUN="run 20, clean checkout"` built the views
from it. `signoff/pending` is empty. The run's record is
`runs/r20_clean_signoff.rst`.

The clone was started at commit `3244344` and brought forward to
`2aef75d` while it ran, each time before make reached a stage whose inputs
the new commits change (the unit's ECO, its hold stage and the pending
list). It was stopped twice and restarted at the unit's ECO (for a setup
miss that the first ECO left, and then for a wrong figure that the fixed
ECO printed); make redid only the stages whose
inputs had changed, so every stage's inputs are those of `2aef75d`. A second clean run
in a folder of the same path length repeated the first bit for bit (the
tile and the unit up to its detailed route had the same checksums as run
19's clean run). In a folder whose path has another length it does not:
run 22 found that release 1.0's placement step `optimize_mirroring`
mirrors one tile cell more or less with the path's length, and every later
stage differs. Such builds moved the tile's setup by 1.4 ps and the unit's
by 16.1 ps (+22.2 ps in run 20, +6.1 ps on another host). The head no
longer runs that step, and its routed tile is the same at both path
lengths (run 22).

Every figure below comes from run 20's clean checkout (commit `2aef75d`)
unless its row names another run. The memories have typical-only timing
views, so every figure on their paths, the unit's power and IR drop
included, is an estimate with a 10% derate. The main build folder's
databases of runs 14 to 19 differ from the release: run 14 built the tile
at other thread counts.

### Release 1.0 figures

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

### Toward release 1.1

Release 1.1 (issue 15) rebuilds the clock distribution at both levels,
sets the flow's own timing targets inside sign-off's limits, and makes the
views hold at the edges the level above gives.

Run 27 (`runs/r27_clean_release.rst`) is the latest build of the head from
a clean checkout. Its figures against release 1.0's:

| Figure | Release 1.0 (run 20, or run 22 where named) | Run 27 | Source |
|---|---|---|---|
| Tile setup SS / hold FF, closed | +8.5 / +6.3 ps | +19.1 / +11.1 ps | sign-off |
| Tile setup SS / hold FF, recovered | +8.5 / +6.3 ps | +10.0 / +11.1 ps | sign-off |
| Tile clock skew; port skew SS; clock-pin edge TT | 45.7; 30.8; 32.8 ps | 18.9; 7.9; 30.4 ps | sign-off |
| Tile registers' mean after its pin, SS / TT / FF | 329.8 ps at SS (run 21's record) | 178.1 / 127.0 / 99.0 ps | sign-off |
| Tile clock tree power, TT workload | 3.41 mW (run 22) | 2.65 mW | sign-off |
| Tile power, TT workload, closed / recovered | 13.85 / 13.59 mW | 13.07 / 12.81 mW | sign-off |
| Tile data edge, recovered, SS | 0.280 ns | 0.2801 ns | sign-off |
| Unit setup SS / hold FF, closed | +22.2 / +8.3 ps | +38.7 / +12.0 ps | sign-off |
| Unit setup SS / hold FF, recovered | +10.0 / +8.0 ps | +10.0 / +14.6 ps | sign-off |
| Unit port skew (clk) SS / TT / FF | 39.5 / 29.8 / 24.3 ps | 31.7 / 27.8 / 26.5 ps | sign-off |
| Unit clock-pin edge TT | 59.5 ps | 47.6 ps (`east_vector[14]_reg`) | sign-off |
| Unit data edge, recovered, SS | 0.3199 ns | 0.2888 ns (`east_data[81]_reg/D`) | sign-off |
| Unit clock tree power, TT workload | 3.29 mW (run 22) | 3.21 mW | sign-off |
| Unit power, TT workload, closed / recovered | 189.9 / 187.7 mW | 183.3 / 181.1 mW | sign-off |
| Unit Vt mix SLVT / RVT; own leakage at TT | 0.7 / 96.5%; 6.06 uW | 0.5 / 96.4%; 5.41 uW | `checks/vt_mix.tcl` |
| Port registers' mean at SS / TT / FF | 786.5 / 567.9 / 440.4 ps | 579.1 / 436.6 / 352.4 ps | `checks/clock_tree.tcl` |
| Latest register SS / TT / FF | 886.7 / 629.1 / 481.6 ps | 636.2 / 487.3 / 405.1 ps | `checks/clock_tree.tcl` |
| Tiles' pins, farthest from their mean, SS | 24.7 ps | 5.1 ps | `checks/clock_tree.tcl` |
| Edge at a tile's clock pin SS / TT / FF | | 27.4 / 19.6 / 16.2 ps | `checks/clock_tree.tcl` |
| Flat setup SS / hold FF, recovered | +3 / +7 ps | +10 / +9 ps (hold in shift mode) | `checks/flat_timing.tcl` |

Earlier steps, each with the run that measured it:

| Part | Before | After | Run | State |
|---|---|---|---|---|
| Tile: registers' mean arrival after the pin at SS | 329.8 ps | 180.8 ps | 21, routed tile | built |
| Tile: view insertion at SS, rise / fall | 254.9 / 286.0 ps | 177.4 / 183.0 ps | 21 | built |
| Tile: clock skew; port skew | 45.7; 30.6 ps | 17.5; 9.2 ps | 21, `--only timing` | built |
| Tile: clock-pin edge at TT | 32.4 ps | 24.0 ps | 21 | built |
| Tile: setup SS; hold FF | +9.9; +5.8 ps | +13.1; +5.2 ps | 21, `--only timing` | meets +10 / +5 |
| Tile: clock pin model | HB1xp67 | BUFx6f, bounding the unit's BUFx12 beside the pin | 21 | built, not measured on the routed unit |
| Tile: full sign-off, closed | PASS, setup +9.9, hold +5.8 ps (run 22) | PASS (27 items), setup +19.1, hold +6.9 ps | 23 | signed off without the 290 ps edge limit and the goals, added later |
| Tile: clock tree power at TT on the workload | 3.41 mW (run 22) | 2.70 mW | 23, sign-off | |
| Tile: power at TT on the workload | 13.86 mW (run 22) | 13.10 mW | 23, sign-off | |
| Tile: clock-pin edge at TT; clock skew; port skew | 32.4; 45.7; 30.6 ps (run 22) | 29.1; 17.0; 8.5 ps | 23, sign-off | |
| Unit: port registers' mean at SS, placement estimates | 804.4 ps | 649.1 ps | 23 trials, release 1.0's placement | clock stage only |
| Unit: tiles' pins at SS, placement estimates | 458.9 to 509.6 ps | 381.4 to 383.0 ps | 23 trials | clock stage only |
| Unit: setup / hold at SS after the tree | -8.7 / +5.7 ps | +1.3 / +5.1 ps | 23 trials | clock stage only |
| Unit: setup SS / hold FF at global route | +0.3 / -18.4 ps | -5.2 / +18.0 ps | 23 trials | before the ECO |
| Placement against the checkout's path | mirrors 8,097 or 8,098 cells | routed tile DEF the same at both lengths | 22 | tile through route |

Run 24 (`runs/r24_head_clean_build.rst`) is the first `make -j3 THREADS=4
RECORD=--record signoff` of the head from a clean checkout. It started at
`939e541` and was brought forward to `68d3bb3` while it ran, each time
before make reached a stage whose inputs the new commits change, after
three stops: the pending list's reasons for the recovered levels were too
short for sign-off, the tree builder's latency buffers for hclk could not
be legalized on a tile's edge, and the view generator stopped on the
unit's clk pin. Its figures:

| Figure | Release 1.0 (run 20, or run 22 where named) | Run 24 | Source |
|---|---|---|---|
| Tile setup SS / hold FF, closed | +8.5 / +6.3 ps | +19.1 / +11.1 ps | sign-off |
| Tile setup SS / hold FF, recovered | +8.5 / +6.3 ps | +10.0 / +11.1 ps | sign-off |
| Tile clock skew; port skew SS; clock-pin edge TT | 45.7; 30.8; 32.8 ps | 18.9; 7.9; 30.4 ps | sign-off |
| Tile clock tree power, TT workload | 3.41 mW (run 22) | 2.65 mW | sign-off |
| Tile power, TT workload, closed / recovered | 13.85 / 13.59 mW | 13.07 / 12.81 mW | sign-off |
| Tile leakage, recovered | 8.99 uW | 9.8 uW | sign-off |
| Unit setup SS / hold FF, closed | +22.2 / +8.3 ps | +1.0 / +1.2 ps | sign-off, under the goals |
| Unit port skew SS / TT / FF | 39.5 / 29.8 / 24.3 ps | 31.8 / 28.7 / 26.6 ps | sign-off |
| Unit clock-pin edge TT | 59.5 ps | 109.6 ps (`hrdata[18]_reg`) | sign-off, over 54 |
| Unit clock tree power, TT workload | 3.29 mW (run 22) | 3.43 mW | sign-off |
| Unit power, TT workload, closed / recovered | 189.9 / 187.7 mW | 183.7 / 181.5 mW | sign-off |
| Port registers' mean at SS | 786.5 ps | 594.9 ps | `checks/clock_tree.tcl` |
| Latest register SS / TT / FF | 886.7 ps / - / - | 629.4 / 476.2 / 390.1 ps | `checks/clock_tree.tcl` |
| Tiles' pins SS | within 24.7 ps | 360.8 to 363.8 ps | `checks/clock_tree.tcl` |
| Edge at a tile's clock pin SS / TT / FF | | 27.4 / 19.7 / 16.2 ps | `checks/clock_tree.tcl` |

The unit's misses were the clock stage hanging 106 gated port registers on
the ungated port branches (equivalence), a leaf 81 um from the AHB read
data registers (the 109.6 ps edge), scan outputs driven over 330 um of
wire (1.02 ns at `scan_out[9]`), and an ECO setup margin of 5 ps and a hold
stage that left input-port paths alone (the goals). Main now keeps port
registers behind their gates, splits far loads in the clock stage, repeats
far outputs in the ECO, repairs setup with a 15 ps margin and mends
input-port hold paths in the hold stage.

Run 25 (`runs/r25_unit_clock_fixes.rst`) tried those fixes on run 24's
placed unit in a scratch build. The clock stage kept every port register
behind its gate and gave the port registers 579.5 to 633.5 ps at SS on
placement estimates (mean 606.2 ps), and global routing ended at +0.5 ps
of setup at SS and +16.9 ps of hold at FF with no overflow. Routed, with
the new ECO and hold stage, the closed unit passed sign-off's equivalence
check, and its timing groups gave setup +19.7 ps at SS and hold +14.9 ps at FF (goals met), port skew
28.0, 28.3 and 26.7 ps at SS, TT and FF, every output edge within 0.29 ns,
and a clock-pin edge of 54.9 ps at TT on 8 AHB registers, 0.9 ps over the
limit. The port registers' mean came out at 605.5 ps at SS, 5.5 ps over
the 600 ps aimed at. The rest of sign-off, the Vt recovery and the views
were not run on it.

Run 23 built the merged work from a clean checkout of commit
`9cc0da8`, before the new views, the 290 ps edge limit and the goals were
merged. The tile signed
off (figures above). The unit, with its clock pin on the spine's middle
line, reached global routing only, with these results at SS on placement
estimates:

- A placement region for the force output stage made global placement
  diverge (GPL-0304), and moving its registers by their pins instead left
  setup at -215 ps after placement, from `u_force_drain.taken_reg` to the
  feeder across the die. Main leaves that stage where placement puts it.
- After the tree the port registers' mean was 657.5 ps (453 registers
  within 650.1 to 716.3 ps) against the tiles' registers at 625 ps, and
  setup was -36.0 ps into the configuration clock gate's enable from
  `u_feeder.vector_last[6]_reg`, the path that release 1.0's ECO met by
  clocking its launching registers early, and -31.9 ps into the sum
  memories.

Global routing of that build, with the force stage still moved, ended at
-69.4 ps of setup at SS and +13.6 ps of hold at FF. The new views and
their check, the ECO without clock edits and the goals have not been run
on the head's unit.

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
configurations compare with each build), `make checks` and `make checks-selftest` (the project's own
checks, and each of them on a broken input), `make pictures`. The layout
stages run at the thread counts pinned in the Makefile (4 for the tile, 10
for the unit). The unit takes about 80 minutes from placement to GDS, most
of it in hold repair and the detailed routes (its ECO stage about 20
minutes, its hold stage 25 when it adds buffers), its Vt recovery about 10
minutes, and each of its sign-off runs about 30 minutes on 6. A whole
`make -j3 THREADS=4 RECORD=--record signoff` from a clean checkout takes
about three hours. In run 20 the tile took 38 minutes to its views, and
the unit 49 minutes from its floorplan to its detailed route; that run was
then stopped and restarted at the unit's ECO, and the restart took 1 h 43
min through the ECO (about 22 minutes), the hold stage (about 25), all four
sign-off runs, both Vt recoveries and the checks.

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
| `flow/` | the Tcl flow: a shared library, each level's setup, floorplan, grid, clock and ECO files, and the Vt recovery ECO (`flow/eco/`) |
| `checks/` | the project's own checks beyond sign-off |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list and the generator of the IR feed points |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Release 1.0 has nothing pending at sign-off. On the head, these stay open
(`signoff/pending` lists those that sign-off or a project check fails, with
their figures):

- **The unit's views did not build in run 27.** The Liberty generator's
  guard, that its own late clock-to-output is not below
  `write_timing_model`'s, stopped on `scan_out[8]` and `scan_out[9]` at SS,
  the two outputs whose last stages are the ECO's repeaters (3 and 4
  BUFx4): 5 to 10 ps under it at 23 fF and up to 100 ps under it at
  92 fF, growing with the load. Every other output of the unit, and every
  pin of the tile, keeps the guard. Which of the two is right on such a
  chain was not found. So the unit's views are not committed, its
  `rebuilt` items stay pending, and the view check could not time the unit
  with its own view.
- **The unit has not signed off on the head.** Run 27's unit passed every
  sign-off item but `rebuilt` (the missing views); no `--release` run of
  the unit has been made.
- **A slow clock-gate input.** Run 27's closed unit has a 0.2832 ns edge
  at SS on `u_sums.g_capture[3].u_held.u_gate.u_icg/CLK`, the gate whose
  one port register the clock stage copied to the east branch. It passes
  sign-off (under 0.29 ns; the clock-pin edge limit counts registers), but
  a clock gate should not see such an edge; not yet looked into.
- **Flat hold in shift mode.** Flat timing on run 27's levels gave hold
  at FF in shift mode of +8 ps (closed) and +9 ps (recovered) against the
  flow's +10 ps; func mode met it. The path was not read yet.
- **Release 1.1 is not named.** The tile's two configurations passed with
  `--release` on run 27's build; the unit's need its views and a passing
  sign-off first.
- **The ECO's port budgets.** The ECO's session holds SS and FF at once
  and counts the port budgets from one register nearest both means (run
  27: the `hclk` register 6.1 ps from the mean at SS and 0.1 ps at FF, so
  the hold stage left paths from input ports to the ECO's own delay
  buffers). OpenSTA keeps one reference pin for a port and clock edge, so
  one register a corner is not possible in one session (the specification,
  section Clock distribution).
- **The ECO's hold repair** times the nets of its new buffers without
  wires, so it spends setup that routing takes back; the hold stage now
  takes out such buffers where hold keeps its margin (run 27, commit
  `ff9f293`), but the cause stays in the ECO.
- **Tile alone against flat.** The tile's worst paths read the same flat
  and alone within 0.02 ps (run 24), but for hold between branches that
  part at the `clk` pin, which the tile alone reads 2.7 ps worse at SS
  (33.54 against 36.13 ps), since the BUFx6f that bounds the unit's pin
  buffer gets no reconvergence credit for its early and late delays. The
  issue asks for 2 ps.
- **Clock nets after the ECO.** The ECO routes every wire again, the clock
  nets' too; `checks/clock_frozen.tcl` compares connectivity, masters and
  places, not wires.
- **Legalizer record.** `legalize_changed` in the flow's library locks a
  cell whose master is unchanged even where a stage moved it; the unit ECO
  now passes it only unmoved cells (commit `ad898c7`), and the library
  procedure itself is left as it is until the tile is rebuilt anyway, since
  the tile's route stage hashes it.
- **Other hosts.** Run 22 compared the tile through detailed route only;
  the tile's final database, its views and the unit were not compared
  between paths or hosts.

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

![Unit after placement](doc/images/ewu_layout.png)

The unit after placement (run 04): eight tiles (green) in two rows around
the spine, the particle buffers in the west column and the sum memories in
two east columns (purple), the top's own cells in blue. Drawn by
`make pictures`.

## Status

The design is **not signed off**. The tile is signed off: its full sign-off
run gives SIGNOFF PASS (run 07, commit 56db9a5). The unit is placed at
943 ps with setup met at SS, but its clock tree does not close yet (run 08),
so its routing, GDS and full sign-off run are open, and every check they
need stands in `signoff/pending`. Figures below name their run; runs 01 to
05 are on the flow of commit a20093e, run 07 on commit 56db9a5, and run 08
on the unit's flow files as committed in ebce5af.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +22.8 ps, routed and extracted | run 07, sign-off | met |
| Hold at SS and FF, tile | >= 0 | +5.9 ps (FF, the worse) | run 07, sign-off | met |
| Core clock at SS, unit | 943 ps, slack >= 0 | +13.1 ps placed; -24.3 ps after its clock tree | runs 04, 08 | open |
| Hold at SS and FF, unit | >= 0 | +1.5 ps at FF after its clock tree (trial 3) | run 08 | open |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 | run 01 | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 15,270 | run 04 | met at synthesis |
| Tile outline | near square, 62% | die 89.154 x 89.370 um, 63.0% after routing | run 07 | met |
| Unit outline | 2:1 | die 442.260 x 221.130 um | run 04 | met |
| Channels between tiles | <= 10 um | 4.32 um | run 04 | met |
| Memory channels | >= 10 um | 11.61 um | run 04 | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | `checks/latency` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | `checks/latency` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Wave pass cycles | <= 16,448 | 16,422 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Static IR drop, tile | <= 0.5% | 0.13% | run 07, sign-off | met |
| Static IR drop, unit | <= 2.5% | not run | | open |
| DRC and LVS, tile | clean | 0 violations; LVS passes | run 07, sign-off | met |
| Routing layers, tile | M1 to M5 | M2 to M5 used, 0 router violations | run 07, sign-off | met |
| Clock skew at port registers, tile | 5% (47 ps) | 31.0 ps at SS | run 07, sign-off | met |
| Slew, tile | Liberty's limits | worst 0.282 ns against 0.32 | run 07, sign-off | met |
| Scan chains | 4 (tile), 10 (unit) | shift correctly through all, lengths 1,104 and 4,416 x 8, 3,799, 102 | `checks/scan_shift` | met |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 11.7% / 83.4% (routed), unit 8.2% / 77.4% (placed) | `checks/vt_mix.tcl` | tile met, before recovery |
| TT 25 C leakage | recorded | tile 42.55 uW (routed), unit's own cells 16.1 uW (placed) | `checks/vt_mix.tcl` | before recovery |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 17/20 | `make ci` | met |
| Coverage | 90% lines and branches | tile 100% / 100%; unit 100% / 99.75% | `make ci`, run 07 | met |
| Power on the workload, tile | recorded | 13.8 mW | run 07, sign-off | |

The memories have typical-only timing views, so every figure on their
paths is an estimate with a 10% derate. Flat timing across both levels
(`checks/flat_timing.tcl`) waits for the unit's routed views.

## Using the repository

The test command is

    make ci

which runs the reference model's self-test, checks that the committed test
cases are what their generator writes, runs `signoff` on the bench,
coverage and mutants of both levels, takes the tile through placement with
its floorplan and scan checks, synthesizes the unit, and runs the early
sign-off check of each level. `.ci/run` calls it on a clean clone.

Other targets: `make final-tile`, `make place-top` and the other stage
targets (build a level through a stage, with a saved database after each),
`make signoff` (both levels from a clean checkout through sign-off and the
project's own checks), `make checks` and `make checks-selftest` (the
project's own checks, and each of them on a broken input), `make pictures`.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the
pictures) and Python 3. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`; run-time copies go under `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design specification, the interface specification, the design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memory and clock-gate simulation models |
| `model/` | the bit-exact Python model and the generator of the sine and cosine tables |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow: a shared library and each level's setup, floorplan, clock and ECO files |
| `checks/` | the project's own checks beyond sign-off |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The unit's clock tree: the memories' clock pins and the balance of gated
  against free register groups (runs 05 and 08). Then its routing, GDS,
  full sign-off, IR drop with each tile's own power, and the flat timing
  across both levels.
- The Vt recovery and the leakage record before and after it.
- The RTL freeze proposal, which waits for the unit's first full run.

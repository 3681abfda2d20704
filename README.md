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

The unit after routing (run 13): eight tiles (green) in two rows around the
spine, the particle buffers in the west column and the sum memories in two
east columns (purple), the top's own cells in blue. Drawn by
`make pictures`, which also draws the routed tile
(`doc/images/ewu_tile_layout.png`).

## Status

The design is **not signed off**. Both levels are routed to GDS and have
been through a whole sign-off run. The tile gives SIGNOFF PASS (runs 07 and
10). The unit's run gives SIGNOFF FAIL. Its setup and hold are met in both
modes at every corner, and two misses stand open in `signoff/pending`:
clock skew at its port registers (92.3 ps against 47 ps) and static IR drop
(4.0% against 2.5%). The flat timing across both levels misses hold on an
`rst_n` path, whose port budget it takes from both levels' registers
together, and by 1 ps inside one tile. The RTL is proposed for freeze at
commit 3057fff, with the outlines below.

Unit figures come from run 13, built from commit 3cf6f6f (`make
final-top`, then `signoff run signoff/ewu.toml --record`, and `make
checks`). Tile figures come from run 07 (commit 56db9a5); its layout and
views are unchanged since, and its sign-off run was repeated on the current
RTL with the same figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +22.8 ps, routed and extracted | run 07, sign-off | met |
| Hold at SS and FF, tile | >= 0 | +5.9 ps (FF, the worse) | run 07, sign-off | met |
| Core clock at SS, unit | 943 ps, slack >= 0 | +8.1 ps | run 13, sign-off | met |
| Hold at SS and FF, unit | >= 0 | +10.6 ps (FF, the worse) | run 13, sign-off | met |
| Flat timing, both levels | setup and hold >= 0 | setup +21 ps at SS; hold -17.3 ps (func) and -23.8 ps (shift) at SS on an `rst_n` path, -1.0 ps at FF inside a tile | run 13, `checks/flat_timing.tcl` | open |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 | run 01 | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 15,164 | run 13, sign-off | met |
| Tile outline | near square, 62% | die 89.154 x 89.370 um, 63.0% after routing | run 07 | met |
| Unit outline | 2:1 | die 442.260 x 221.130 um | run 13 | met |
| Channels between tiles | <= 10 um | 4.32 um | run 04 | met |
| Memory channels | >= 10 um | 11.61 um | run 04 | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | `checks/latency` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | `checks/latency` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Wave pass cycles | <= 16,448 | 16,422 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Static IR drop, tile | <= 0.5% | 0.13% | run 07, sign-off | met |
| Static IR drop, unit | <= 2.5% | 4.0% VDD, 3.4% VSS, at the east sum memories | run 13, sign-off | open |
| DRC and LVS | clean | 0 violations and LVS passes at both levels | runs 07 and 13, sign-off | met |
| Routing layers | tile M1 to M5, unit M1 to M7 | tile M2 to M5, unit M2 to M7, 0 router violations | runs 07 and 13, sign-off | met |
| Clock skew at port registers | 5% (47 ps) | tile 31.0 ps; unit 92.3 ps at SS | runs 07 and 13, sign-off | tile met, unit open |
| Slew | Liberty's limits (0.32 ns) | both levels within, tile worst 0.282 ns | runs 07 and 13, sign-off | met |
| Scan chains | 4 (tile), 10 (unit) | shift correctly through all on the routed netlists, lengths 1,104 and 4,416 x 8, 3,799, 102 | run 13, `checks/scan_shift` | met |
| Four-state reset | no unknown control output | 0 of 1,161 samples, RTL and netlists | run 13, `checks/four_state` | met |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 11.7% / 83.4%, unit 7.3% / 81.5% (routed) | run 13, `checks/vt_mix.tcl` | met, before recovery |
| TT 25 C leakage | recorded | tile 42.55 uW, unit's own cells 21.30 uW (routed) | run 13, `checks/vt_mix.tcl` | before recovery |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 17/20 | runs 07 and 13 | met |
| Coverage | 90% lines and branches | tile 100% / 100%; unit 100% / 99.75% | runs 07 and 13 | met |
| Power on the workload | recorded | tile 13.8 mW; unit 188.9 mW with its tiles and memories | runs 07 and 13, sign-off | |

The memories have typical-only timing views, so every figure on their
paths is an estimate with a 10% derate. The mutants that survive at either
level change no port under legal stimulus; the specification's section
Surviving mutants gives the reason for each.

## Using the repository

The test command is

    make ci

which runs the reference model's self-test, checks that the committed test
cases and IR feed points are what their generators write, runs `signoff` on
the bench,
coverage and mutants of both levels, takes the tile through placement with
its floorplan and scan checks, synthesizes the unit, and runs the early
sign-off check of each level. `.ci/run` calls it on a clean clone.

Other targets: `make final-tile`, `make final-top` and the other stage
targets (build a level through a stage, with a saved database after each;
the unit's last stages are `route-top`, `eco-top` and `final-top`), `make
signoff` (both levels from a clean checkout through sign-off and the
project's own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and
SDC of both levels in `build/handoff`), `make checks` and `make
checks-selftest` (the project's own checks, and each of them on a broken
input), `make pictures`. On 8 threads the unit takes about two hours from
synthesis to GDS, most of it in hold repair and the two detailed routes,
and its sign-off run about 25 minutes.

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
| `flow/` | the Tcl flow: a shared library and each level's setup, floorplan, clock and ECO files |
| `checks/` | the project's own checks beyond sign-off |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list and the generator of the IR feed points |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The unit's clock skew at its port registers, which are spread over the
  whole unit, since `rst_n` and the drains' ready reach registers in many
  places (runs 10 to 13).
- The unit's static IR drop at its east sum memories.
- Flat hold on the port paths, which follow the mean clock arrival of both
  levels together, and 1 ps inside a tile at FF.
- The Vt recovery and the leakage record before and after it.

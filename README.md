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

The unit after routing (run 19, main build): eight tiles (green) in two
rows around the spine, the particle buffers in the west column and the sum memories in two
east columns (purple), the top's own cells in blue. `make pictures` draws it,
the routed tile (`doc/images/ewu_tile_layout.png`) and the unit's static IR
drop map (`doc/images/ewu_ir_map.png`).

## Status

Not signed off from a clean checkout, and no release is named at this
state. Both levels give SIGNOFF PASS, closed and after their Vt recovery,
in the main build folder: the tile of run 14 and the unit of run 19, whose
ECO now repeats slow tile inputs and is followed by a hold stage, and every
project check passes there, flat timing included (see runs/, run 19). But
a `make signoff` from a clean checkout (run 19's clean run) rebuilt a
different tile and unit, since the tile's routing stage did not repeat
exactly at its pinned thread count: its tile gave SIGNOFF PASS closed and
recovered, and its unit failed:

- setup by 2.2 ps at SS from `sf_ready` into `sf_data[49]_reg`, through a
  58 ps delay buffer that the ECO's port hold step put in front of the
  port. The ECO loads both corners in one session, where the port budgets
  count from a reference register picked once for both; there its port
  paths read -40.9 ps of hold at SS, where sign-off, one corner at a
  time, reads them met;
- the reset capture register's clock, 51.0 ps from the port registers'
  mean at SS (limit 47.15) with a 62.1 ps edge at TT (limit 60): the clock
  stage hangs it on a leaf far from the west pin, and the ECO's buffer
  halfway to it did not bring it close enough on that database;
- routing, DRC and LVS, because the new hold stage, with nothing to add,
  saved its database after extraction, which drops the router's patches
  (27,423 violations). With that fixed (commit `77c727d`), the same clone
  brought forward to `29b5db5` redid only the hold and final stages, and
  the unit's sign-off then passed routing, DRC and LVS (28 passed, failed
  slack and clocks on the two misses above).

The clean run is listed in `signoff/pending` as `clean_signoff`.
Release 1.0 was named at commit `0c997f7` (runs 17 and 15), not signed
off; `signoff run --release` has not been run.

Unit figures come from run 19 on the main build: `make final-top` from
run 17's routed database with the ECO and hold stages of commit `3a15f96`
(commit `77c727d` changed the hold stage only where it adds no buffer, and
this one added nine), `signoff run signoff/ewu.toml --record`, then with
the Vt scripts of commit `ed0d4a3` `make vt-top`, `signoff run
signoff/ewu_tile_vt.toml --record`, `signoff run signoff/ewu_vt.toml
--record` and `make checks`. Tile figures come from run
14 (commit 318c1bc) and its recovery (run 15, commit 579b169), whose
sign-off was run again on run 19's Vt scripts with the same result. The
memories have typical-only timing views, so every figure on their paths,
the unit's power and IR drop included, is an estimate with a 10% derate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +9.9 ps, closed and recovered | runs 14, 15, sign-off | met |
| Hold at SS and FF, tile | >= 0 | +5.8 ps (FF, the worse) | runs 14, 15, sign-off | met |
| Core clock at SS, unit | 943 ps, slack >= 0 | +8.5 ps, closed and recovered, main build; -2.2 ps in the clean run | run 19, sign-off | met on the main build |
| Hold at SS and FF, unit | >= 0 | +11.1 ps (FF, the worse), closed and recovered, main build | run 19, sign-off | met on the main build |
| Flat timing, both levels | setup and hold >= 0 | setup +3 ps at SS, hold +6 ps at FF, on the recovered levels of the main build | run 19, `checks/flat_timing.tcl` | met on the main build |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 | run 01 | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 16,143 | run 19, sign-off | met |
| Tile outline | 7,810 to 7,968 um2, near square, 62% | 89.154 x 89.370 um (7,967.7 um2), 63.0% after routing in run 07 | run 14, sign-off | met |
| Unit outline | 95,840 to 97,800 um2, 2:1 | 442.260 x 221.130 um (97,797 um2) | run 19, sign-off | met |
| Channels between tiles | <= 10 um | 4.32 um | run 04 | met |
| Memory channels | >= 10 um | 11.61 um | run 04 | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | `checks/latency` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | `checks/latency` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Wave pass cycles | <= 16,448 | 16,422 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Static IR drop, tile | <= 0.5% | 0.13% | run 07, sign-off | met |
| Static IR drop, unit | <= 2.5% | 1.30% VDD, 1.11% VSS | run 19, sign-off | met |
| DRC and LVS | clean | 0 violations and LVS passes at both levels, closed and recovered, main build; the clean run's unit failed both (hold stage, since fixed) | runs 14, 15, 19, sign-off | met on the main build |
| Routing layers | tile M1 to M5, unit M1 to M7 | tile M2 to M5, unit M2 to M7, 0 router violations | runs 14 and 19 | met |
| Clock skew at port registers | 5% (47 ps) | tile 30.6 ps; unit 38.8 ps at SS, 26.2 at TT, 19.0 at FF (main build); 51.0 ps at SS in the clean run | runs 14 and 19, sign-off | met on the main build |
| Clock-pin slew at TT | 60 ps | tile 33 ps; unit 57.5 ps (main build), 62.1 ps in the clean run | runs 14 and 19, sign-off | met on the main build |
| Slew | Liberty's limits (0.32 ns) | tile 0.244 ns; unit 0.306 ns | runs 14 and 19, sign-off | met |
| Unit clock tree | specification's targets | port registers within 22.3 ps of their mean at SS (target 40); tiles' pins within 22.0 ps (target 30); latest register 887 ps (target 900) | run 19, `checks/clock_tree.tcl` | met |
| Reset latency | specified | 2 cycles at the top, 4 in the tiles, in every cycle of 30 pulses | interface specification, bench, `checks/cycles` | met |
| Scan chains | 4 (tile), 10 (unit) | shift correctly through all on the recovered netlists, lengths 1,104 and 4,416 x 8, 3,813, 102 | runs 19, 15, `checks/scan_shift` | met |
| Four-state reset | no unknown control output | 0 of 1,155 samples, RTL and netlists | `checks/four_state` | met |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 1.0% / 92.2%, unit 1.0% / 96.4% after recovery (11.7 / 83.5% and 6.7 / 83.9% closed) | runs 15 and 19, `checks/vt_mix.tcl` | met |
| TT 25 C leakage, standard cells | recorded, lower after recovery | tile 42.63 -> 8.95 uW; unit's own cells 22.59 -> 6.79 uW | runs 15 and 19, `checks/vt_mix.tcl` | met |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 18/20 | runs 14 and 19, sign-off | met |
| Coverage | 90% lines and branches | tile 100% / 100%; unit 100% / 99.75% | runs 14 and 19, sign-off | met |
| Power on the workload | recorded | tile 13.59 mW recovered; unit 189.9 mW with its tiles and memories | runs 15 and 19, sign-off | |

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
project's own checks on the recovered level), `make handoff RUN=...` (GDS,
LEF, Liberty and SPEF at SS, FF and TT, netlist and flat SDC of each mode of
both recovered levels in `build/handoff`, with a manifest of commit, run and
checksums), `make checks` and `make checks-selftest` (the project's own
checks, and each of them on a broken input), `make pictures`. The layout
stages run at the thread counts pinned in the Makefile (4 for the tile, 10
for the unit). The unit takes about 80 minutes from placement to GDS, most
of it in hold repair and the detailed routes (its ECO stage about 20
minutes, its hold stage 25 when it adds buffers), its Vt recovery about 10
minutes, and each of its sign-off runs about 30 minutes on 6. A whole
`make -j3 THREADS=4 signoff` from a clean checkout took 2 h 51 min to the
unit's sign-off in run 19.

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

- A `make signoff` from a clean checkout does not yet pass at the unit
  (see Status; `clean_signoff` in `signoff/pending`). Two causes want a
  fix in the unit's ECO before the next clean run: its sessions should
  count port budgets from the reference registers that sign-off picks one
  corner at a time (the flat check already does, see the integration
  notes), so that its port hold step and setup repair read port paths as
  sign-off does; and the reset capture register wants its own short clock
  branch from the clock stage, not a fix on the routed database.
- The tile's routing stage does not repeat exactly at a pinned thread
  count (run 19's clean run), so a clean checkout rebuilds another tile
  and unit than the main build's. Results are reproducible in kind, not
  bit for bit.
- The tile's Liberty view gives each input one setup and hold value at a
  sharp edge, and no slew limit at its pins, so neither the unit's timing
  nor sign-off sees a slow edge at a tile pin; flat timing read one input
  path 28 ps worse than the view even with a sharp edge. The unit's ECO
  repeats slow tile inputs and the Vt recovery keeps 30 ps more on paths
  into them; flat setup on the recovered levels is +3 ps.
- The force port's output stage is not placed by its pins: its 228 port
  registers lie along the spine, beside the force drain, while the
  structure-factor stage lies by the east pins and the particle stage and
  reset capture register by the west pins. Their clocks meet the skew
  limit; a placement region at the east edge would put them by their pins.
- The tile's clock pin model (HB1xp67, run 14) is pessimistic, since the
  unit drives each tile pin from a buffer beside it; returning it to the
  unit's buffer needs the tile and the unit closed again.
- The unit's clock-pin slew at TT (57.5 ps on the reset capture register)
  and its setup at SS (+8.5 ps) leave little margin. The ECO's clock fixes
  are made on the routed database; the clock stage itself still hangs the
  reset capture register on a leaf far from it and clocks the register
  file's gates early.

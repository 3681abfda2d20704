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

The unit after routing (run 18): eight tiles (green) in two rows around the
spine, the particle buffers in the west column and the sum memories in two
east columns (purple), the top's own cells in blue. `make pictures` draws it,
the routed tile (`doc/images/ewu_tile_layout.png`) and the unit's static IR
drop map (`doc/images/ewu_ir_map.png`).

## Status

Both levels give SIGNOFF PASS, closed and after their Vt recovery: the
tile of run 14 and the unit of run 18, whose ECO stage fixed the clock-gate
setup miss, the clock and data slew misses and the tiles' clock-pin spread
of run 17 (see runs/, run 18). Every project check passes except flat
timing, which is listed in `signoff/pending`:

- Flat setup misses by 35.4 ps at SS on the unit's east reset net into
  `u_tile_7`. The unit's own timing against the tile's view meets the
  same path by 67.9 ps. The net reaches four tiles' `rst_n` pins through
  one inverter, and flat timing shows its slow edge costing the tiles'
  input buffers more than the view gives.
- Flat hold misses by up to 18.1 ps on input paths, whose port budgets the
  flat check counts from both levels' mean clock arrival (integration
  notes, section Port budgets).

Release 1.0 was named at commit `0c997f7` (runs 17 and 15), not signed off.
The results here come from incremental make runs in one build folder. A
`make signoff` from a clean checkout was started this round (the tile went
through with SIGNOFF PASS in it), but it was stopped when the unit's ECO
changed, and has not been repeated. `signoff run --release` has not been
run, and no new release is named while flat timing misses.

Unit figures come from run 18 (flow at commit `5009715`, `make final-top`,
then `signoff run signoff/ewu.toml --record`, `make vt-top`, `signoff run
signoff/ewu_vt.toml --record` and `make checks`). Tile figures come from
run 14 (commit 318c1bc) and its recovery (run 15, commit 579b169), signed
off again with this round's testbench. The memories have typical-only
timing views, so every figure on their paths, the unit's power and IR drop
included, is an estimate with a 10% derate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +9.9 ps, closed and recovered | runs 14, 15, sign-off | met |
| Hold at SS and FF, tile | >= 0 | +5.8 ps (FF, the worse) | runs 14, 15, sign-off | met |
| Core clock at SS, unit | 943 ps, slack >= 0 | +7.8 ps, closed and recovered (+164 ps at TT, +227 ps at FF) | run 18, sign-off | met |
| Hold at SS and FF, unit | >= 0 | +7.4 ps (FF, the worse), closed and recovered | run 18, sign-off | met |
| Flat timing, both levels | setup and hold >= 0 | setup -35.4 ps at SS on the east reset net into `u_tile_7`; hold -10.5 ps in func and -18.1 ps in shift on input paths | run 18, `checks/flat_timing.tcl` | open |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 | run 01 | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 16,143 | run 18, sign-off | met |
| Tile outline | 7,810 to 7,968 um2, near square, 62% | 89.154 x 89.370 um (7,967.7 um2), 63.0% after routing in run 07 | run 14, sign-off | met |
| Unit outline | 95,840 to 97,800 um2, 2:1 | 442.260 x 221.130 um (97,797 um2) | run 18, sign-off | met |
| Channels between tiles | <= 10 um | 4.32 um | run 04 | met |
| Memory channels | >= 10 um | 11.61 um | run 04 | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | `checks/latency` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | `checks/latency` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Wave pass cycles | <= 16,448 | 16,422 (also at `SLOTS` 8 and 12) | bench `workload`, `checks/slot_counts` | met |
| Static IR drop, tile | <= 0.5% | 0.13% | run 07, sign-off | met |
| Static IR drop, unit | <= 2.5% | 1.30% VDD, 1.11% VSS | run 18, sign-off | met |
| DRC and LVS | clean | 0 violations and LVS passes at both levels, closed and recovered | runs 14, 15, 18, sign-off | met |
| Routing layers | tile M1 to M5, unit M1 to M7 | tile M2 to M5, unit M2 to M7, 0 router violations | runs 14 and 18 | met |
| Clock skew at port registers | 5% (47 ps) | tile 30.6 ps; unit 38.9 ps at SS, 26.9 at TT, 20.5 at FF | runs 14 and 18, sign-off | met |
| Clock-pin slew at TT | 60 ps | tile 33 ps; unit 59.8 ps | runs 14 and 18, sign-off | met |
| Slew | Liberty's limits (0.32 ns) | tile 0.244 ns; unit 0.312 ns | runs 14 and 18, sign-off | met |
| Unit clock tree | specification's targets | port registers within 22.8 ps of their mean at SS (target 40); tiles' pins within 21.6 ps (target 30); latest register 880 ps (target 900) | run 18, `checks/clock_tree.tcl` | met |
| Reset latency | specified | 2 cycles at the top, 4 in the tiles, in every cycle of 30 pulses | interface specification, bench, `checks/cycles` | met |
| Scan chains | 4 (tile), 10 (unit) | shift correctly through all on the recovered netlists, lengths 1,104 and 4,416 x 8, 3,813, 102 | runs 18, 15, `checks/scan_shift` | met |
| Four-state reset | no unknown control output | 0 of 1,155 samples, RTL and netlists | `checks/four_state` | met |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 1.0% / 92.2%, unit 0.9% / 96.3% after recovery (11.7 / 83.5% and 6.7 / 83.8% closed) | runs 15 and 18, `checks/vt_mix.tcl` | met |
| TT 25 C leakage, standard cells | recorded, lower after recovery | tile 42.63 -> 8.95 uW; unit's own cells 22.59 -> 6.47 uW | runs 15 and 18, `checks/vt_mix.tcl` | met |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 18/20 | runs 14 and 18, sign-off | met |
| Coverage | 90% lines and branches | tile 100% / 100%; unit 100% / 99.75% | runs 14 and 18, sign-off | met |
| Power on the workload | recorded | tile 13.59 mW recovered; unit 189.9 mW with its tiles and memories | runs 15 and 18, sign-off | |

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
the unit's last stages are `route-top`, `eco-top` and `final-top`), `make
vt-tile` and `make vt-top` (the Vt recovery ECO on copies of the closed
databases, with the recovered levels' views), `make signoff` (both levels
from a clean checkout through sign-off, closed and recovered, and the
project's own checks on the recovered level), `make handoff RUN=...` (GDS,
LEF, Liberty and SPEF at SS, FF and TT, netlist and flat SDC of each mode of
both recovered levels in `build/handoff`, with a manifest of commit, run and
checksums), `make checks` and `make checks-selftest` (the project's own
checks, and each of them on a broken input), `make pictures`. On 10 to 12
threads the unit takes about 80 minutes from placement to GDS, most of it in
hold repair and the two detailed routes (its ECO and final stages alone
about 20 to 35 minutes on 8 to 10), its Vt recovery about 10 minutes,
and each of its sign-off runs about 30 minutes on 7.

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

- Flat timing (see Status). The east reset net wants buffering towards the
  tiles, and the input paths' hold a port budget reference that both
  analyses share.
- The force port's output stage is not placed by its pins: its 228 port
  registers lie along the spine, beside the force drain, while the
  structure-factor stage lies by the east pins and the particle stage and
  reset capture register by the west pins. Their clocks meet the skew
  limit; a placement region at the east edge would put them by their pins.
- The tile's clock pin model (HB1xp67, run 14) is pessimistic, since the
  unit drives each tile pin from a buffer beside it; returning it to the
  unit's buffer needs the tile and the unit closed again.
- The unit's clock-pin slew at TT (59.8 ps on the reset capture register)
  and its hold at FF (+7.4 ps) leave little margin. The ECO's clock fixes
  are made on the routed database (run 18); the clock stage itself still
  hangs the reset capture register on a leaf 116 um away and clocks the
  register file's gates early.
- No `make signoff` from a clean checkout has been completed.

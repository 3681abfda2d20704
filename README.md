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

The design is **not signed off**. Both levels are placed at 943 ps with
setup met at SS; the tile also has its clock tree. The unit's clock tree,
routing, GDS and the full sign-off runs are open, and every check they
need stands in `signoff/pending`. Figures below come from commit a20093e
(flow) on the RTL of commit 5147a1a, except where a run says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, tile | 943 ps, slack >= 0 | +76.9 ps placed, +7.9 ps after clock tree | run 02 | placed, not routed |
| Core clock at SS, unit | 943 ps, slack >= 0 | +13.1 ps placed | run 04 | placed |
| Hold at SS and FF | >= 0 | tile +5.1 ps after clock tree; unit -17.9 ps before its tree | runs 02, 04 | open |
| Tile cells (estimate 30,000) | `SLOTS` nearest | 32,895 at `SLOTS` = 4 | run 01 | `SLOTS` set |
| Unit's own cells (estimate 14,000) | 42,000 (1.5 x 28,000) | 15,270 | run 04 | met at synthesis |
| Tile outline | near square, 62% | core 86.994 x 87.210 um at 61.8% | run 02 | met at placement |
| Unit outline | 2:1 | 442.260 x 221.130 um | run 04 | met |
| Channels between tiles | <= 10 um | 4.32 um | run 04 | met |
| Memory channels | >= 10 um | 11.61 um | run 04 | met |
| Pair path latency | <= 16 cycles | 15 for every slot at `SLOTS` 4, 8 and 12 | `make checks` | met on RTL |
| Structure-factor latency | <= 10 cycles | 5 | `make checks` | met on RTL |
| Pairs a cycle | >= 8.0 | 8.000 | bench run `workload` | met on RTL |
| Wave pass cycles | <= 16,448 | 16,422 | bench run `workload` | met on RTL |
| Vt mix, SLVT / RVT | <= 25% / >= 30% | tile 11.9% / 82.6% (clock tree), unit 8.2% / 77.4% (placed) | `make checks` | before closure |
| TT 25 C leakage | recorded | tile 42.6 uW, unit's own cells 16.1 uW | `make checks` | before closure |
| Static IR drop | tile 0.5%, unit 2.5% | not run | | open |
| Routing layers | tile M1-M5, unit M1-M7, grid M8-M9 | set in the flow | | not routed |
| Mutants | 85% of 30, 70% of 20 | tile 29/30, 18/20; unit 29/30, 17/20 | `make ci` | met |
| Coverage | 90% lines and branches | unit 100% lines, 99.75% branches | `make ci` | met |

The bench, coverage, mutant and latency figures are on the RTL of commit
4747f8c and later. The memories have typical-only timing views, so every
figure on their paths is an estimate with a 10% derate.

## Using the repository

The test command is

    make ci

which runs the reference model's self-test, checks that the committed test
cases are what their generator writes, runs `signoff` on the bench,
coverage and mutants of both levels, takes the tile through placement with
its floorplan and scan checks, synthesizes the unit, and runs the early
sign-off check of each level. `.ci/run` calls it on a clean clone.

Other targets: `make place-tile`, `make cts-tile`, `make place-top` (build
each level through a stage, with a saved database after each), `make
checks` and `make checks-selftest` (the project's own checks, and each of
them on a broken input), `make pictures`.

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

- Scan chains are swapped in but not stitched, so the unit's `scan_out[0]`
  to `[7]` have no driver and `make place-top` stops in its check.
- The unit's clock tree stalls in hold repair on the memories' clock pins
  (run 05).
- Routing, GDS, parasitics and the full sign-off run at both levels, the
  scan shift simulation and the flat timing across both levels.
- The Vt recovery and the leakage record before and after it.

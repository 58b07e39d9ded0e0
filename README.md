# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of run route-3 with its wires hidden, drawn by `flow/picture.tcl`
(`make doc-picture`).

## Status

The RTL is frozen from commit 8a971c9, and the outline is fixed at the figures that it gives (specification,
Outline at RTL freeze). The flow takes the design from RTL to GDS in about ten minutes of layout, and CI runs
it at full size through detailed routing and the ECO stage. A whole sign-off run in every mode and corner on
the final layout ended with SIGNOFF PASS (run signoff-3), and its figures are recorded in `runs/signoff.csv`,
which the sign-off command writes with `--record`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 | bench `test=workload`, commit 8a971c9 |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench runs, commit 8a971c9 |
| Results against the reference model | bit-exact | 11 of 11 bench runs pass, RTL and netlists | run signoff-3 |
| Line and branch coverage | 90% | 99.70% lines, 98.91% branches | run signoff-3 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run signoff-3 |
| Cells (planned size) | 210,000 x 1.5 | 180,365 synthesized, 210,955 routed | run route-3 |
| Die area | at most 7 mm2 | 6.11 mm2 (3108.48 x 1965.60 um) | run route-3 |
| Outline aspect, west-east | 1.6:1 | 1.598 | run route-3 |
| Utilization at the floorplan | 62% | 61.9% | run route-3 |
| Setup slack, slow corner, routed | not negative | +0.007 ns by sign-off (+0.151 ns by the flow) | runs signoff-3, route-3 |
| Hold slack, routed | not negative | +0.121 ns by sign-off (+0.119 ns fast corner by the flow) | runs signoff-3, route-3 |
| Router violations, overflow | none | 0, 0 | run route-3 |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.678 ns (SRAM clock pins 2.313 to 2.535 ns) | run route-3, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.365 ns (sign-off: 0.329 ns, latency 2.485 ns) | runs route-3, signoff-3 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.484 ns | run route-3, `make checks-final` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | `make checks-final` |
| Idle power against full load | at most 15% | 3.13% (4.40 of 140.5 mW) | `make check-power`, run route-3 |
| Partial-load power against full load | at most 40% | 32.59% (45.8 of 140.5 mW) | `make check-power`, run route-3 |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, shift simulation on the final netlist passes | `make checks-final` |
| LVS, DRC | clean | clean, 11 of 11 and 3 of 3 items (862 rules) | run signoff-3 |
| Static IR drop | 3% a rail | 0.128% at 149.9 mW (workload) | run signoff-3 |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist | `make equivalence-final` |

The run records in `runs/` give the paths and figures behind each layout figure, and `runs/signoff.csv` holds
the figures that the sign-off command recorded. The flow times the slow corner at 1.12 times the nominal wire
capacitance and the fast corner at 0.88 times, as sign-off does, and still reads setup about 0.14 ns kinder than
sign-off on the worst store-to-lane paths (run route-3), so its ECO stage repairs with a 0.15 ns margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nnt_slice` is the top |
| `tb/` | Self-checking testbench and its runs |
| `model/` | Bit-exact reference model, the schedule check and the vector generator |
| `tests/cases/` | Test vectors written by `model/gen_vectors.py` |
| `constraints/` | One SDC for each mode: `func`, `scan_shift`, `scan_capture`, `bist` |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement and later stages |
| `tools/` | Synthesis script, the make include for the tools and the tool notes with their versions |
| `scripts/` | Own checks (floorplan and scan targets) and the CI step runner |
| `signoff/` | Sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD for
pictures, KLayout for the GDS merge, Verilator, Yosys and Python 3. `tools/check_tools.sh` checks that they are
installed.

## Building and testing

`make synth`, `make place`, `make eco`, `make bench`, `make mutants`, `make equivalence`, `make checks` and
`make check-power` run one step each. A step is redone when the content of its inputs changes. `NUM_CORES`
sets the thread count (8 by default); layout runs keep four threads, so that they repeat exactly.
`make signoff` builds the level from the RTL to GDS, proves the final netlist equal to the RTL, runs the own
checks on the final netlist and database (`make checks-final`, `make check-power`), and then runs the sign-off
command. It stops at the first check that fails.

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement with the floorplan check, the early sign-off on
the placed layout, clock tree, routing and the ECO stage with the layout check, the equivalence of the routed
netlist, and the own checks of gating, reset, scan shift and clock insertion. `.ci/run` installs what it needs
and calls it.

The sign-off command itself is not wrapped: `signoff run signoff/nnt_slice.toml` judges the build in
`build/`. The figures of a whole run on the final database go into `runs/signoff.csv` with `--record`.

## Open items

- The setup slack at the slow corner is 7 ps by sign-off. The flow reads these store-to-lane paths about
  0.14 ns kinder than sign-off, and its ECO margin of 0.15 ns covers that with little to spare (run route-3).
- The proof of the routed netlist goes through the synthesized netlist. It holds `scan_en` low and replaces
  the lock-up latches by free inputs, so scan shift is checked only by the shift simulation (tool notes,
  section Equivalence).
- Four mutants survive, two of each draw. No legal test separates them from the design (run signoff-3, and
  the testbench notes, section Not covered).
- No bench run makes the March test fail, because the SRAM model has no fault input (`signoff/pending`).
- No clock-path slew limit is set in the constraints, so the own clock check reports the worst clock-path
  slew without judging it. Sign-off judges clock-pin slew at the typical corner (74.7 ps, run signoff-3).

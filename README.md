# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Placed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_placed.png)

The picture is the placed design of run place-2, drawn by `flow/picture.tcl` and scaled down.

## Status

The design is not signed off. The RTL, testbench, constraints and the whole flow to GDS are in place, and
CI runs them at full size through detailed routing and the ECO stage. Two sign-off runs have been made
(runs signoff-1 and signoff-2); their misses and the fixes that followed are in `runs/`, and what is still open stands in
`signoff/pending`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 | bench `test=workload`, commit 8a971c9 |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench runs, commit 8a971c9 |
| Results against the reference model | bit-exact | 11 of 11 bench runs pass | `make bench`, commit 8a971c9 |
| Line and branch coverage | 90% | passed | `make mutants`, commit 8a971c9 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make mutants`, commit 8a971c9 |
| Cells (planned size) | 210,000 x 1.5 | 180,376 synthesized, 210,875 routed | runs route-2, signoff-1 |
| Die area | at most 7 mm2 | 6.11 mm2 (3108.48 x 1965.60 um) | run route-2 |
| Outline aspect, west-east | 1.6:1 | 1.598 | run route-2 |
| Utilization at the floorplan | 62% | 61.9% | run route-2 |
| Placed setup slack, slow corner, OCV, ideal clocks | at least -0.39 ns | +0.195 ns with repair at placement | run place-2 |
| Setup slack, slow corner, routed | not negative | +0.022 ns by the flow, -0.716 ns by sign-off | runs route-2, signoff-2 |
| Hold slack, fast corner, routed | not negative | +0.119 ns by the flow | run route-2 |
| Router violations, overflow | none | 0, 0 | run route-2 |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.776 ns (SRAM clock pins 2.477 to 2.607) | run route-2 |
| Clock skew, slow corner | at most 0.6 ns | 0.336 ns (sign-off: 0.359 ns, latency 2.670 ns) | runs route-2, signoff-2 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.551 ns | run route-2 |
| Flops behind clock gates | at least 90% | 99.59% (15,865 of 15,930) | `make check-gated-flops` |
| Idle power against full load | at most 15% | 3.16% | `make check-power`, run route-1 era layout |
| Partial-load power against full load | at most 40% | 32.68% | `make check-power`, run route-1 era layout |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, shift simulation passes | `make check-scan` |
| LVS, DRC | clean | 11 of 11 and 3 of 3 items (earlier layout) | run signoff-1 |
| Gate-level simulation, power, parasitics, antenna | pass | all items | run signoff-2 |
| Static IR drop | 3% a rail | 0.15% at 147.8 mW (workload) | run signoff-2 |
| Synthesized netlist equal to the RTL | proved | proved | `make equivalence` |
| Routed netlist equal to the RTL | proved | no answer within 30 minutes | open |

The run records in `runs/` give the paths and figures behind each layout figure. Figures from the flow's
own extraction are estimates; sign-off extracts afresh at maximum and minimum RC.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nnt_slice` is the top |
| `tb/` | Self-checking testbench and its runs |
| `model/` | Bit-exact reference model, the schedule check and the vector generator |
| `tests/cases/` | Test vectors written by `model/gen_vectors.py` |
| `constraints/` | One SDC for each mode: `func`, `scan_shift`, `scan_capture`, `bist` |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement and later stages |
| `tools/` | Synthesis script, the make include for the tools and their versions (`tools/README.rst`) |
| `scripts/` | Own checks (floorplan and scan targets) and the CI step runner |
| `signoff/` | Sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for
pictures, KLayout for the GDS merge, Verilator, Yosys and Python 3. `tools/check_tools.sh` checks that they are
installed.

## Building and testing

`make synth`, `make place`, `make eco`, `make bench`, `make mutants`, `make equivalence`, `make checks` and
`make check-power` run one step each. A step is redone when the content of its inputs changes. `NUM_CORES`
sets the thread count (8 by default); layout runs keep four threads, so that they repeat exactly.
`make signoff` builds the level from the RTL to GDS and runs the sign-off command and the own checks.

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement with the floorplan check, the early sign-off on
the placed layout, clock tree, routing and the ECO stage with the layout check, and the own checks of
gating, reset, scan shift and clock insertion. `.ci/run` installs what it needs and calls it.

The sign-off command itself is not wrapped: `signoff run signoff/nnt_slice.toml` judges the build in
`build/`. Once a run is whole and on the final database, its figures go into `runs/signoff.csv` with
`--record`; none is recorded yet.

## Open items

- Sign-off is not passed. `signoff/pending` lists each failing check with its figure and cause.
- Equivalence of the routed netlist with the RTL gives no answer within its budget, because timing repair
  rebuilds logic cones. The synthesized netlist is proved equal.
- Two mutants of the default draw survive; no legal test separates them from the design (`tb/README.rst`).
- No bench run makes the March test fail, because the SRAM model has no fault input (`signoff/pending`).
- RTL freeze is not declared, and the outline is not yet fixed in the specification.

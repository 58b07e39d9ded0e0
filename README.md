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

The design is not signed off. The RTL, testbench, constraints and the layout through placement are in place
and checked in CI. Clock tree, routing, GDS and the whole sign-off run are the next work.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 | bench `test=workload`, commit 5b324d4 |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench runs, commit 5b324d4 |
| Results against the reference model | bit-exact | 9 of 9 bench runs pass | `make bench`, commit 5b324d4 |
| Line and branch coverage | 90% | passed | `make mutants`, commit 29d2df3 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 24 of 30, control passed | `make mutants`, commit 29d2df3 |
| Cells (planned size) | 210,000 x 1.5 | 179,746 | run place-2, RTL 6d60449 |
| Die area | at most 7 mm2 | 5.97 mm2 | run place-2 |
| Outline aspect, west-east | 1.6:1 | 1.598 | run place-2 |
| Utilization at the floorplan | 62% | 61.9% | run place-2 |
| Placed setup slack, slow corner, OCV, ideal clocks | at least -0.39 ns | +0.195 ns | run place-2 |
| Flops behind clock gates | at least 90% | 99.6% by the synthesis count | synthesis, RTL 5b324d4 |
| Scan chains | 16, balanced | 16 of 995 or 996 flops | run place-2 |
| Synthesized netlist equal to the RTL | proved | proved | `make equivalence` |
| Clock insertion delay, skew | 3.0 ns, 0.6 ns | not measured yet | |
| Setup and hold, slow and fast corners, routed | no negative slack | not measured yet | |
| Static IR drop | 3% a rail | not measured yet | |
| Idle and partial-load power against full load | 15%, 40% | not measured yet | |

The run records in `runs/` give the paths and figures behind each layout figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nnt_slice` is the top |
| `tb/` | Self-checking testbench, its runs and the list of known misses (`tb/pending`) |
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

`make synth`, `make place`, `make bench`, `make mutants` and `make equivalence` run one step each. A step is
redone when the content of its inputs changes. `NUM_CORES` sets the thread count (8 by default).

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement, the floorplan check (and its check on a bad
input), and the early sign-off on the placed layout. `.ci/run` installs what it needs and calls it.

## Open items

- Two mutants more must be caught for the mutation bar; the survivors sit in the layer-boundary clamp at
  shift amounts that no vector set uses.
- The power grid has Metal1 rails and TopMetal1 straps over the logic, and Metal5 straps only over the SRAMs.
- Clock tree, routing, GDS, the own checks for insertion delay, gated share, power ratios and scan shift,
  and the whole sign-off run are not done.

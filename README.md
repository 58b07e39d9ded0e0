# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of release 1.1 (run bist-eco-1) with its wires hidden, drawn by `flow/picture.tcl`
(`make doc-picture`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 | bench `test=workload`, run signoff-7 |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench `test=phases+drops`, run signoff-7 |
| Results against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL and both netlists | run signoff-7 |
| Line and branch coverage | 90% | 99.70% lines, 98.91% branches | run signoff-7 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run signoff-7 |
| Cells | planned 180,000; sign-off limit 315,000 synthesized, buffers and ties aside | 180,365 synthesized for release 1.0 and 179,938 for the patched RTL (175,862 without buffers and ties), 214,724 routed | runs signoff-7, bist-eco-1 |
| Die | 6.04 to 6.13 mm2, 1.595 to 1.605 wide over high | 6.087 mm2, 3,120.96 x 1,950.48 um, 1.600 | run route-4, unchanged by the ECO |
| Utilization at the floorplan | 62% | 61.9% of the core less macros, halos and blocked channels | run route-4, `make check-floorplan` |
| Setup slack, slow corner, routed | not negative | +0.237 ns by sign-off (+0.237 ns by the flow) | runs signoff-7, bist-eco-1 |
| Hold slack, routed | not negative | +0.124 ns by sign-off (+0.124 ns fast corner by the flow) | runs signoff-7, bist-eco-1 |
| Router violations, overflow, antennas | none | 0, 0, 0 | runs route-4, bist-eco-1 |
| Clock insertion delay, slow corner | at most 3.0 ns (aim 2.7 ns) | 2.761 ns latest, 2.568 ns mean (SRAM clock pins 2.352 to 2.554 ns) | run bist-eco-1, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.408 ns (port registers within 0.099 ns of the mean by sign-off) | runs bist-eco-1, signoff-7 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.524 ns | run bist-eco-1, `make checks-final` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | run bist-eco-1, `make checks-final` |
| Idle power against full load | at most 15% | 3.68% of 144.3 mW (standard cells, typical corner) | run bist-eco-1, `make check-power` |
| Partial-load power against full load | at most 40% | 33.14% of 144.3 mW | run bist-eco-1, `make check-power` |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, shift simulation on the final netlist passes | run bist-eco-1, `make checks-final` |
| LVS, DRC | clean | clean (LVS with 0 opens, shorts and port faults; 862 DRC rules, the extra rules included, with no marker) | runs signoff-7, signoff-8 |
| Static IR drop | 3% a rail (aim 2%) | 0.145% VDD, 0.096% VSS at 155.0 mW (workload) | run signoff-7 |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist of the patched RTL | run bist-eco-1, `make equivalence-final` |
| Timing models against the netlist | within 1% of the period | every port group within 15 ps at both corners | run bist-eco-1, `make check-views-timing` |
| Timing models' area and leakage | footprint; leakage within 1% of the power run | 6,087,370 um2; 204.9 uW slow, 97.8 uW fast (-0.57%, -0.34%) | run bist-eco-1, `make check-views` |
| ECO of release 1.1: cells added, removed, resized, moved; nets rerouted | planned 3, 0, 0, 0; at most 12 | 3, 0, 0, 0; 8 | run signoff-7 (frozen against release 1.0) |
| Setup and hold slack with metal fill (analysis) | not a limit | +0.206 and +0.123 ns with the kit's fill, +0.176 and +0.124 ns with the densest | run fill-timing-1 |

## Status

Release 1.1 is signed off. The release run of sign-off, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout with an empty build folder (run signoff-7), built release 1.0 and its ECO from commit 086d2e8, was
moved forward to commit 303eda8, which adds only views, records and documents, and ended with SIGNOFF PASS under the ECO's own configuration (`signoff/nnt_slice_eco.toml`): 32 checks passed, none failed, levels and faults were not applicable, and the figures agree with the record in `runs/signoff.csv` (21 of 21). The own
checks of the same `make signoff` passed on the ECO database: floorplan and scan, the routed layout,
equivalence of the final netlist with the patched RTL, gated share, four-state reset, scan shift through
every chain, clocks in every mode and corner, both power ratios, the views with their area and leakage, and
the SRAM model comparison (run record Release 1.1). `signoff/pending` is empty.
A whole sign-off run without `--release` on the same database (run signoff-8) also passed, with the kit's
extra DRC rules, 862 rules in all, and no marker (run record Whole sign-off of release 1.1).

Release 1.1 changes one thing in the design. In release 1.0, with `bist_en` high and `bist_start` held high,
a core reset started a BIST run when it ended, without an edge at the pin, and the run cleared every SRAM. In
release 1.1 a start needs `bist_start` sampled low once the core domain acts (specification, section SRAM
BIST). The RTL and testbench changes are patches in `eco/`, which make applies to a copy, and the layout
change is an ECO on the final database of release 1.0 (`flow/eco_bist_start.tcl`, stage `14_bist_eco`):
three inverters and their nets, no cell of release 1.0 moved, and timing unchanged (run record Release 1.1
ECO). Beside it, release 1.1 adds the comparison of the project's SRAM models with the kit's
(`make check-sram-models`), the timing of the layout with metal fill and the fill that the top must run
(`make fill-timing`, integration notes, section Fill), and the die footprint and corner leakage in the
timing models. The design review lists these findings as E1 to E4.

Release 1.0 stays buildable from commit 0f271c6, and its release run is run signoff-5 on commit 754fb6e
(run record Release 1.0). Its RTL, testbench, layout stage scripts and sign-off configuration
(`signoff/nnt_slice.toml`) are unchanged in release 1.1; `make equivalence-1.0` still proves its final
netlist.

The hand-off holds the views that `make views` builds from the final database: the LEF abstract and the
Liberty timing models at the slow and fast corners (committed in `views/`, where sign-off checks that they
equal a fresh build), the final netlist, the parasitics of both corners, the merged GDS and the integration
constraints (`constraints/integration.sdc`). The integration notes (`doc/integration.rst`) tell how to place,
power, clock and test the block.

The run records in `runs/` give the paths and figures behind each layout figure. The flow's timing agrees
with sign-off's to the picosecond on the worst setup and hold paths, and within 20 ps on 98 of the 100
worst setup endpoints (`make timer-compare`, run timer-compare-4), and the ECO stage keeps a
setup margin of 0.10 ns for the endpoints that still differ.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `nnt_slice` is the top |
| `tb/` | Self-checking testbench and its runs |
| `model/` | Bit-exact reference model, the schedule check and the vector generator |
| `tests/cases/` | Test vectors written by `model/gen_vectors.py` |
| `constraints/` | One SDC for each mode: `func`, `scan_shift`, `scan_capture`, `bist`, and the integration constraints |
| `flow/` | Floorplan, macro and pin placement, power grid, scan, placement and later stages |
| `tools/` | Synthesis script, the make include for the tools and the tool notes with their versions |
| `scripts/` | Own checks (floorplan, scan, layout, views, timer correlation) and the CI step runner |
| `views/` | Committed LEF abstract and Liberty timing models of the final layout, generated by `make views` |
| `signoff/` | Sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in the tool notes in `tools/`, OpenROAD for
pictures, KLayout for the GDS merge, Verilator, Yosys and Python 3. `tools/check_tools.sh` checks that they are
installed.

## Building and testing

`make synth`, `make place`, `make eco`, `make views`, `make bench`, `make mutants`, `make equivalence`,
`make checks` and `make check-power` run one step each. The ECO of release 1.1 has its own steps: `make
eco-source` applies the patches in `eco/` to a copy of `rtl/` and `tb/`, `make eco-synth` synthesizes the
patched RTL as the ECO's reference, `make bist-eco` runs the ECO stage on the final database of release 1.0,
and `make equivalence-final` proves its netlist equal to the patched RTL (`make equivalence-1.0` does the
same for release 1.0). `make check-sram-models` runs the bench with both sets of SRAM models, and `make
fill-timing` times the final layout with metal fill. A step is redone when the content of its inputs
changes. `NUM_CORES` sets the thread count (8 by default); layout runs keep four threads, so that they repeat
exactly. `make signoff` builds the level from the RTL to GDS and the views, proves the final netlist equal to
the RTL, runs the own checks on the final netlist, database and views (`make checks-final`, `make
check-power`, `make check-views`, `make check-views-timing`), and then runs the sign-off command, with
`SIGNOFF_ARGS` passed on (for example `--record` or `--release`). It stops at the first check that fails.
`make timer-compare` sets the flow's timing of the final layout beside a sign-off run's, endpoint by endpoint,
and `make path-picture` draws the worst setup paths of a stage.

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement with the floorplan check, the early sign-off on
the placed layout, clock tree, routing and the ECO stages of both releases with the layout check, the
equivalence of both final netlists, the SRAM model comparison, the own checks of gating, reset, scan shift and clock insertion, and the views with their checks.
The mutants run beside the clock tree, routing and ECO stages of release 1.0, so that CI stays near 30 minutes
on 15 cores. A step written `a+b` in `CI_STEPS` runs both targets side by side and prints each log whole.
`.ci/run` installs what it needs and calls it.

The sign-off command itself is not wrapped: `signoff run signoff/nnt_slice_eco.toml` judges the release 1.1
build in `build/`, and `signoff/nnt_slice.toml` the release 1.0 layout. The figures of a whole run on the final database go into `runs/signoff.csv` with `--record`.

## Open items

- The latest register sees `clk_core` at 2.761 ns at the slow corner, 0.061 ns past the aim of 2.7 ns and
  within the limit of 3.0 ns (run route-4).
- The proof of the routed netlist goes through the synthesized netlist. It holds `scan_en` low and replaces
  the lock-up latches by free inputs, so scan shift is checked only by the shift simulation (tool notes,
  section Equivalence).
- Four mutants survive in run signoff-7: the first stages of two synchronizers (17, 18), a sequencer select that no clock reads (94) and a shift select that is set in slots where no layer boundary reads it (103). No legal test separates them from the design (testbench notes, section Not covered).
- Sign-off's comparison of the final netlist with the RTL (its check `rtl`) proves the outputs, clocks,
  resets and 12,450 of 15,931 registers' next states; 3,489 of 50,414 compare points, among them the address
  pins of the reciprocal table SRAM, rest on 64 random runs of 20,000 cycles without a difference (run
  signoff-7). The project's own proof of the synthesized netlist against the RTL (`make equivalence`) and
  sign-off's proof of the final netlist against the synthesized one (check `equiv`, every compare point)
  together prove the final netlist equal to the RTL with `scan_en` low, outside the SRAMs (tool notes,
  section Equivalence).
- The density rules of the kit's DRC deck were not run by any sign-off run. The whole run on the ECO database
  (run signoff-8) ran the other 862 rules, the extra rules included, with no marker.
- The block holds no fill. Even the densest fill that the kit's filler rules allow leaves 800 um windows of
  Metal2 (11), Metal3 (1) and Metal4 (2) under the 25% minimum density over the block, and the kit's own
  pattern leaves 26, 11 and 12 (run fill-timing-1, integration notes, section Fill). The top's density check
  will report them unless its fill over the block is denser than the kit's shapes allow or the block's
  wiring changes.
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for
  the failing March test (`test=bist_fault`). `make check-sram-models` shows that the eleven other runs give
  the same logs with the kit's models, but the design never reads and writes in one access and takes read
  data at the next edge, so a difference in read-during-write or read-data hold could not show in any run
  (tool notes, section SRAM models). The model has no timing view.
- The flow's extraction still reads single endpoints up to 74 ps away from sign-off's, so the ECO stage keeps
  a setup margin of 0.10 ns (run record Timer correlation with sign-off on route-3, section On the layout of
  run route-4).
- No clock-path slew limit is set in the constraints, so the own clock check reports the worst clock-path
  slew (0.251 ns at the slow corner, run route-4) without judging it. Sign-off judges clock-pin slew at the
  typical corner (65.7 ps, run signoff-7).

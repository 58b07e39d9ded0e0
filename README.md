# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of release 1.2 (run metal-fill-1) with its wires and fill hidden, drawn by
`flow/picture.tcl` (`make doc-picture`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 | bench `test=workload`, run signoff-11 |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench `test=phases+drops`, run signoff-7 |
| Results against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL and both netlists | runs signoff-7, signoff-11 |
| Line and branch coverage | 90% | 99.70% lines, 98.91% branches | run signoff-7 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run signoff-7 |
| Cells | planned 180,000; sign-off limit 315,000 synthesized, buffers and ties aside | 180,365 synthesized for release 1.0 and 179,938 for the patched RTL (175,862 without buffers and ties), 214,724 routed | runs signoff-7, bist-eco-1 |
| Die | 6.04 to 6.13 mm2, 1.595 to 1.605 wide over high | 6.087 mm2, 3,120.96 x 1,950.48 um, 1.600 | run route-4, unchanged by the ECO and the fill |
| Utilization at the floorplan | 62% | 61.9% of the core less macros, halos and blocked channels | run route-4, `make check-floorplan` |
| Setup slack, slow corner, routed | not negative | +0.237 ns by sign-off, whose extraction leaves the fill out; +0.226 ns by the flow with the fill, +0.217 ns with the fill grounded | runs signoff-11, metal-fill-1 |
| Hold slack, routed | not negative | +0.124 ns by sign-off; +0.124 ns fast corner by the flow, with the fill and with it grounded | runs signoff-11, metal-fill-1 |
| Setup margin over the flow's extraction (ECO stage) | 0.10 ns | +0.217 ns with the fill grounded, in every mode at least that | run metal-fill-1, `make fill-timing-modes` |
| Router violations, overflow, antennas | none | 0, 0, 0; sign-off's router check on the filled database 0 violations and 0 shorts | runs route-4, metal-fill-1, signoff-11 |
| Clock insertion delay, slow corner | at most 3.0 ns (aim 2.7 ns) | 2.784 ns latest with the fill (2.808 ns grounded), 2.590 ns mean (SRAM clock pins 2.373 to 2.577 ns) | run metal-fill-1, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.411 ns (0.416 ns grounded) | run metal-fill-1 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.566 ns (2.604 ns grounded) | run metal-fill-1, `make checks-final` |
| Window density of Metal1 to Metal5 (MnFil.h, MnFil.k) | 25% to 75% in every 800 um window | 28.6% (Metal3) to 64.5% (Metal5); no window rule broken by the kit's density deck | run metal-fill-1, `make check-density` |
| Density over the block, Metal1 to Metal5 and TopMetal1 (Mn.j, Mn.k, TM1.c) | aim 35% to 60% (TopMetal1 25% to 70%) | 48.7%, 39.0%, 38.8%, 49.2%, 51.4%; TopMetal1 46.6%; TopMetal2 0% (the top's) | run metal-fill-1 |
| Transition, data and clock pins | 0.50 ns and 0.22 ns (specification) | 1.857 ns and 0.252 ns at the slow corner: missed, listed under open items | run slew-report-1, `make slew-report` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | run metal-fill-1, `make checks-final` |
| Idle power against full load | at most 15% | 3.68% of 144.3 mW (standard cells, typical corner) | run metal-fill-1, `make check-power` |
| Partial-load power against full load | at most 40% | 33.14% of 144.3 mW | run metal-fill-1, `make check-power` |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, shift simulation on the final netlist passes | run metal-fill-1, `make checks-final` |
| LVS, DRC | clean | clean on the filled GDS: LVS with 0 opens, shorts and port faults; the 862 rules of the main deck and the extra rules with no marker | runs signoff-11, signoff-12 |
| Static IR drop | 3% a rail (aim 2%) | 0.145% VDD, 0.096% VSS at 155.0 mW (workload) | runs signoff-7, signoff-11 (sign-off's extraction leaves the fill out) |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist of the patched RTL | run metal-fill-1, `make equivalence-final` |
| Timing models against the netlist | within 1% of the period | every port group within 16 ps at both corners | run metal-fill-1, `make check-views-timing` |
| Timing models' area and leakage | footprint; leakage within 1% of the power run | 6,087,370 um2; 204.9 uW slow, 97.8 uW fast | run metal-fill-1, `make check-views` |
| ECO of release 1.1: cells added, removed, resized, moved; nets rerouted | planned 3, 0, 0, 0; at most 12 | 3, 0, 0, 0; 8 | run signoff-7 (frozen against release 1.0) |
| Metal fill of release 1.2: cells added, removed, resized, moved; nets rerouted | planned 0, 0, 0, 0; 0 (sign-off counts the fill as one) | 0, 0, 0, 0; 1, the fill | run signoff-11 (frozen against release 1.1) |

## Status

Release 1.2 adds the block's own metal fill to the signed-off layout of release 1.1, as a metal-only change.
Filled with the kit's fill pattern, or even with the densest grid of the kit's shapes, the block's area
failed the kit's window density rules (Metal2 under 25% in 26 and 11 of the 28 windows of 800 um), and the
top could not mend that over the block. The cause was the pattern's grid, not the routing (run record Why
fill misses the window density). Stage `15_metal_fill` draws the fill from the free area of Metal1 to Metal5
and TopMetal1, within the kit's filler rules, keeps it further from the clock nets and the slowest paths, and
writes it into the database, DEF and GDS with no cell, wire or via changed (`flow/metal_fill.tcl`, run record
Metal fill of release 1.2). Every window of Metal1 to Metal5 now lies between 28.6% and 64.5%, and the
project's density check runs the kit's density deck on the filled GDS with no window rule broken (`make
check-density`). With the fill drawn in as grounded wires the layout keeps +0.217 ns of setup and +0.124 ns
of hold in every mode. The views, the insertion delay and the arrival files come from the filled layout.
Release 1.2 also sets the block's transition limits in the specification (section Transition limits), which
the layout misses (open items). The design review lists these findings as F1 to F7.

Release 1.2 is signed off on the filled database. The release run of sign-off, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder (run signoff-11), built releases
1.0 and 1.1 and the fill stage from commit 3157b66, was moved forward to commit bd57dee, which adds only the
timing models of the same fill, the sign-off record and the order of the CI steps, and ended with SIGNOFF
PASS under the configuration of release 1.2 (`signoff/nnt_slice_fill.toml`): 32 checks passed, none failed,
levels and faults were not applicable, the frozen check found no cell added, removed, resized or moved, and
the figures agree with the record in `runs/signoff.csv` (21 of 21). The own checks of the same `make signoff`
passed on the filled database, the density check with the kit's deck among them (run record Release 1.2).
`signoff/pending` is empty. The whole run of sign-off on the same build, without `--release` so that the
kit's extra DRC rules ran as well (run signoff-12, moved forward to commit 05c6607, which adds only records
and documents), also ended with SIGNOFF PASS: 32 checks passed, the 862 rules of the main deck and the extra
rules found no marker on the delivered fill, and the 21 figures of the record agreed (run record Whole
sign-off of release 1.2). A first attempt of it was stopped by the out-of-memory killer; the run held about
49 GB at six jobs when it was killed, more than the machine's 47 GB, and the second ran with a swap file.

Release 1.1 was signed off by its release run (run signoff-7, `make signoff SIGNOFF_ARGS=--release` from a
clean checkout with an empty build folder, moved forward to commit 303eda8), which ended with SIGNOFF PASS
under its own configuration (`signoff/nnt_slice_eco.toml`), and by a whole run with the kit's extra DRC
rules and no marker (run signoff-8).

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
(run record Release 1.0). Release 1.1 stays buildable from commit 1968102 (release run signoff-7 on commit
303eda8, whole run signoff-8 on commit f50dd43). The RTL, testbench, layout stage scripts and sign-off
configurations of both (`signoff/nnt_slice.toml`, `signoff/nnt_slice_eco.toml`) are unchanged in release
1.2, whose stage starts from the final database of release 1.1; `make equivalence-1.0` still proves the
final netlist of release 1.0.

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
pictures, KLayout for the GDS merge, the metal fill and the density deck, Verilator, Yosys and Python 3. `tools/check_tools.sh` checks that they are
installed. A whole run of sign-off on the filled database held about 49 GB at six jobs (run signoff-12), so
it needs that much memory, swap included, and nothing else running beside it. The release run, which leaves
the extra DRC rules out, ran in 47 GB at twelve jobs (run signoff-11).

## Building and testing

`make synth`, `make place`, `make eco`, `make views`, `make bench`, `make mutants`, `make equivalence`,
`make checks` and `make check-power` run one step each. The ECO of release 1.1 has its own steps: `make
eco-source` applies the patches in `eco/` to a copy of `rtl/` and `tb/`, `make eco-synth` synthesizes the
patched RTL as the ECO's reference, `make bist-eco` runs the ECO stage on the final database of release 1.0,
and `make equivalence-final` proves the final netlist equal to the patched RTL (`make equivalence-1.0` does
the same for release 1.0). `make metal-fill` builds the fill stage of release 1.2 on the database of release
1.1, `make check-density` runs the kit's density deck on its GDS (14 minutes), `make
fill-timing-modes` times it with the fill drawn in as grounded wires in every mode, and `make slew-report`
holds it to the specification's transition limits. `make fill-cause` maps why the kit's fill missed the
window density on the unfilled layout, and `make fill-timing` times that layout with the fill sets of run
fill-timing-1. `make check-sram-models` runs the bench with both sets of SRAM models. A step is redone when
the content of its inputs changes. `NUM_CORES` sets the thread count (8 by default); layout runs keep four
threads, so that they repeat exactly, and the fill script's result does not depend on its process count.
`make signoff` builds the level from the RTL to GDS and the views, proves the final netlist equal to the
RTL, runs the own checks on the final netlist, database, GDS and views (`make checks-final`, `make
check-power`, `make check-density`, `make check-views`, `make check-views-timing`), and then runs the sign-off
command on the configuration of release 1.2 (`signoff/nnt_slice_fill.toml`), with `SIGNOFF_ARGS` passed on
(for example `--record` or `--release`). It stops at the first check that fails. `make timer-compare` sets the
flow's timing of the final layout beside a sign-off run's, endpoint by endpoint, and `make path-picture`
draws the worst setup paths of a stage.

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement with the floorplan check, the early sign-off on
the placed layout, clock tree, routing, the ECO stages of both releases and the fill stage with the layout
check, the equivalence of both final netlists, the SRAM model comparison, the own checks of gating, reset,
scan shift and clock insertion, and the views with their checks. The density check, the timing with grounded
fill and the transition report are left to `make signoff` and to their own targets, to keep CI near 30
minutes on 15 cores: the early sign-off and the mutants run beside the clock tree, routing and ECO stages of
release 1.0, and the synthesis of the patched RTL beside the fill stage. A step written `a+b` in `CI_STEPS`
runs the targets side by side and prints each log whole. `.ci/run` installs what it needs, stops at once
when the disk holds less than 15 GB free under `build/` (`CI_MIN_FREE_GB`), since a run writes about 8 GB
there, and calls it.

The sign-off command itself is not wrapped: `signoff run signoff/nnt_slice_fill.toml` judges the release 1.2
build in `build/`, `signoff/nnt_slice_eco.toml` the release 1.1 layout (stage `14_bist_eco`) and
`signoff/nnt_slice.toml` the release 1.0 layout. The figures of a whole run on the final database go into
`runs/signoff.csv` with `--record`. The sign-off command's own density rules (`[decks] density`) stay out of
the block's configuration, because the kit's global TopMetal2 rule (TM2.c, at least 25%) can only be met with
the top's TopMetal2, and the block's windows are judged by `make check-density` instead. Sign-off's extraction
leaves the fill out, so its timing is that of the layout without fill; `make fill-timing-modes` gives the
timing with the fill (tool notes, section Metal fill in the extraction).

## Open items

- The latest register sees `clk_core` at 2.784 ns at the slow corner with the fill (2.808 ns with the fill
  grounded, 2.761 ns without it), 0.084 ns past the aim of 2.7 ns and within the limit of 3.0 ns (run
  metal-fill-1).
- The layout misses the specification's transition limits, which release 1.2 sets and the constraints do not
  yet take: at the slow corner 36,103 data pins are over 0.50 ns (worst 1.857 ns, a weak rebuffer driving a
  long net) and 21 clock-network pins over 0.22 ns (worst 0.252 ns, trunk buffer inputs and clock-gate
  outputs, no register or SRAM clock pin), and at the fast corner 934 data pins (run slew-report-1, `make
  slew-report`). The constraints take the limits at the next release that lays the block out again.
- Sign-off's extraction leaves the fill out, so sign-off's slack is that of the layout without fill
  (+0.237 ns). The flow's extraction of the filled layout gives +0.226 ns and the fill drawn in as grounded
  wires +0.217 ns; floating fill was not extracted (tool notes, section Metal fill in the extraction).
- The global density rules over the block's area (Mn.j, TM1.c) are met on Metal1 to Metal5 and TopMetal1;
  TopMetal2 (TM2.c) is left to the top, whose TopMetal2 must reach 25% over the chip. The sign-off command's
  own density rules were not run, for that reason; the kit's density deck runs in `make check-density`.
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
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for
  the failing March test (`test=bist_fault`). `make check-sram-models` shows that the eleven other runs give
  the same logs with the kit's models, but the design never reads and writes in one access and takes read
  data at the next edge, so a difference in read-during-write or read-data hold could not show in any run
  (tool notes, section SRAM models). The model has no timing view.
- The flow's extraction still reads single endpoints up to 74 ps away from sign-off's, so the ECO stage keeps
  a setup margin of 0.10 ns (run record Timer correlation with sign-off on route-3, section On the layout of
  run route-4).
- The GDS merge of stages `12_final` to `14_bist_eco` (`flow/gds_merge.py`, left as it was for releases 1.0
  and 1.1) stops with status 0 under `klayout -zz` when it finds a cell without layout, so make would not stop
  there; sign-off's drc check, which holds each GDS to its database, stands in. The fill stage's merge checks
  that its GDS was written (design review, F6).
- The fill set of run fill-timing-1 called the kit's fill placed fewer small squares than intended and needed
  less room than the kit's script does, so its figures are not the kit's script's; run fill-cause-1 gives both
  (design review, F5).
- The density check takes 14 minutes on the filled GDS and 22 on the unfilled one of its selftest, so `make
  signoff` runs it and CI does not.

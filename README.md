# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of release 2.0 (run metal-fill-3) with its wires and fill hidden, drawn by
`flow/picture.tcl` (`make doc-picture`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 on the RTL | bench `test=workload`, `make bench` |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench `test=phases+drops`, run signoff-7 |
| Results against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL, and on the synthesized and the final netlist from four seeds each | `make bench`, run signoff-16 |
| Line and branch coverage | 90% | 99.70% lines, 98.91% branches | run signoff-16 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run signoff-16 |
| Cells | planned 180,000; sign-off limit 315,000 synthesized, buffers and ties aside | 181,035 synthesized (177,510 without buffers and ties by sign-off), 247,647 routed | runs layout-20-22, signoff-16 |
| Die | 6.04 to 6.13 mm2, 1.595 to 1.605 wide over high | 6.087 mm2, 3,120.96 x 1,950.48 um, 1.600, the outline and pins of release 1.2 | `make check-floorplan`, sign-off's frozen check (run signoff-15) |
| Utilization at the floorplan | 62% | 62.0% of the core less macros, halos and blocked channels; 75.8% of the rows routed | run layout-20-22, `make check-floorplan` |
| Setup slack, slow corner, routed | not negative | +0.256 ns by sign-off, without fill; +0.246 ns by the flow with the fill, +0.244 ns with the fill grounded | runs signoff-15, metal-fill-3 |
| Hold slack, routed | not negative | +0.122 ns fast corner by sign-off, and by the flow with the fill | runs signoff-15, metal-fill-3 |
| Setup margin over the flow's extraction (ECO stage) | 0.10 ns | +0.244 ns with the fill grounded, in every mode at least that | run metal-fill-3, `make fill-timing-modes` |
| Router violations, overflow, antennas | none | 0, 0, 0 | runs layout-20-22, metal-fill-3 |
| Transition, data pins | 0.50 ns (specification) | 0.415 ns slow, 0.285 ns fast with the fill, in every mode, by the flow's transition report, and every constant net a tie cell's wire to one load; 0.4057 ns slow by sign-off without fill, no pin over at any corner | runs metal-fill-3 (`make slew-report`), signoff-15 |
| Transition, clock network | 0.22 ns (specification) | 0.202 ns slow, 0.138 ns fast with the fill; no pin over; 105.9 ps at the typical corner by sign-off (its limit 150 ps) | runs metal-fill-3 (`make slew-report`), signoff-15 |
| Clock insertion delay, slow corner | at most 3.0 ns (aim 2.7 ns) | 2.648 ns latest with the fill (2.635 ns without, 2.663 ns with the fill grounded), 2.475 ns mean (SRAM clock pins 2.271 to 2.454 ns) | run metal-fill-3, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.421 ns | run metal-fill-3 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.287 ns | run metal-fill-3, `make checks-final` |
| Window density of Metal1 to Metal5 (MnFil.h, MnFil.k) | 25% to 75% in every 800 um window | 28.6% (Metal3) to 63.6% (Metal5); no window rule broken by the kit's density deck | run metal-fill-3, `make check-density` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | run metal-fill-3, `make checks-final` |
| Idle power against full load | at most 15% | 3.48% of 152.7 mW (standard cells, typical corner) | run metal-fill-3, `make check-power` |
| Partial-load power against full load | at most 40% | 33.09% of 152.7 mW | run metal-fill-3, `make check-power` |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, each ending on a flop with a reset; shift simulation and four-state reset simulation on the final netlist pass | run metal-fill-3, `make checks-final` |
| LVS, DRC | clean | LVS: no open, no short; DRC: 862 rules of the kit's main and extra decks, no marker | run signoff-16 |
| Static IR drop | 3% a rail (aim 2%) | 0.130% VDD (1.55 mV), 0.105% VSS (1.26 mV) | run signoff-16 |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist | run metal-fill-3, `make equivalence-final` |
| Timing models against the netlist | within 1% of the period | every port group within 4 ps at both corners | run metal-fill-3, `make check-views-timing` |
| Timing models' area and leakage | footprint; leakage within 1% of the power run | 6,087,370 um2; 237.2 uW slow (-0.52%), 110.6 uW fast (-0.31%) | run metal-fill-3, `make check-views` |

## Status

Release 2.0 lays the block out again to the specification's transition limits, on the outline, pins, pin
order, grid and floorplan of release 1.2 and with the function of release 1.1. The layout of release 1.2
had 36,103 data pins over 0.50 ns (worst 1.857 ns) and 21 clock-network pins over 0.22 ns at the slow
corner, because no constraint set a limit and every repair step worked to the Liberty models' 2.5 ns (run
record Why the final layout misses the transition limits). In release 2.0 every mode's constraints set both
limits, the flow repairs slews to 80% of them, the clock tree puts a buffer at least every 900 um, the
clock gates and root buffers sit beside the cells that they drive, and every load of a constant has a tie
cell of its own beside it, since the flow's timer gives constant nets no transition (design review, G8).
The flow's transition report finds no pin over a limit at either corner in any mode with the fill in, and
holds every constant net to a tie cell with one load; sign-off finds no pin over either limit (run
signoff-15). Each scan chain now ends on a flop with a reset, so every output is known after a reset
(G7). The price is 32,923 more cells (247,647 against 214,724), 7.5 points more row utilization (75.8%
against 68.3%) and 5.8% more standard-cell power at full load (152.7 mW against 144.3 mW). The latest
register sees the clock at 2.648 ns with the fill and at 2.663 ns with the fill grounded, within the aim of
2.7 ns (run record Release 2.0 layouts, which lists the layouts tried). The table below sets the two
releases side by side.

| Figure | Release 1.2 (metal-fill-1) | Release 2.0 (metal-fill-3) |
|---|---|---|
| Cells synthesized, routed | 179,938; 214,724 | 181,035; 247,647 |
| Buffers and inverters of repair and the tree, routed | 28,011 | 38,091 |
| Row utilization, routed | 68.3% | 75.8% |
| Standard-cell area | 2,974,878 um2 | 3,298,944 um2 |
| Routed wire of the signal and clock nets, from the database | 14.76 m | 15.38 m |
| Setup slack slow, hold slack fast (flow, with the fill) | +0.226 ns, +0.124 ns | +0.246 ns, +0.122 ns |
| Latest register, mean, skew (slow, with the fill) | 2.784 ns, 2.590 ns, 0.411 ns | 2.648 ns, 2.475 ns, 0.421 ns |
| Worst data and clock transition, slow | 1.857 ns, 0.252 ns | 0.415 ns, 0.202 ns |
| Pins over 0.50 ns and 0.22 ns, slow | 36,103 and 21 | 0 and 0, by the flow with the fill and by sign-off without (run signoff-15) |
| Standard-cell power at full load (typical) | 144.3 mW | 152.7 mW |
| Clock power, SRAM power at full load | 31.5 mW, 8.8 mW | 31.4 mW, 8.8 mW |
| Idle, partial load against full load | 3.68%, 33.14% | 3.48%, 33.09% |
| Flops behind clock gates | 99.59% | 99.59% |
| Leakage, slow and fast | 204.9 uW, 97.8 uW | 237.2 uW, 110.6 uW |
| Static IR drop, VDD and VSS | 0.145%, 0.096% | 0.130%, 0.105% (run signoff-16) |

Release 2.0 is built by the head. Its RTL and bench take the patches of release 1.1 into `rtl/` and `tb/`,
so synthesis, placement, the clock tree, routing, the timing ECO (stage `13_eco`) and the fill stage
(`14_metal_fill`, the stage of release 1.2 with a wider guard around the tightest clock nets) run in one
flow. Its sign-off configuration is `signoff/nnt_slice.toml`, which keeps ports, pins, pin order and outline
frozen against release 1.2 (`signoff/nnt_slice_1.2_outline.def`, cut from the final DEF of release 1.2 by
`scripts/cut_frozen_def.py`).

Release 2.0 was built by `make signoff` from a clean checkout of commit e453ff2 with an empty build folder,
which rebuilt layout-20-22 exactly and passed every own check. On that build the whole sign-off run (run
signoff-16, `-j 4 --record`, with the kit's extra DRC rules) ended with SIGNOFF PASS nnt_slice, 31 checks
passed, and wrote the record (commit d608c8e). The release run on the same build, moved to that commit, ended with SIGNOFF
PASS nnt_slice, 32 checks passed with the record's 21 figures among them and nothing open (run signoff-17,
`signoff run signoff/nnt_slice.toml -j 4 --release`, the last step of `make signoff`). Release 2.0 is signed
off (run record Sign-off of release 2.0).

Releases 1.0, 1.1 and 1.2 stay buildable from their commits: release 1.0 from commit 0f271c6 (release run
signoff-5 on commit 754fb6e), release 1.1 from commit 1968102 (release run signoff-7 on commit 303eda8,
whole run signoff-8 on commit f50dd43) and release 1.2 from commit 9194b45 (release run signoff-11 on commit
bd57dee, whole run signoff-12 on commit 05c6607). Release 1.2 added the block's own metal fill to the layout
of release 1.1 as a metal-only change, and release 1.1 changed how a BIST run starts after a core reset
(specification, section SRAM BIST). The design review lists the findings behind each release as E1 to E4,
F1 to F7 and G1 to G6.

The hand-off holds the views that `make views` builds from the final database: the LEF abstract and the
Liberty timing models at the slow and fast corners (committed in `views/`, where sign-off checks that they
equal a fresh build), the final netlist, the parasitics of both corners, the merged GDS and the integration
constraints (`constraints/integration.sdc`). The integration notes (`doc/integration.rst`) tell how to place,
power, clock and test the block, and what changed for the top in release 2.0.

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
installed. Sign-off's memory grows with its job count. On release 1.2 a whole run held about 49 GB at six
jobs, more than the machine's 47 GB, a release run at twelve jobs was stopped by the out-of-memory killer,
and one at eight jobs held 40.7 GB at its sampled peak. `make signoff` therefore runs sign-off at its own
job count, `SIGNOFF_JOBS` (4 by default), apart from `NUM_CORES`. On release 2.0, with no swap,
`scripts/memory_sampler.py` (which samples the machine's memory in use every 5 s and keeps the peak with the
largest processes) measured these peaks at four jobs, each run alone on the machine:

| Run | Peak in use of 47.2 GB | Largest processes at the peak | Time |
|---|---|---|---|
| Whole run, with the kit's extra DRC rules (signoff-16) | 42.6 GB | sign-off 16.6 GB, a routing check 6.8 GB, three KLayout runs of the extra rules 19.0 GB | 108 min |
| Release run (signoff-17) | 32.6 GB | sign-off 16.5 GB, KLayout runs of the main deck 11.4 GB, the LVS extraction 4.2 GB | 66 min |
| Build and own checks of `make signoff` before sign-off, with a CI run beside it | 9.6 GB | | 48 min |

The whole run leaves under 5 GB free at four jobs, so run nothing beside it and give it no more jobs; three
jobs were not measured.

## Building and testing

`make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make metal-fill`, `make views`,
`make bench`, `make mutants`, `make equivalence`, `make checks` and `make check-power` run one step each.
`make equivalence-final` proves the final netlist equal to the RTL through the synthesized netlist. `make
slew-report` holds the final stage to the specification's transition limits in every mode at both corners
and fails on any pin over a limit or any constant net that is not a tie cell's wire to one load, `make check-density` runs the kit's density deck on the filled GDS (14
minutes), and `make fill-timing-modes` times the layout with the fill drawn in as grounded wires in every
mode. `make slew-cause` maps the pins of a transition report to their causes, `make fill-cause` maps why the
kit's fill missed the window density on the unfilled layout, and `make fill-timing` times that layout with
the fill sets of run fill-timing-1. `make check-sram-models` runs the bench with both sets of SRAM models,
and `make gds-merge-selftest` shows that the GDS merge stops on a cell without layout. A step is redone when
the content of its inputs changes. `NUM_CORES` sets the thread count (8 by default); layout runs keep four
threads, so that they repeat exactly, and the fill script's result does not depend on its process count.

`make signoff` builds the level from the RTL to GDS and the views, proves the final netlist equal to the
RTL, runs the own checks on the final netlist, database, GDS and views (`make checks-final`, `make
check-power`, `make slew-report`, `make check-density`, `make check-views`, `make check-views-timing`), and
then runs the sign-off command on `signoff/nnt_slice.toml` at `SIGNOFF_JOBS` jobs (4 by default), with
`SIGNOFF_ARGS` passed on (for example `--record` or `--release`). It stops at the first check that fails.
`make timer-compare` sets the flow's timing of the final layout beside a sign-off run's, endpoint by
endpoint, and `make path-picture` draws the worst setup paths of a stage.

The test command is `make ci`. It runs the model tests, the testbench, mutants and coverage, synthesis and
its equivalence with the RTL, the layout through placement with the floorplan check, the early sign-off on
the placed layout, the clock tree, routing, the timing ECO and the fill stage with the layout check, the
equivalence of the final netlist, the SRAM model comparison, the own checks of gating, reset, scan shift and
clock insertion and slew, the transition report, the views with their checks and the self-test of the GDS
merge. The density check and the timing with grounded fill are left to `make signoff` and to their own
targets, to keep CI near 30 minutes on 15 cores; the mutants run beside the clock tree, routing and ECO
stages. A step written `a+b` in `CI_STEPS` runs the targets side by side and prints each log whole.
`.ci/run` installs what it needs, stops at once when the disk holds less than 15 GB free under `build/`
(`CI_MIN_FREE_GB`), since a run writes about 8 GB there, and calls it.

The sign-off command itself is not wrapped: `signoff run signoff/nnt_slice.toml` judges the build in
`build/`. The figures of a whole run on the final database go into `runs/signoff.csv` with `--record`.
Sign-off takes `--record` only in a run of its own, not with `--release`: write the record with a whole run
(`signoff run signoff/nnt_slice.toml -j 4 --record`), commit it, and then run `make signoff
SIGNOFF_ARGS=--release`, which compares the release's figures with it. The
sign-off command's own density rules (`[decks] density`) stay out of the block's configuration, because the
kit's global TopMetal2 rule (TM2.c, at least 25%) can only be met with the top's TopMetal2, and the block's
windows are judged by `make check-density` instead. Sign-off's extraction leaves the fill out, so its timing
is that of the layout without fill; `make fill-timing-modes` gives the timing with the fill (tool notes,
section Metal fill in the extraction).

## Open items

- The flow's timer gives constant nets no transition, so the transition report holds them by their shape
  alone: each must be a tie cell's wire to one load within 150 um (the longest is 102.6 um, to a tied SRAM
  pin whose tie cell stands outside the macro halo). Sign-off times these nets and found none over a limit
  (run signoff-15), but the flow itself has no slew figure for them (design review, G8).
- The worst clock-network transition with the fill is 0.202 ns at the slow corner, 18 ps under the limit,
  at the input of a leaf buffer of `clk_core`'s tree; the fill keeps 3 um from the clock nets over 0.20 ns,
  those of clock gates among them (run metal-fill-3).
- The pins stay where release 1.2 has them, and nets between the logic south and north of the east SRAM
  pair must go round it; the ECO stage routes them again with a length bound and buffers any that stays
  over the data target at the far side of its detour (one net in layout-20-22; run record Release 2.0
  layouts).
- Sign-off's extraction leaves the fill out, so sign-off's slack is that of the layout without fill. The
  flow's extraction of the filled layout gives +0.246 ns and the fill drawn in as grounded wires +0.244 ns;
  floating fill was not extracted (tool notes, section Metal fill in the extraction).
- The global density rules over the block's area (Mn.j, TM1.c) are met on Metal1 to Metal5 and TopMetal1;
  TopMetal2 (TM2.c) is left to the top, whose TopMetal2 must reach 25% over the chip. The sign-off command's
  own density rules were not run, for that reason; the kit's density deck runs in `make check-density`.
- The release run leaves the kit's extra DRC rules out; they ran in the whole run (run signoff-16) with no
  marker. Both runs take the SRAMs as black boxes in DRC and LVS.
- The proof of the routed netlist goes through the synthesized netlist. It holds `scan_en` low and replaces
  the lock-up latches by free inputs, so scan shift is checked only by the shift simulation (tool notes,
  section Equivalence).
- Three mutants survive in run signoff-16: the first stages of two synchronizers (17, 18) and a sequencer select that no clock reads (94). Mutant 103, a shift select that is set in slots where no layer boundary reads it, survived in run signoff-7 and was set aside in run signoff-16. No legal test separates them from the design (testbench notes, section Not covered).
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for
  the failing March test (`test=bist_fault`). `make check-sram-models` shows that the eleven other runs give
  the same logs with the kit's models, but the design never reads and writes in one access and takes read
  data at the next edge, so a difference in read-during-write or read-data hold could not show in any run
  (tool notes, section SRAM models). The model has no timing view.
- The flow's extraction read single endpoints up to 74 ps away from sign-off's on release 1.0, so the ECO
  stage keeps a setup margin of 0.10 ns (run record Timer correlation with sign-off on route-3). On
  layout-20-22 (run timer-compare-5, against run signoff-15) the worst setup slack is 10 ps under sign-off's
  and the worst hold slack equal; 94 of the 100 worst setup endpoints lie within 20 ps, and the other six,
  row registers of group 1's weight bank fed from its SRAM, 21 to 29 ps under sign-off's (run record
  Release 2.0 layouts, section Sign-off on layout-20-22).
- The fill set of run fill-timing-1 called the kit's fill placed fewer small squares than intended and needed
  less room than the kit's script does, so its figures are not the kit's script's; run fill-cause-1 gives both
  (design review, F5).
- The density check takes 14 minutes on the filled GDS and 22 on the unfilled one of its selftest, so `make
  signoff` runs it and CI does not.

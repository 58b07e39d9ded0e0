# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of release 2.0 (run metal-fill-2) with its wires and fill hidden, drawn by
`flow/picture.tcl` (`make doc-picture`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 on the RTL | bench `test=workload`, `make bench` |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench `test=phases+drops`, run signoff-7 |
| Results against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL; the netlists of release 2.0 are not yet simulated by sign-off | `make bench` |
| Line and branch coverage | 90% | not yet run on release 2.0 (release 1.2: 99.70% lines, 98.91% branches) | run signoff-7 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | not yet run on release 2.0 (release 1.2: 28 of 30, 18 of 20) | run signoff-7 |
| Cells | planned 180,000; sign-off limit 315,000 synthesized, buffers and ties aside | 181,035 synthesized (177,519 without buffers and ties), 250,392 routed | run layout-20-17 |
| Die | 6.04 to 6.13 mm2, 1.595 to 1.605 wide over high | 6.087 mm2, 3,120.96 x 1,950.48 um, 1.600, the outline and pins of release 1.2 | `make check-floorplan`, sign-off's frozen check on layout-20-17 |
| Utilization at the floorplan | 62% | 62.0% of the core less macros, halos and blocked channels; 76.5% of the rows routed | run layout-20-17, `make check-floorplan` |
| Setup slack, slow corner, routed | not negative | sign-off's slack check passes in every mode at every corner (run signoff-14, no figure recorded); +0.293 ns by the flow with the fill, +0.283 ns with the fill grounded | runs signoff-14, metal-fill-2 |
| Hold slack, routed | not negative | sign-off's slack check passes (run signoff-14); +0.118 ns fast corner by the flow with the fill | runs signoff-14, metal-fill-2 |
| Setup margin over the flow's extraction (ECO stage) | 0.10 ns | +0.283 ns with the fill grounded, in every mode at least that | run metal-fill-2, `make fill-timing-modes` |
| Router violations, overflow, antennas | none | 0, 0, 0 | runs layout-20-17, metal-fill-2 |
| Transition, data pins | 0.50 ns (specification) | 0.404 ns slow, 0.287 ns fast with the fill, in every mode, by the flow's transition report; sign-off's electrical check finds 6 pins over at the slow corner, worst 1.551 ns: missed, listed under open items | runs metal-fill-2 (`make slew-report`), signoff-14 |
| Transition, clock network | 0.22 ns (specification) | 0.206 ns slow, 0.134 ns fast with the fill; no pin over | run metal-fill-2, `make slew-report` |
| Clock insertion delay, slow corner | at most 3.0 ns (aim 2.7 ns) | 2.691 ns latest with the fill (2.668 ns without, 2.707 ns with the fill grounded: the aim is missed by 7 ps, listed under open items), 2.513 ns mean (SRAM clock pins 2.348 to 2.510 ns) | run metal-fill-2, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.389 ns | run metal-fill-2 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.344 ns | run metal-fill-2, `make checks-final` |
| Window density of Metal1 to Metal5 (MnFil.h, MnFil.k) | 25% to 75% in every 800 um window | 28.5% (Metal3) to 62.8% (Metal5); no window rule broken by the kit's density deck | run metal-fill-2, `make check-density` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | run metal-fill-2, `make checks-final` |
| Idle power against full load | at most 15% | 3.47% of 153.7 mW (standard cells, typical corner) | run metal-fill-2, `make check-power` |
| Partial-load power against full load | at most 40% | 32.76% of 153.7 mW | run metal-fill-2, `make check-power` |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, shift simulation on the final netlist passes | run metal-fill-2, `make checks-final` |
| LVS, DRC | clean | not yet run on release 2.0; the router left no violation | runs layout-20-17, metal-fill-2 |
| Static IR drop | 3% a rail (aim 2%) | not yet run on release 2.0 (release 1.2: 0.145% VDD, 0.096% VSS) | run signoff-11 |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist | run metal-fill-2, `make equivalence-final` |
| Timing models against the netlist | within 1% of the period | every port group within 4 ps at both corners | run metal-fill-2, `make check-views-timing` |
| Timing models' area and leakage | footprint; leakage within 1% of the power run | 6,087,370 um2; 241.8 uW slow, 112.2 uW fast | run metal-fill-2, `make check-views` |

## Status

Release 2.0 lays the block out again to the specification's transition limits, on the outline, pins, pin
order, grid and floorplan of release 1.2 and with the function of release 1.1. The layout of release 1.2
had 36,103 data pins over 0.50 ns (worst 1.857 ns) and 21 clock-network pins over 0.22 ns at the slow
corner, because no constraint set a limit and every repair step worked to the Liberty models' 2.5 ns (run
record Why the final layout misses the transition limits). In release 2.0 every mode's constraints set both
limits, the flow repairs slews to 80% of them, the clock tree puts a buffer at least every 900 um, and the
clock gates and root buffers sit beside the cells that they drive. The flow's transition report finds no
pin over a limit at either corner in any mode, with the fill in, but sign-off's electrical check still finds
six pins over 0.50 ns on two nets that the flow's timer sees without a transition (open items). The price is 35,668 more cells (250,392 against 214,724), 8.2 points more
row utilization (76.5% against 68.3%) and 6.5% more standard-cell power at full load (153.7 mW against
144.3 mW); the latest register sees the clock at 2.691 ns,
within the aim of 2.7 ns, and at 2.707 ns with the fill grounded (run record Release 2.0 layouts, which
lists the layouts tried). The table below sets the two releases side by side.

| Figure | Release 1.2 (metal-fill-1) | Release 2.0 (metal-fill-2) |
|---|---|---|
| Cells synthesized, routed | 179,938; 214,724 | 181,035; 250,392 |
| Buffers and inverters of repair and the tree, routed | 28,011 | 39,148 |
| Row utilization, routed | 68.3% | 76.5% |
| Standard-cell area | 2,974,878 um2 | 3,332,637 um2 |
| Routed wire of the signal and clock nets, from the database | 14.76 m | 15.53 m |
| Setup slack slow, hold slack fast (flow, with the fill) | +0.226 ns, +0.124 ns | +0.293 ns, +0.118 ns |
| Latest register, mean, skew (slow, with the fill) | 2.784 ns, 2.590 ns, 0.411 ns | 2.691 ns, 2.513 ns, 0.389 ns |
| Worst data and clock transition, slow | 1.857 ns, 0.252 ns | 0.404 ns, 0.206 ns |
| Pins over 0.50 ns and 0.22 ns, slow | 36,103 and 21 | 0 and 0 by the flow; 6 and 0 by sign-off (run signoff-14) |
| Standard-cell power at full load (typical) | 144.3 mW | 153.7 mW |
| Clock power, SRAM power at full load | 31.5 mW, 8.8 mW | 31.8 mW, 8.8 mW |
| Idle, partial load against full load | 3.68%, 33.14% | 3.47%, 32.76% |
| Flops behind clock gates | 99.59% | 99.59% |
| Leakage, slow and fast | 204.9 uW, 97.8 uW | 241.8 uW, 112.2 uW |
| Static IR drop, VDD and VSS | 0.145%, 0.096% | not yet measured by sign-off |

Release 2.0 is built by the head. Its RTL and bench take the patches of release 1.1 into `rtl/` and `tb/`,
so synthesis, placement, the clock tree, routing, the timing ECO (stage `13_eco`) and the fill stage
(`14_metal_fill`, the stage of release 1.2 with a wider guard around the tightest clock nets) run in one
flow. Its sign-off configuration is `signoff/nnt_slice.toml`, which keeps ports, pins, pin order and outline
frozen against release 1.2 (`signoff/nnt_slice_1.2_outline.def`, cut from the final DEF of release 1.2 by
`scripts/cut_frozen_def.py`).

Release 2.0 is not signed off yet. Its release run, `make signoff SIGNOFF_ARGS="--release --record"` from a
clean checkout with an empty build folder, was started on commit a2a7f62 (run signoff-13) and rebuilt the
layout exactly, but stopped before sign-off, at the four-state reset check of `make checks-final`: scan chain 2 ended on a flop whose reset is tied off, so
`scan_out[2]` stayed unknown after a reset in the functional mode. A scan stitch that ends every chain on a
flop with a reset placed the block differently, and its tree left four clock pins over 0.22 ns (run record
Release 2.0 layouts, section Scan chain ends), so the head keeps the layout of run layout-20-17 with that
check failing, listed under open items. A partial run of sign-off on that build (run signoff-14) passed
its frozen and slack checks and failed its electrical check on six pins on constant nets that the flow's timer gives no transition
(open items). Closing both, the release run, the whole run with the kit's extra DRC
rules and the memory measurements of both are the next work; until then the rows of the table above that
only sign-off measures stand open.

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
job count, `SIGNOFF_JOBS` (4 by default), apart from `NUM_CORES`. The peaks of both runs at four jobs on
release 2.0 have not been measured yet; `scripts/memory_sampler.py`, started beside a run, samples the
machine's memory in use and writes the peak with the largest processes. Run nothing else beside a whole run.

## Building and testing

`make synth`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make metal-fill`, `make views`,
`make bench`, `make mutants`, `make equivalence`, `make checks` and `make check-power` run one step each.
`make equivalence-final` proves the final netlist equal to the RTL through the synthesized netlist. `make
slew-report` holds the final stage to the specification's transition limits in every mode at both corners
and fails on any pin over a limit, `make check-density` runs the kit's density deck on the filled GDS (14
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
`build/`. The figures of a whole run on the final database go into `runs/signoff.csv` with `--record`. The
sign-off command's own density rules (`[decks] density`) stay out of the block's configuration, because the
kit's global TopMetal2 rule (TM2.c, at least 25%) can only be met with the top's TopMetal2, and the block's
windows are judged by `make check-density` instead. Sign-off's extraction leaves the fill out, so its timing
is that of the layout without fill; `make fill-timing-modes` gives the timing with the fill (tool notes,
section Metal fill in the extraction).

## Open items

- Sign-off's electrical check on layout-20-17 (run signoff-14, `--only slack,electrical,frozen,clocks`, its clocks check stopped before it reported)
  finds six pins over 0.50 ns at the slow corner in every mode, worst `load_slew130034/A` at 1.551 ns on
  the net of `rebuffer508` (an `sg13g2_inv_1` driving 923 um to three loads), and two over at the fast
  corner. The net is a constant: an `sg13g2_tiehi` (`rebuffer17_60588`) drives an `sg13g2_inv_8` and that
  inverter `rebuffer508`, which timing repair had put on the tie net. The flow's timer gives a constant net
  no transition (0.000 ns at `rebuffer508/Y`), so neither repair nor `make slew-report` saw it, while
  sign-off holds every pin to the limit. The fix, a tie cell beside each such load in place of the inverters,
  is the next work.
- The four-state reset simulation of the final netlist (`make checks-final`) fails: scan chain 2 ends on a
  flop whose reset is tied off, so `scan_out[2]` stays unknown after a reset in the functional mode, where
  the scan outputs carry the last flop of each chain. `make signoff` stops there. CI runs the same check on
  the synthesized netlist only, where it passes (run record Release 2.0 layouts, section Scan chain ends).
- With the fill drawn in as grounded wires, the bound on what the fill adds, the latest register sees
  `clk_core` at 2.707 ns, 7 ps past the aim of 2.7 ns and within the limit of 3.0 ns; with the flow's
  extraction of the fill it is 2.691 ns (run metal-fill-2). Every layout with the pin placer's pins that
  met the clock transition limit put it at 2.74 to 3.06 ns (run record Release 2.0 layouts).
- The worst clock-network transition with the fill is 0.206 ns at the slow corner, 14 ps under the limit,
  at the input of a trunk buffer of a gated subtree; the fill keeps 3 um from the seven clock nets over
  0.20 ns (run metal-fill-2).
- The pins stay where release 1.2 has them, and nine nets between the logic south and north of the east SRAM
  pair must go round it; the ECO stage buffers each of them at the far side of its detour (run record
  Release 2.0 layouts).
- Sign-off's extraction leaves the fill out, so sign-off's slack is that of the layout without fill. The flow's extraction of the filled layout gives +0.293 ns and the fill drawn in as grounded
  wires +0.283 ns; floating fill was not extracted (tool notes, section Metal fill in the extraction).
- The global density rules over the block's area (Mn.j, TM1.c) are met on Metal1 to Metal5 and TopMetal1;
  TopMetal2 (TM2.c) is left to the top, whose TopMetal2 must reach 25% over the chip. The sign-off command's
  own density rules were not run, for that reason; the kit's density deck runs in `make check-density`.
- The whole run of sign-off with the kit's extra DRC rules has not been run on release 2.0; the release run
  leaves those rules out.
- The proof of the routed netlist goes through the synthesized netlist. It holds `scan_en` low and replaces
  the lock-up latches by free inputs, so scan shift is checked only by the shift simulation (tool notes,
  section Equivalence).
- Four mutants survive in run signoff-7: the first stages of two synchronizers (17, 18), a sequencer select that no clock reads (94) and a shift select that is set in slots where no layer boundary reads it (103). No legal test separates them from the design (testbench notes, section Not covered). The mutants have not been run on the RTL of release 2.0, which is that of release 1.1.
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for
  the failing March test (`test=bist_fault`). `make check-sram-models` shows that the eleven other runs give
  the same logs with the kit's models, but the design never reads and writes in one access and takes read
  data at the next edge, so a difference in read-during-write or read-data hold could not show in any run
  (tool notes, section SRAM models). The model has no timing view.
- The flow's extraction read single endpoints up to 74 ps away from sign-off's on release 1.0, so the ECO
  stage keeps a setup margin of 0.10 ns (run record Timer correlation with sign-off on route-3). The
  comparison has not been run again on the layout of release 2.0.
- The fill set of run fill-timing-1 called the kit's fill placed fewer small squares than intended and needed
  less room than the kit's script does, so its figures are not the kit's script's; run fill-cause-1 gives both
  (design review, F5).
- The density check takes 14 minutes on the filled GDS and 22 on the unfilled one of its selftest, so `make
  signoff` runs it and CI does not.

# nnt_slice

`nnt_slice` is one neural track-trigger inference slice of the first-level trigger ASIC, built as a hardened
partition on IHP SG13G2 at 127.2 MHz (7.86 ns). It takes a 2D track from the Hough finder on its west edge, runs
a small attention network on the track's nine drift-chamber segments on an array of 144 multiply-accumulate
lanes, and sends vertex z, polar angle and a fake-track score east. It accepts a track every 32 clocks and
gives each result within 116 clocks. Eight 512x64 SRAMs hold 32 expert weight sets and three 256x16 SRAMs hold
the tanh and reciprocal tables. A 32-bit AHB-Lite slave on its own 50 MHz clock loads memories and settings.

![Routed nnt_slice: banks in a north row, a south row and an east pair, table SRAMs in the middle band](doc/images/nnt_slice_routed.png)

The picture is the final layout of release 2.2 (run metal-fill-10) with its wires and fill hidden, drawn by
`flow/picture.tcl` (`make doc-picture`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Interval between results, sustained | 32 clocks | 32 on the RTL | bench `test=workload`, `make bench` |
| Latency, sampling edge to result | at most 120 clocks | 85 to 116 over all 32 phases | bench `test=phases+drops`, run signoff-7 |
| Results against the reference model | bit-exact | 12 of 12 bench runs pass on the RTL, and on the synthesized and the final netlist from four seeds each | `make bench`, run signoff-24 |
| Line and branch coverage | 90% | 99.71% lines, 98.94% branches | run signoff-24 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | run signoff-24 |
| Cells | planned 180,000; sign-off limit 315,000 synthesized, buffers and ties aside | 181,644 synthesized (177,066 without buffers and ties), 243,558 routed | runs layout-22-1, signoff-21 |
| Die | 6.04 to 6.13 mm2, 1.595 to 1.605 wide over high | 6.087 mm2, 3,120.96 x 1,950.48 um, 1.600, the outline and pins of release 1.2 | `make check-floorplan`, sign-off's frozen check (run signoff-21) |
| Utilization at the floorplan | 62% | 62.3% of the core less macros, halos and blocked channels; 75.2% of the rows routed | run layout-22-1, `make check-floorplan` |
| Setup slack, slow corner, routed | not negative | +0.310 ns by sign-off, without fill; +0.268 ns by the flow with the fill, +0.257 ns with the fill grounded | runs signoff-21, metal-fill-10 |
| Hold slack, routed | not negative | +0.119 ns fast corner by sign-off; +0.110 ns by the flow with the fill | runs signoff-21, metal-fill-10 |
| Setup margin over the flow's extraction (ECO stage) | 0.10 ns | +0.257 ns with the fill grounded in the functional and BIST modes, +0.218 ns in scan capture | run metal-fill-10, `make fill-timing-modes` |
| `scan_en` in scan capture, to every SCE pin | 7.86 ns bound (tester: a 40 ns period) | +0.385 ns slow, +5.100 ns fast; hold with the tester's change at 5 ns +3.850 ns | run metal-fill-10, `make scan-enable-layout` |
| Router violations, overflow, antennas | none | 0, 0, 0 | runs layout-22-1, metal-fill-10 |
| Transition, data pins | 0.50 ns (specification) | 0.4882 ns slow, 0.2934 ns fast with the fill, in every mode, by the flow's transition report, and every constant net a tie cell's wire to one load; 0.397 ns slow by sign-off without fill, no pin over at any corner | runs metal-fill-10 (`make slew-report`), signoff-21 |
| Transition, clock network | 0.22 ns (specification) | 0.2003 ns slow, 0.1251 ns fast with the fill; no pin over; 120.3 ps at the typical corner by sign-off (its limit 150 ps) | runs metal-fill-10 (`make slew-report`), signoff-21 |
| Clock insertion delay, slow corner | at most 3.0 ns (aim 2.7 ns) | 2.942 ns latest with the fill (2.913 ns without, 2.961 ns with the fill grounded), 2.678 ns mean (SRAM clock pins 2.516 to 2.658 ns); the aim is missed | run metal-fill-10, `make checks-final` |
| Clock skew, slow corner | at most 0.6 ns | 0.558 ns | run metal-fill-10 |
| Result registers' clock, slow corner | 2.7 ns or earlier | 2.517 ns | run metal-fill-10, `make checks-final` |
| Window density of Metal1 to Metal5 (MnFil.h, MnFil.k) | 25% to 75% in every 800 um window | 28.9% (Metal3) to 67.3% (Metal5) by the fill stage's report; no window rule broken by the kit's density deck | run metal-fill-10, `make check-density` |
| Flops behind clock gates | at least 90% | 99.59% of the final netlist | run metal-fill-10, `make checks-final` |
| Idle power against full load | at most 15% | 3.70% of 152.7 mW (standard cells, typical corner) | run metal-fill-10, `make check-power` |
| Partial-load power against full load | at most 40% | 33.35% of 152.7 mW | run metal-fill-10, `make check-power` |
| Scan chains | 16, balanced | 16 of 995 or 996 flops, each ending on a flop with a reset; shift simulation and four-state reset simulation on the final netlist pass | run metal-fill-10, `make checks-final` |
| LVS, DRC | clean | LVS: no open, no short, 346 ports; DRC: 590 rules of the kit's main deck, no marker | run signoff-24 |
| Static IR drop | 3% a rail (aim 2%) | 0.158% VDD (1.89 mV), 0.090% VSS (1.08 mV) | run signoff-21 |
| Routed netlist equal to the RTL | proved | proved, through the synthesized netlist | run metal-fill-10, `make equivalence-final` |
| SRAM pins under a core reset | move only at `clk_core` edges | every register that reaches an SRAM pin without a register takes the `clk_core` reset copy; no SRAM pin moves between edges in any bench run | `make check-sram-resets`, `make bench` |
| Timing models against the netlist | within 1% of the period | every port group within 6 ps at both corners | run metal-fill-10, `make check-views-timing` |
| Timing models' area and leakage | footprint; leakage within 1% of the power run | 6,087,370 um2; 235.2 uW slow (-0.55%), 109.8 uW fast (-0.32%) | run metal-fill-10, `make check-views` |

## Status

Release 2.2 repairs one defect of release 2.1 and lays the block out again, on the outline, pins, pin order,
grid and floorplan of release 1.2 (design review, I1). A core reset cleared at once the flops of the
sequencer, the head and the softmax that drive SRAM read pins without a register, so it moved `A_MEN`,
`A_REN` and `A_ADDR` of the weight and table SRAMs between two `clk_core` edges, inside the macros' setup or
hold window when the reset fell near an edge. Every flop whose output reaches an SRAM pin without a register
now takes the `clk_core` copy of the core reset, as the memory port's request stage and the BIST address
walk already did, and the specification lists them (section Clocks and resets).

Three checks fail on release 2.1 and pass on release 2.2 (run record Release 2.2). `make check-sram-resets`
walks back from every SRAM input pin in the flattened RTL and fails on a register with another asynchronous
reset. The SRAM models' pin check now watches every input pin of both ports. The bench part `traffic_cuts`
asserts the core reset 48 times in mid-traffic at random points of the cycle. On the new layout the latest
register sees `clk_core` at 2.942 ns with the fill, 0.242 ns past the aim of 2.7 ns and within the limit of
3.0 ns (G4). The table below sets the two releases side by side.

| Figure | Release 2.1 (metal-fill-9) | Release 2.2 (metal-fill-10) |
|---|---|---|
| Cells synthesized, routed | 180,427; 238,550 | 181,644; 243,558 |
| Row utilization, routed | 73.7% | 75.2% |
| Setup slack slow, hold slack fast (flow, with the fill) | +0.308 ns, +0.120 ns | +0.268 ns, +0.110 ns |
| Setup slack slow, hold slack fast (sign-off, without fill) | +0.329 ns, +0.119 ns (run signoff-19) | +0.310 ns, +0.119 ns (run signoff-21) |
| Latest register, mean, skew (slow, with the fill) | 2.740 ns, 2.532 ns, 0.421 ns | 2.942 ns, 2.678 ns, 0.558 ns |
| Mean arrival in the arrival files, `clk_core` and `clk_ahb`, slow | 2.3558 ns, 1.0437 ns | 2.4951 ns, 1.2734 ns |
| Worst data and clock transition, slow | 0.4451 ns, 0.1956 ns | 0.4882 ns, 0.2003 ns |
| `scan_en` to every SCE pin, slow | 2.378 ns of slack | 0.385 ns of slack |
| Standard-cell power at full load (typical) | 149.9 mW | 152.7 mW |
| Idle, partial load against full load | 3.33%, 32.93% | 3.70%, 33.35% |
| Leakage in the timing models, slow and fast | 229.6 uW, 107.3 uW | 235.2 uW, 109.8 uW |
| Static IR drop, VDD and VSS | 0.150%, 0.136% (run signoff-19) | 0.158%, 0.090% (run signoff-21) |

Release 2.2 is built by the head. Synthesis, placement, the clock tree, routing, the ECO stage (`13_eco`)
and the fill stage (`14_metal_fill`) run in one flow from the RTL, and the sign-off configuration
`signoff/nnt_slice.toml` keeps ports, pins, pin order and outline frozen against release 1.2
(`signoff/nnt_slice_1.2_outline.def`, cut from the final DEF of release 1.2 by `scripts/cut_frozen_def.py`).
The ECO and fill stages are stages of this flow and serve the new layout as they served that of release
2.1, so no script or patch of an earlier ECO or metal change lies outside the build.

Release 2.2 was built by `make signoff`'s steps from a clean checkout of commit 962c9d3 with an empty build
folder, which rebuilt layout-22-1 exactly (the ECO stage's DEF has the same checksum as that of the layout
run) and passed every own check on the way. Sign-off's record run on the layout run's build (run signoff-21,
`-j 4 --record`, every check but drc, lvs, gatesim, mutants, coverage and rebuilt) passed all 24 of its
checks and wrote the record (commit fb365dc). The first release run on the clean build (run signoff-22,
`make signoff SIGNOFF_ARGS=--release`) failed the gate-level check on a testbench stimulus, which commit
71bc6a9 mends (run record Release 2.2). Moved to that commit, the build ran the own checks that read the
testbench again (`make check-rtl-resets check-sram-models`) and then `signoff run signoff/nnt_slice.toml -j 4
--release` (run signoff-24), which ended with SIGNOFF PASS nnt_slice, 32 checks passed with the record's 21
figures among them and nothing open, in 87 minutes. Run signoff-23, the same release run in a folder
where sign-off found no locked limits to compare, had passed the 31 other checks. Release 2.2 is signed off
(run record Release 2.2).

Releases 1.0 to 2.1 stay buildable from their commits: release 1.0 from commit 0f271c6 (release run
signoff-5 on commit 754fb6e), release 1.1 from commit 1968102 (release run signoff-7 on commit 303eda8,
whole run signoff-8 on commit f50dd43), release 1.2 from commit 9194b45 (release run signoff-11 on commit
bd57dee, whole run signoff-12 on commit 05c6607), release 2.0 from commit 518153f (whole run signoff-16
on commit e453ff2, release run signoff-17 on commit d608c8e) and release 2.1 from commit 4a1355d (record
run signoff-19, release run signoff-20 on commit 48a6a56). Release 1.2 added the block's own metal fill
to the layout of release 1.1 as a metal-only change, release 1.1 changed how a BIST run starts after a core
reset (specification, section SRAM BIST), and release 2.0 laid the block out again to the specification's
transition limits, and release 2.1 repaired four defects of release 2.0, the reset crossings among them. The
design review lists the findings behind each release as E1 to E4, F1 to F7, G1 to G8, H1 to H6 and I1.

The hand-off holds the views that `make views` builds from the final database: the LEF abstract and the
Liberty timing models at the slow and fast corners (committed in `views/`, where sign-off checks that they
equal a fresh build), the final netlist, the parasitics of both corners, the merged GDS and the integration
constraints (`constraints/integration.sdc`). The integration notes (`doc/integration.rst`) tell how to place,
power, clock and test the block, and what changed for the top in release 2.2.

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
| `scripts/` | Own checks (floorplan, scan, layout, views, SRAM pin resets, timer correlation) and the CI step runner |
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
| Release run of release 2.2 (signoff-24) | 32.3 GB | sign-off 16.4 GB, sign-off 8.6 GB, signo 4.0 GB | 87 min |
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

`make check-rtl-resets` runs every bench run in the simulator with the reset checks of
`tb/nnt_reset_checks.sv` bound into the RTL, which sign-off's bench does not take, and its self-test shows
them fail on a copy of the RTL whose reset copies clear at once. `make check-sram-resets` flattens the RTL
with Yosys and walks back from every input pin of the eleven SRAMs to the registers that reach it without a
register, and fails if one of them takes an asynchronous reset other than the `clk_core` copy of the core
reset, or if a port other than `bist_en` reaches a pin. Its self-test gives the softmax the synchronized
reset in a copy of the RTL and expects the failure. `make check-scan-enable` times `scan_en` in
scan capture at both corners on the placed design (`SCAN_ENABLE_STAGE` names another stage), `make
scan-enable-layout` does so on the final stage with its extracted wires, and the self-test shows the check
fail on release 2.0's constraints and on an impossible bound.

`make signoff` builds the level from the RTL to GDS and the views, proves the final netlist equal to the
RTL, runs the own checks on the RTL, the final netlist, database, GDS and views (`make check-rtl-resets`,
`make check-sram-resets`, `make checks-final`, `make check-power`, `make slew-report`, `make scan-enable-layout`, `make check-density`,
`make check-views`, `make check-views-timing`), and
then runs the sign-off command on `signoff/nnt_slice.toml` at `SIGNOFF_JOBS` jobs (4 by default), with
`SIGNOFF_ARGS` passed on (for example `--record` or `--release`). It stops at the first check that fails.
`make timer-compare` sets the flow's timing of the final layout beside a sign-off run's, endpoint by
endpoint, and `make path-picture` draws the worst setup paths of a stage.

The test command is `make ci`. It runs the model tests, the testbench, the SRAM model comparison, the reset
checks bound into the RTL, the check of the SRAM pins' resets, mutants and coverage, synthesis and its equivalence with the RTL, the layout
through placement with the scan enable and floorplan checks, the early sign-off on the placed layout, the
clock tree, routing, the timing ECO and the fill stage with the scan enable and layout checks, the
equivalence of the final netlist, the own checks of gating, reset, scan shift and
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

- The latest register sees `clk_core` at 2.942 ns with the fill and 2.961 ns with the fill grounded, past the
  aim of 2.7 ns and within the limit of 3.0 ns, and the skew is 0.558 ns against 0.6 ns. It is a row register
  of weight bank 1, four tree buffers behind its row-load clock gate. The tree is balanced without regard to
  data paths, and over the layouts of release 2.1 the latest register after detailed routing ranged from
  2.680 to 2.872 ns as placement moved with small changes of the netlist (design review, G4; run records
  Release 2.1 and Release 2.2).
- `scan_en` is bounded in scan capture by a `set_max_delay` of 7.86 ns from the port, not by an input delay of
  5 to 10 ns against the scan clocks. With the input delay every SCE pin missed by 11.4 ns, because the scan
  constraints bound the paths between the two scan clocks to one core period, and sign-off refuses a bound
  over 7.86 ns. The bound is tighter than the tester needs (its change comes at most 10 ns after an edge of
  the 40 ns scan clock). Its hold is taken out of the constraints and timed by `make check-scan-enable` with
  the change at 5 ns (run record Release 2.1).
- The reset checks bound into the RTL run in the simulator outside sign-off, whose bench refuses bound
  modules. They cover the request, memory-port and register-file flops and gates of the core and the slave
  and bus side of the bridge, not the rest of the core's datapath or the BIST, which the SRAM models' pin
  check covers at the pins (testbench notes, section Release 2.1 reset parts).
- The reset parts accept either outcome for a reset pin that changes within 0.2 ns of an edge and for a
  request or response taken at the first edge after a reset falls, and do not time the ERROR of a transfer
  at the first `clk_ahb` edge after `rst_core_n` falls (testbench notes, section Not covered).
- The SRAM models' pin check judges only the time step in which a pin changes in a zero-delay simulation, so
  setup and hold margins at the SRAM pins are left to timing. A change of `A_BIST_EN`, which is the static
  `bist_en` port, counts only while an access is enabled. The interface gives the outcome of `bist_en`
  falling during a BIST run, which moves `A_BIST_EN` between edges while the BIST accesses the SRAMs; the
  bench makes that change at an edge, so no run judges it (testbench notes, section Release 2.2 SRAM pin
  check).
- The bench runs take about 61 s in all on sign-off's simulator, over its aim of 40 s, which makes its
  gate-level and mutant checks slower.
- The flow's timer gives constant nets no transition, so the transition report holds them by their shape
  alone: each must be a tie cell's wire to one load within 150 um (the longest is 79.8 um). Sign-off times
  these nets (design review, G8).
- The pins stay where release 1.2 has them, and nets between the logic south and north of the east SRAM
  pair must go round it; the ECO stage routes them again with a length bound and buffers any that stays
  over the data target at the far side of its detour (run record Release 2.0 layouts).
- Sign-off's extraction leaves the fill out, so sign-off's slack is that of the layout without fill. The
  flow's extraction of the filled layout gives +0.268 ns and the fill drawn in as grounded wires +0.257 ns;
  floating fill was not extracted (tool notes, section Metal fill in the extraction).
- The global density rules over the block's area (Mn.j, TM1.c) are met on Metal1 to Metal5 and TopMetal1;
  TopMetal2 (TM2.c) is left to the top, whose TopMetal2 must reach 25% over the chip. The sign-off command's
  own density rules were not run, for that reason; the kit's density deck runs in `make check-density`.
- The release run leaves the kit's extra DRC rules out, and no whole run was made on release 2.1 or 2.2; they
  ran on release 2.0 (run signoff-16) with no marker. Sign-off takes the SRAMs as black boxes in DRC and LVS.
- The proof of the routed netlist goes through the synthesized netlist. It holds `scan_en` low and replaces
  the lock-up latches by free inputs, so scan shift is checked only by the shift simulation (tool notes,
  section Equivalence).
- Two mutants survive in run signoff-24: the first stage of the response FIFO's read-pointer synchronizer (18)
  and a sequencer select that no clock reads (94). Mutants 14, 103 and 104 were set aside by sign-off's rule. No legal test separates the survivors from the design (testbench notes, section Not covered).
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for
  the failing March test (`test=bist_fault`). `make check-sram-models` shows that the eleven other runs give
  the same logs with the kit's models, but the design never reads and writes in one access and takes read
  data at the next edge, so a difference in read-during-write or read-data hold could not show in any run
  (tool notes, section SRAM models). The model has no timing view.
- The flow's extraction read single endpoints up to 74 ps away from sign-off's on release 1.0, so the ECO
  stage keeps a setup margin of 0.10 ns (run record Timer correlation with sign-off on route-3). The timer
  comparison was not repeated on release 2.1 or 2.2.
- The fill set of run fill-timing-1 called the kit's fill placed fewer small squares than intended and needed
  less room than the kit's script does, so its figures are not the kit's script's; run fill-cause-1 gives both
  (design review, F5).
- The density check takes 14 minutes on the filled GDS and 22 on the unfilled one of its selftest, so `make
  signoff` runs it and CI does not.

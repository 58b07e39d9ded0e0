Release 1.1
===========

Run signoff-7 is the release run of sign-off on the ECO database of release 1.1 (stage 14_bist_eco, run
bist-eco-1). It ran in a clean checkout with an empty build folder. make first built every prerequisite of
``make signoff`` from commit 086d2e8 with ``NUM_CORES=8`` in 23 minutes: synthesis of release 1.0 and
its proof, the layout of release 1.0 to stage 13_eco and its proof, synthesis of the patched RTL and its
proof, the ECO stage and the proof of its netlist, the views, and every own check. The checkout was then
moved forward to commit 303eda8, which adds the views built by that same checkout, the sign-off record of
run signoff-record-6, the fill analysis and documents, so that no stage's input changed. ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`` then rebuilt no stage, ran the own checks again and ran ``signoff run
signoff/nnt_slice_eco.toml -j 8 --release``. The sign-off command was
version 1.6d and took 46 (2,730 s; the whole make signoff 52) minutes.

The layout, the synthesized netlists and the ECO's DEF of this build are equal byte for byte to those of the
working build on which runs bist-eco-1 and signoff-record-6 were made.

Own checks of the same build (all PASS): floorplan and scan (die 1.6001, utilization 0.619, 16 chains of 995
or 996 flops, no chain ending on a synchronizer's first stage), routed layout of 14_bist_eco (setup +0.237 ns
slow, hold +0.124 ns fast, no router violation, antenna or unrouted net), equivalence of the release 1.0
netlist with its RTL and of the ECO's netlist with the patched RTL, gated-flop share 99.59%, four-state reset
on the RTL and the final netlist, scan shift through every chain, clock insertion, skew and clock-path slew
in 8 mode and corner runs, idle power 3.68% and partial-load power 33.14% of full load, the abstract, the
area and leakage of the timing models, the timing models against the netlist at both corners, and the SRAM
model comparison (11 of 11 runs equal).

Summary lines of sign-off::

  signoff 1.6d: nnt_slice-eco (block, ihp-sg13g2); logs in build/signoff/nnt_slice-eco
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  bench        16 of 16 items passed, 102 s
  PASS  placement    3 of 3 items passed, 197 s
  PASS  structure    7 of 7 items passed, 214 s
  PASS  antenna      1 of 1 items passed, 242 s
  PASS  grid         7 of 7 items passed, 278 s
  PASS  crossings    13 of 13 items passed, 424 s
  PASS  equiv        6 of 6 items passed, 533 s
  PASS  macros       11 of 11 items passed, 639 s
  PASS  coverage     3 of 3 items passed, 680 s
  PASS  frozen       6 of 6 items passed, 830 s
  PASS  gatesim      24 of 24 items passed, 974 s
  PASS  parasitics   3 of 3 items passed, 1019 s
  PASS  electrical   37 of 37 items passed, 1022 s
  PASS  slack        78 of 78 items passed, 1030 s
  PASS  corners      18 of 18 items passed, 1030 s
  PASS  rtl          7 of 7 items passed, 1514 s
  PASS  power        4 of 4 items passed, 1567 s
  PASS  lvs          11 of 11 items passed, 1870 s
  PASS  drc          3 of 3 items passed, 1908 s
  PASS  clocks       32 of 32 items passed, 1951 s
  PASS  exceptions   3 of 3 items passed, 1951 s
  PASS  constrained  33 of 33 items passed, 1951 s
  PASS  sdc          43 of 43 items passed, 1952 s
  PASS  ir           2 of 2 items passed, 2143 s
  PASS  mutants      2 of 2 items passed, 2267 s
  PASS  routing      6 of 6 items passed, 2730 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice-eco: 32 passed; not applicable: levels, faults

Record
------

The figures in ``runs/signoff.csv`` for ``nnt_slice-eco`` come from run signoff-record-6 on the working
build, ``signoff run signoff/nnt_slice_eco.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen -j 12 --record``: 10 checks passed and the record check wrote 19 figures (setup +0.237 ns, hold +0.124 ns, 154.99 mW, 179,938
synthesized cells, die 6,087,370 um2 at 1.6001).
A whole run with ``--record`` (run signoff-6, which would also have run the kit's extra DRC rules) was
started first and stopped by the machine's out-of-memory killer after 25 minutes, while the sign-off
command held 18.6 GB and other analyses ran beside it. Its 20 checks that had ended all passed (lock, rebuilt,
design, size, bench, placement, structure, antenna, grid, crossings, coverage, equiv, parasitics, electrical,
slack, corners, frozen, macros, gatesim and power).

What was not run
----------------

No whole run without ``--release`` was completed on the ECO database, so the kit's extra DRC rules, which a
release of this size leaves out, were not run on release 1.1. The density rules were not run either. The
later whole run signoff-8 ran the extra rules with no marker (run record Whole sign-off of release 1.1).

Mutants: 28 of 30 and 18 of 20 caught. The survivors are 17 and 18 (first stages of two synchronizers), 94
(a sequencer select that no clock reads) and 103 (a shift select set in slots where no layer boundary reads
it); in run signoff-5 mutant 103 had been set aside by sign-off's rule instead. The comparison with the RTL
proved 12,450 of 15,931 registers' next states, and 3,489 of 50,414 compare points rest on 64 random runs of
20,000 cycles without a difference, as in release 1.0.

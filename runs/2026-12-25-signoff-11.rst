Release 1.2
===========

Run signoff-11 is the release run of sign-off on the filled database of release 1.2 (stage 15_metal_fill,
run metal-fill-1). It ran in a clean checkout with an empty build folder. make first built every
prerequisite of ``make signoff`` from commit 3157b66 with ``NUM_CORES=12`` in 35 minutes: synthesis of
release 1.0 and its proof, the layout of release 1.0 to stage 13_eco and its proof, synthesis of the patched
RTL and its proof, the ECO stage of release 1.1, the fill stage and the proof of its netlist, the views, the
density check and every own check. The checkout was then moved forward to commit bd57dee, which adds the
timing models that the working build had made from the same fill (equal byte for byte to those of this
build), the sign-off record of run signoff-record-11 and the order of the CI steps, so that no stage's input
changed. ``make signoff SIGNOFF_ARGS=--release NUM_CORES=12`` then rebuilt no stage, ran the own checks and
the density check again and ran ``signoff run signoff/nnt_slice_fill.toml -j 12 --release``. The whole make
signoff took 69 minutes, of which sign-off took 48 (2,863 s), with at most 23.4 GB in one process.

The fill shapes, the guarded nets and the DEF of the fill stage in this build are equal byte for byte to
those of the working build on which runs metal-fill-1 and signoff-record-11 were made.

Own checks of the same build (all PASS): floorplan and scan, routed layout of 15_metal_fill (setup +0.226 ns
slow and hold +0.124 ns fast by the flow's extraction with the fill, no router violation, antenna or
unrouted net), equivalence of the release 1.0 netlist with its RTL and of the final netlist with the patched
RTL, gated-flop share 99.59%, four-state reset on the RTL and the final netlist, scan shift through every
chain, clock insertion, skew and clock-path slew in 8 mode and corner runs, idle power 3.68% and
partial-load power 33.14% of full load, the abstract, the area and leakage of the timing models, the timing
models against the netlist at both corners, the SRAM model comparison (11 of 11 runs equal), and the density
check with the kit's deck (every window rule met).

Summary lines of sign-off::

  signoff 1.6d: nnt_slice-fill (block, ihp-sg13g2); logs in build/signoff/nnt_slice-fill
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 40 s
  PASS  bench        16 of 16 items passed, 73 s
  PASS  placement    3 of 3 items passed, 81 s
  PASS  structure    7 of 7 items passed, 138 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  antenna      1 of 1 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 445 s
  PASS  crossings    13 of 13 items passed, 463 s
  PASS  equiv        6 of 6 items passed, 471 s
  PASS  macros       11 of 11 items passed, 681 s
  PASS  gatesim      24 of 24 items passed, 759 s
  PASS  mutants      2 of 2 items passed, 767 s
  PASS  frozen       14 of 14 items passed, 931 s
  PASS  parasitics   3 of 3 items passed, 1074 s
  PASS  electrical   37 of 37 items passed, 1172 s
  PASS  power        4 of 4 items passed, 1205 s
  PASS  slack        78 of 78 items passed, 1236 s
  PASS  corners      18 of 18 items passed, 1252 s
  PASS  rtl          7 of 7 items passed, 1750 s
  PASS  exceptions   3 of 3 items passed, 1970 s
  PASS  clocks       32 of 32 items passed, 1971 s
  PASS  constrained  33 of 33 items passed, 1971 s
  PASS  sdc          43 of 43 items passed, 1972 s
  PASS  ir           2 of 2 items passed, 1997 s
  PASS  lvs          11 of 11 items passed, 2174 s
  PASS  drc          3 of 3 items passed, 2292 s
  PASS  routing      6 of 6 items passed, 2863 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice-fill: 32 passed; not applicable: levels, faults

With ``--release`` the DRC check held the GDS to the database (no shape missing, no cell different) and ran
the 590 rules of the kit's main deck, with no marker, so the fill is on the grid and keeps the main rules.
The SRAMs were black boxes, and density was not checked by sign-off. The extra rules were last run on the first build of the fill
(run signoff-10), where every extra run that finished found no marker, the fill rules MnFil.a1, MnFil.b and
MnFil.d among them. A whole run with the extra rules on this fill is still to be made. Sign-off's
extraction leaves the fill out, so its timing figures equal those of release 1.1, and the record check
found all 21 figures within 2% of the record.

Whole sign-off of release 1.2
=============================

Run signoff-12 is the whole run of sign-off on the filled database of release 1.2 (stage 15_metal_fill, run
metal-fill-1), without ``--release``, so that the kit's extra DRC rules ran on the delivered fill as well. It
used the build of the release run signoff-11, whose checkout was moved forward to commit 05c6607 (records and
documents only, so that no stage's input changed), and ran ``signoff run signoff/nnt_slice_fill.toml -j 6
--out build/signoff-12`` with nothing else running on the machine. The sign-off command was version 1.6d.

A first attempt of the same command was stopped by the out-of-memory killer after 32 minutes, in the DRC and
LVS phase: the sign-off process held 21.3 GB, four KLayout runs 17.2 GB, the LVS extraction 3.4 GB and an
OpenROAD run 7.1 GB, against 47 GB of memory and no swap. The machine was then given a 24 GB swap file, and the
second attempt, run signoff-12, ran to its end in 102 minutes, with at most 23.5 GB in one process and at most
3 GB of swap in use.

The verdict was SIGNOFF PASS nnt_slice-fill with 32 checks passed. Levels and faults were not applicable. The
record check compared the 21 figures of ``runs/signoff.csv`` and all agreed, so the figures are those of run
signoff-11: setup +0.237 ns, hold +0.124 ns, 154.99 mW, 179,938 synthesized cells, die 6,087,370 um2 at
1.6001, wire 14.69 m, 198,016 timed endpoints. The frozen check found no change in any of its 14 items, and
the goals were met: no cell added, removed, resized or moved, and one rerouted net, the fill.

DRC
---

The DRC check ran 862 rules of the kit's deck on the merged GDS with the fill, the 590 of the main deck and
the extra rules, in nine KLayout runs. No run reported a marker, so there is nothing to fix or list. The run
extra0 holds the Activ and GatPoly filler rules, which the earlier whole run on the first build of the fill
(run signoff-10) had not finished. The SRAMs were black boxes, and density was not checked by sign-off (the
project's density check judges it, run record Metal fill of release 1.2).

=========  ===========  =======
Run        Time         Markers
=========  ===========  =======
front      849 s        0
back       961 s        0
wells      703 s        0
extra0     4,661 s      0
extra1     821 s        0
extra2     2,033 s      0
extra3     1,695 s      0
extra4     2,181 s      0
extra5     1,060 s      0
=========  ===========  =======

The times are those that each run printed, and the markers are the items of each run's report.

Summary lines of sign-off::

  signoff 1.6d: nnt_slice-fill (block, ihp-sg13g2); logs in build/signoff-12
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 145 s
  PASS  bench        16 of 16 items passed, 196 s
  PASS  antenna      1 of 1 items passed, 430 s
  PASS  placement    3 of 3 items passed, 504 s
  PASS  crossings    13 of 13 items passed, 509 s
  PASS  equiv        6 of 6 items passed, 651 s
  PASS  grid         7 of 7 items passed, 697 s
  PASS  coverage     3 of 3 items passed, 924 s
  PASS  frozen       14 of 14 items passed, 1035 s
  PASS  gatesim      24 of 24 items passed, 1370 s
  PASS  power        4 of 4 items passed, 1592 s
  PASS  parasitics   3 of 3 items passed, 1664 s
  PASS  electrical   37 of 37 items passed, 1664 s
  PASS  corners      18 of 18 items passed, 1672 s
  PASS  slack        78 of 78 items passed, 1673 s
  PASS  rtl          7 of 7 items passed, 1950 s
  PASS  lvs          11 of 11 items passed, 2344 s
  PASS  ir           2 of 2 items passed, 2874 s
  PASS  exceptions   3 of 3 items passed, 3283 s
  PASS  clocks       32 of 32 items passed, 3284 s
  PASS  constrained  33 of 33 items passed, 3284 s
  PASS  sdc          43 of 43 items passed, 3285 s
  PASS  macros       11 of 11 items passed, 3287 s
  PASS  routing      6 of 6 items passed, 4645 s
  PASS  mutants      2 of 2 items passed, 5025 s
  PASS  drc          3 of 3 items passed, 6101 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice-fill: 32 passed; not applicable: levels, faults

The routing check found 0 of 215,519 signal nets open, 0 violations and 0 shorts; the LVS check compared
380,554 instances, 215,521 nets and 346 ports with 0 opens, shorts and port faults. Mutants were 28 of 30
(all) and 19 of 20 (control). In this run, as in run signoff-11, mutant 103 of the control draw was set aside by
sign-off's rule and redrawn, where run signoff-7 counted it as a survivor; the survivors were 17, 18 and 94.

What was not run
----------------

Density rules were not run by sign-off (the kit's global TopMetal2 rule is the top's). The SRAMs' insides
were not checked by the DRC deck. The project's own checks were not repeated in this run; they passed in the
release run signoff-11 on the same build.

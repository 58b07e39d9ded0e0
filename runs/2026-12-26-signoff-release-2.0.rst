Sign-off of release 2.0
=======================

Release 2.0 is layout-20-22 with its fill stage, run metal-fill-3 (run record Release 2.0 layouts). A clean
checkout of commit e453ff2 with an empty build folder ran ``make signoff SIGNOFF_ARGS="--release
--record"`` (at ``NUM_CORES=8`` and ``SIGNOFF_JOBS=4``). Make rebuilt layout-20-22 and its fill exactly (the
ECO stage's DEF has the same checksum as that of the layout run) and passed every own check on the way:
floorplan, layout, four-state reset and scan shift simulation of the final netlist, clock insertion and slew
in eight mode and corner runs, power, equivalence of the final netlist with the RTL, the views and their
timing, the SRAM models, the transition report with the constant nets, and the kit's density deck. The
sign-off command then refused the two options together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Whole run (signoff-16)
----------------------

On that build, ``signoff run signoff/nnt_slice.toml -j 4 --record --out build/signoff-whole`` ran every
check, the kit's extra DRC rules among them, and wrote the record (``runs/signoff.csv``, committed as
d608c8e). It took 108 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 178 s
  PASS  placement    3 of 3 items passed, 253 s
  PASS  grid         7 of 7 items passed, 324 s
  PASS  bench        16 of 16 items passed, 330 s
  PASS  antenna      1 of 1 items passed, 388 s
  PASS  equiv        6 of 6 items passed, 391 s
  PASS  crossings    13 of 13 items passed, 445 s
  PASS  frozen       4 of 4 items passed, 660 s
  PASS  coverage     3 of 3 items passed, 756 s
  PASS  macros       11 of 11 items passed, 1117 s
  PASS  rtl          7 of 7 items passed, 1419 s
  PASS  lvs          11 of 11 items passed, 1904 s
  PASS  power        4 of 4 items passed, 2028 s
  PASS  parasitics   3 of 3 items passed, 3076 s
  PASS  electrical   37 of 37 items passed, 3076 s
  PASS  slack        78 of 78 items passed, 3083 s
  PASS  corners      18 of 18 items passed, 3083 s
  PASS  ir           2 of 2 items passed, 3455 s
  PASS  exceptions   3 of 3 items passed, 5502 s
  PASS  clocks       32 of 32 items passed, 5502 s
  PASS  constrained  33 of 33 items passed, 5503 s
  PASS  sdc          43 of 43 items passed, 5503 s
  PASS  routing      6 of 6 items passed, 5868 s
  PASS  gatesim      24 of 24 items passed, 5911 s
  PASS  drc          3 of 3 items passed, 6164 s
  PASS  mutants      2 of 2 items passed, 6447 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nnt_slice: 31 passed; not applicable: levels, faults, record

Figures of the run, all without the fill, which sign-off's extraction leaves out:

- Setup +0.256 ns at the slow corner and hold +0.122 ns at the fast corner; no pin over 0.50 ns or over a
  Liberty limit in any mode at any corner (worst 0.4057 ns at the slow corner); clock-pin slew 105.9 ps at
  the typical corner against 150 ps.
- Static IR drop 0.130% on VDD (1.55 mV) and 0.105% on VSS (1.26 mV); 163 mW on the run ``test=workload``.
- DRC: 862 KLayout rules of the main and extra decks, no marker; LVS: no open, no short; routing: no
  violation and no net above Metal5.
- Coverage 99.70% of lines and 98.91% of branches. Mutants: 28 of 30 caught in the whole draw and 19 of 20
  among the control mutants. Mutants 17 and 18 (the first stages of two synchronizers) and 94 (a sequencer
  select that no clock reads) survived; 14, 31, 90 and 103 were set aside and 5, 92, 93 and 100 proved
  equivalent.
- The bench's twelve runs pass on the RTL, and on the synthesized and the final netlist from four seeds each
  (gatesim, 24 of 24).

``scripts/memory_sampler.py`` beside the run found a peak of 42.57 GB of the machine's 47.19 GB in use, 55
minutes in, with no swap: the sign-off process held 16.55 GB, a routing tile check 6.84 GB and three
KLayout runs of the extra rules 6.76, 6.65 and 5.56 GB. Nothing else ran beside it.

Release run (signoff-17)
------------------------

The whole run's record was committed (d608c8e) and the same build moved to that commit, which changes only
``runs/signoff.csv`` and documents. ``make signoff SIGNOFF_ARGS=--release`` started there again ran the own
checks once more and was stopped during the clock check to save time, since make had found every stage up to
date; its last step, ``signoff run signoff/nnt_slice.toml -j 4 --release``, was then run on its own. It took
66 minutes and ended with SIGNOFF PASS, nothing open, and the record compared in full::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 151 s
  PASS  bench        16 of 16 items passed, 272 s
  PASS  grid         7 of 7 items passed, 366 s
  PASS  antenna      1 of 1 items passed, 397 s
  PASS  equiv        6 of 6 items passed, 452 s
  PASS  coverage     3 of 3 items passed, 524 s
  PASS  placement    3 of 3 items passed, 572 s
  PASS  frozen       4 of 4 items passed, 591 s
  PASS  crossings    13 of 13 items passed, 714 s
  PASS  power        4 of 4 items passed, 1164 s
  PASS  rtl          7 of 7 items passed, 1427 s
  PASS  lvs          11 of 11 items passed, 1749 s
  PASS  macros       11 of 11 items passed, 2130 s
  PASS  parasitics   3 of 3 items passed, 2521 s
  PASS  electrical   37 of 37 items passed, 2522 s
  PASS  slack        78 of 78 items passed, 2528 s
  PASS  corners      18 of 18 items passed, 2528 s
  PASS  drc          3 of 3 items passed, 2588 s
  PASS  gatesim      24 of 24 items passed, 2724 s
  PASS  ir           2 of 2 items passed, 2747 s
  PASS  constrained  33 of 33 items passed, 3395 s
  PASS  exceptions   3 of 3 items passed, 3396 s
  PASS  clocks       32 of 32 items passed, 3396 s
  PASS  sdc          43 of 43 items passed, 3396 s
  PASS  routing      6 of 6 items passed, 3507 s
  PASS  mutants      2 of 2 items passed, 3964 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice: 32 passed; not applicable: levels, faults

Its figures equal those of the whole run: setup +0.256 ns, hold +0.122 ns, 163.03 mW, 15.31 m of wire,
IR drop 0.130% on VDD and 0.105% on VSS, mutants 28 of 30 and 19 of 20. ``scripts/memory_sampler.py``
found a peak of 32.58 GB in use 29 minutes in, with no swap: the sign-off process 16.54 GB, KLayout runs of
the main DRC deck 8.27 and 3.16 GB and the LVS extraction 4.20 GB. The build and own checks of ``make
signoff`` before sign-off peaked at 9.64 GB with a CI run beside them, and took 48 minutes.

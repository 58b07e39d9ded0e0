Whole sign-off of release 1.1
=============================

Run signoff-8 is the whole run of sign-off on the ECO database of release 1.1 (stage 14_bist_eco, run
bist-eco-1), without ``--release``, so that the kit's extra DRC rules ran as well. It used the build of the
release run signoff-7, whose checkout was moved forward to commit f50dd43 (one README sentence added), and ran
``signoff run signoff/nnt_slice_eco.toml -j 8 --record`` with nothing else running on the machine. The sign-off
command was version 1.6d. It took 100 minutes and held at most 19.9 GB, and the machine's free memory fell to
about 4 GB while the extra rules, the LVS extraction and the timing runs overlapped.

The verdict was SIGNOFF PASS with 31 checks passed. Levels and faults were not applicable, and the record
check wrote its 19 figures instead of comparing them. The rewritten ``runs/signoff.csv`` was equal byte for
byte to the committed one, which run signoff-record-6 had written from a partial run on the same layout.

DRC
---

The DRC check ran 862 rules of the kit's deck on the merged GDS, the 590 of the main deck and the extra rules,
in nine KLayout runs. No run reported a marker, so there is nothing to fix or list. The SRAMs
were black boxes, and density was not checked.

=========  ===========  =======
Run        Time         Markers
=========  ===========  =======
front      789 s        0
back       887 s        0
wells      642 s        0
extra0     4,798 s      0
extra1     839 s        0
extra2     1,867 s      0
extra3     1,847 s      0
extra4     2,096 s      0
extra5     1,105 s      0
=========  ===========  =======

The times are those that each run printed.

Summary lines of sign-off::

  signoff 1.6d: nnt_slice-eco (block, ihp-sg13g2); logs in build/signoff-8
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 50 s
  PASS  bench        16 of 16 items passed, 206 s
  PASS  placement    3 of 3 items passed, 235 s
  PASS  structure    7 of 7 items passed, 238 s
  PASS  antenna      1 of 1 items passed, 383 s
  PASS  crossings    13 of 13 items passed, 485 s
  PASS  equiv        6 of 6 items passed, 573 s
  PASS  grid         7 of 7 items passed, 684 s
  PASS  coverage     3 of 3 items passed, 727 s
  PASS  macros       11 of 11 items passed, 918 s
  PASS  frozen       6 of 6 items passed, 926 s
  PASS  gatesim      24 of 24 items passed, 980 s
  PASS  parasitics   3 of 3 items passed, 1135 s
  PASS  power        4 of 4 items passed, 1135 s
  PASS  electrical   37 of 37 items passed, 1146 s
  PASS  slack        78 of 78 items passed, 1179 s
  PASS  corners      18 of 18 items passed, 1185 s
  PASS  rtl          7 of 7 items passed, 1676 s
  PASS  ir           2 of 2 items passed, 1749 s
  PASS  clocks       32 of 32 items passed, 2004 s
  PASS  exceptions   3 of 3 items passed, 2004 s
  PASS  constrained  33 of 33 items passed, 2004 s
  PASS  sdc          43 of 43 items passed, 2005 s
  PASS  lvs          11 of 11 items passed, 2132 s
  PASS  routing      6 of 6 items passed, 2849 s
  PASS  mutants      2 of 2 items passed, 3110 s
  PASS  drc          3 of 3 items passed, 5988 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nnt_slice-eco: 31 passed; not applicable: levels, faults, record

The figures agree with run signoff-7: setup +0.237 ns, hold +0.124 ns, 154.99 mW, 179,938 synthesized cells,
die 6,087,370 um2 at 1.6001, wire 14.69 m, about 198,000 timed endpoints. Mutants were 28 of 30 and 18 of 20, with
the same survivors (17, 18, 94 and 103). The LVS check passed 11 of 11 items, and the antenna check 1 of 1.

What was not run
----------------

Density rules were not run, and the block holds no fill (run record Timing with metal fill). The SRAMs'
insides were not checked by the DRC deck. The release run's own checks were not repeated here.

Release 1.0
===========

Run signoff-5 is the release run of sign-off on the final layout.
``make signoff SIGNOFF_ARGS=--release NUM_CORES=6`` ran in a clean checkout
of commit 754fb6e, whose build folder held the stages of run signoff-4
(commit 815ef75). Only records and documents differ between the two commits,
so every stage's inputs had the same content and make reused the layout of
run route-4; the own checks, the views and their checks and the whole
``signoff run signoff/nnt_slice.toml -j 6 --release`` ran again. The sign-off
command was version 1.6d. The run took 80 minutes, of which the sign-off
command took 57.

Own checks of the same run (all PASS): floorplan and scan (die 1.6001,
utilization 0.619, 16 chains of 995 or 996 flops), routed layout (setup
+0.237 ns slow, hold +0.124 ns fast), gated-flop share 99.59%, four-state
reset on the RTL and the final netlist, scan shift through every chain,
clock insertion, skew and clock-path slew in 8 mode and corner runs, idle
power 3.68% and partial-load power 33.14% of full load, equivalence of the
final netlist, the abstract against the final DEF, and the timing models
against the netlist at both corners (every port group within 15 ps).

Summary lines of sign-off::

  signoff 1.6d: nnt_slice (block, ihp-sg13g2); logs in build/signoff/nnt_slice
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  placement    3 of 3 items passed, 72 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  antenna      1 of 1 items passed, 187 s
  PASS  bench        16 of 16 items passed, 236 s
  PASS  grid         7 of 7 items passed, 248 s
  PASS  equiv        6 of 6 items passed, 370 s
  PASS  crossings    13 of 13 items passed, 405 s
  PASS  coverage     3 of 3 items passed, 600 s
  PASS  macros       11 of 11 items passed, 944 s
  PASS  parasitics   3 of 3 items passed, 1171 s
  PASS  electrical   37 of 37 items passed, 1172 s
  PASS  slack        78 of 78 items passed, 1179 s
  PASS  corners      18 of 18 items passed, 1179 s
  PASS  power        4 of 4 items passed, 1246 s
  PASS  rtl          7 of 7 items passed, 1522 s
  PASS  lvs          11 of 11 items passed, 1958 s
  PASS  drc          3 of 3 items passed, 2060 s
  PASS  gatesim      24 of 24 items passed, 2271 s
  PASS  ir           2 of 2 items passed, 2407 s
  PASS  exceptions   3 of 3 items passed, 2915 s
  PASS  clocks       32 of 32 items passed, 2915 s
  PASS  constrained  33 of 33 items passed, 2916 s
  PASS  sdc          43 of 43 items passed, 2917 s
  PASS  routing      6 of 6 items passed, 3298 s
  PASS  mutants      2 of 2 items passed, 3447 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice: 31 passed; not applicable: frozen, levels, faults

Notes of the report that limit what was checked::

  equiv, rtl: compared only with scan_en = 0, scan_mode = 0
  rtl: not a full proof: 3489 of 50414 compare points rest on 20000 random
       cycles (u_engine.u_softmax.u_recip.u_macro/A_ADDR[0] ... and 3486 more)
  crossings: listed with a reason, and not verified: other/rst_core_n
  drc: the kit's extra rules were not run: this is a release of over 10,000 cells
  drc: density was not checked
  drc, lvs: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
       RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
  power: activity comes from a run without cell delays, so glitch power is left out
  routing: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

Mutants: 28 of 30 caught in the whole design (one more proved equivalent,
two set aside by sign-off's rule and redrawn) and 19 of 20 in the control
logic (three proved equivalent, three set aside). The survivors are 17 and
18, the first stages of two synchronizers, and 94, a sequencer select that
no clock reads. Mutant 103, a survivor of run signoff-4, was set aside by
rule in this run.

=================================  ==================  ==================
Figure                             signoff-4           signoff-5
=================================  ==================  ==================
Commit                             815ef75             754fb6e
Verdict                            FAIL (record only)  PASS
Setup, slow                        +0.237 ns           +0.237 ns
Hold, fast                         +0.124 ns           +0.124 ns
Port skew, clk_core, slow          0.099 ns            0.099 ns
Clock-pin slew, typical            65.7 ps             65.7 ps
Power, workload                    155.0 mW            155.0 mW
Static drop, VDD / VSS             0.145 / 0.096%      0.145 / 0.096%
Coverage, lines / branches         99.70 / 98.91%      99.70 / 98.91%
Mutants, all / control             28/30, 18/20        28/30, 19/20
LVS                                clean               clean, 380,557
                                                       instances
Wire length                        not compared        14.69 m (record
                                                       14.57 m)
=================================  ==================  ==================

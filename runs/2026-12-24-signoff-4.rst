Release run on the 1.6:1 outline
================================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=6`` ran from a clean
checkout of commit 815ef75, after a clean-checkout run of ``.ci/run`` on
commit 77f3a23 (14 steps and the five views steps, all passed) had built
the layout. The layout equals that of run route-4. The sign-off run took
about 80 minutes. Every check passed but ``record``::

  PASS  drc          3 of 3 items passed, 2275 s
  PASS  lvs          11 of 11 items passed, 1716 s
  PASS  slack        78 of 78 items passed, 1043 s
  PASS  clocks       32 of 32 items passed, 2377 s
  PASS  ir           2 of 2 items passed, 2647 s
  PASS  mutants      2 of 2 items passed, 3116 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       19 of 20 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
  SIGNOFF FAIL nnt_slice (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The record had been written by a run of the checks with recorded figures
(run signoff-record-4), which left out ``goals``, where the new figure
``die_aspect`` is computed. A run of ``placement,goals --record`` (run
signoff-record-5) added it (1.6001). The release run was then repeated as
run signoff-5, which passed (run record Release 1.0).

=================================  ==================  ==================
Figure                             signoff-3 (route-3) signoff-4 (route-4)
=================================  ==================  ==================
Die                                6.110 mm2, 1.581    6.087 mm2, 1.600
Setup, slow                        +0.007 ns           +0.237 ns
Hold                               +0.121 ns           +0.124 ns
Port skew, clk_core, slow          0.125 ns            0.099 ns
Clock-pin slew, typical            74.7 ps             65.7 ps
Power, workload                    149.9 mW            155.0 mW
Static drop, VDD / VSS             0.128 / 0.126%      0.145 / 0.096%
Coverage, lines / branches         99.70 / 98.91%      99.70 / 98.91%
Mutants, all / control             28/30, 18/20        28/30, 18/20
Bench runs                         11                  12
Pending rows                       1                   0
=================================  ==================  ==================

The four surviving mutants are those of run signoff-3 (17 and 18 in
synchronizers, 94 and 103 in sequencer selects that no clock reads).

Third sign-off run, whole
=========================

The sign-off command was run with every check, in all four modes and at
the three corners, on the ECO stage of run route-3 (layout of commit
4482406, configuration and open items of commit bd774f2), with six jobs
and ``--record``. It took 102 minutes, most of it in the DRC deck's
extra rules. The verdict was SIGNOFF PASS, and the figures went into
``runs/signoff.csv``, which the sign-off command writes and compares in
later runs.

Report
------

Excerpt of the command's summary::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  clocks       32 of 32 items passed
  PASS  sdc          43 of 43 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nnt_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, placement, structure, antenna, grid,
parasitics, corners, macros, exceptions, constrained) passed as well.
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

Figures
-------

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup slack, worst                  +0.007 ns, func and bist at slow, store
                                    select to lane operand
Hold slack, worst                   +0.121 ns, func at fast, input stage
                                    scan path
Clock latency, skew (clk_core)      2.485 ns mean, 0.329 ns
Port skew, worst                    0.133 ns (scan shift, slow)
Clock-pin slew, typical             74.7 ps
Power, workload at typical          149.9 mW (clock 27.1 mW, SRAMs 8.9 mW)
Static IR drop                      0.128% (1.53 mV) on VDD, 0.126% on VSS
LVS                                 379,875 instances, 211,755 nets and 346
                                    ports compared
DRC                                 862 rules, no marker
Line and branch coverage            99.70%, 98.91%
Mutants caught                      28 of 30 (all), 18 of 20 (control)
Die area, interval, latency         6.11 mm2, 32 clocks, 116 clocks
==================================  =========================================

Mutants
-------

Four mutants survived, two of each draw. Both of the first draw sit in
a crossing's synchronizer (a bit of the reply crossing's read-pointer
synchronizer stuck at 0, and the first stage of the bridge's core reset
synchronizer stuck at 1), where the one transfer in flight and the
60 ns minimum reset leave nothing that a port shows. Both of the control
draw change the sequencer's narrowing or shift select for the layer
boundary in clocks where no boundary reads it. None of the four has a
legal test, as the testbench's notes under "Not covered" explain, and
the design was not changed for them. The totals stand above the limits
of 85% and 70%.

What was not done
-----------------

The setup slack at the slow corner is only 7 ps. The flow reads the same
paths about 0.14 ns kinder than the sign-off timer, and its ECO margin
of 0.15 ns covers that with little to spare (run route-3).

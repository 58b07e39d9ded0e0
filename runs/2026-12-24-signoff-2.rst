Second sign-off run
===================

The function, logic, timing, layout and project groups were run on the
ECO stage of run route-2 (commit 879adcf, with the scan constraints of
commit aa22d7c), leaving out the DRC and LVS decks, which the first run
had shown to take most of its time. The crossing and structure entries
added after it were checked in a run of their own: both passed (13 of 13
and 7 of 7 items).

=============  ======  ========================================================
Check          Result  Figure
=============  ======  ========================================================
equiv          pass    final netlist against the synthesized one, scan held off
rtl            pass    7 of 7 items
gatesim        pass    22 of 22 runs on the synthesized and final netlists
power          pass    147.8 mW over the workload window 186,573 to 203,315 ns
ir             pass    0.15% static drop, fed over the TopMetal1 pins
parasitics     pass    every loaded net annotated at all three corners
antenna        pass
placement,     pass
grid, macros
corners        pass
clocks         pass    latency 2.670 ns, skew 0.359 ns
slack (hold)   met     +0.120 ns, the worst hold over modes and corners
electrical     fail    one port buffer (trk_data[79]) at 409 fF and 2.73 ns
slack          fail    func setup -0.716 ns on 22 endpoints; scan_in[12] setup
                       -5.44 ns and rst_ahb_n recovery -7.76 ns in the scan modes
=============  ======  ========================================================

Diagnosis
---------

* The func setup miss is store to lane operand (``embed_row`` to
  ``act``), where the flow's extraction read +0.022 ns. The flow repairs
  against an extraction that is about 0.7 ns kinder on these long nets
  than sign-off's maximum RC. A setup margin in the repair, or the flow's
  RC scaled to sign-off's, is the next step.
* In the scan modes the resets counted as tester inputs, 10 ns after the
  core scan clock, and reach the bus tree's flops through a crossing
  bounded at 7.86 ns. They are now bounded like the functional resets,
  because the tester moves them only with the clocks stopped; this has
  not been rerun.
* Chain 12 starts on a bus-tree flop, so its scan input crosses from the
  core scan clock. The stitch must put the core stretch of a chain first.
* A port buffer drives the long net to its capture flop without repair.

Its ``exceptions`` check read the scan constraints while they were being
edited and failed on one reason; an early run on the finished file passed
``exceptions``, ``constrained`` and ``sdc`` in every mode.

Each miss stands in ``signoff/pending``.

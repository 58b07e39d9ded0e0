Layout at sign-off's RC corners
===============================

The second sign-off run (run signoff-2) had missed setup by 0.716 ns on 22
store-to-lane paths where the flow's own extraction read +0.022 ns. The
cause is the corner: sign-off extracts the same layout with the same rules,
then scales capacitance to 1.12 times nominal at the slow corner and to
0.88 at the fast one, while the flow timed both at nominal. The worst
paths run from an embedding-row register through a wide select onto long
nets to the lanes of one group (194 fF on the register's output, 325 to
379 fF on two inverters), so their delay grows with capacitance.

Changes
-------

* The flow's extraction writes one parasitics file for each corner, with
  the capacitance unit scaled as sign-off scales it, and the platform's
  wire estimates before routing are scaled alike.
* A first layout on these corners (run route-3a, from working files) read
  +0.013 ns in the flow and -0.107 ns in sign-off on two endpoints (run
  signoff-quick-1). The ECO stage now repairs with a setup margin of
  0.15 ns, and repairs slew and capacitance in each round as well.
* Chains 8 and 12 hold both trees' flops. Each chain now starts and ends
  on core-tree flops, with the bus-tree stretch between two lock-up
  latches, so that ``scan_in`` and ``scan_out`` meet only the core scan
  clock.
* ``bist_en`` is held by case analysis in the functional constraints, so
  the port-buffer step left it out (sign-off: ``port_buffers`` failed on
  it in run signoff-quick-1). Every input without a buffer now gets one.
* In run route-3a weight bank 4 was not hung on its row registers' branch,
  because both branches already drove eight loads, and its clock arrived
  at 2.03 ns against 2.68 ns at the latest register (skew 0.65 ns in the
  flow). A full branch now gets a buffer of its own, shared by the row
  clock gate and the bank.
* The outline is fixed at the figures that the frozen netlist gives
  (specification, Outline at RTL freeze).

Results
-------

Layout of commit 4482406, four threads, about 10 minutes from the
floorplan to the ECO stage.

======================================  ==============  ==============
Figure                                  run route-2     this run
======================================  ==============  ==============
Setup, slow, after detailed routing     not recorded    -0.492 ns
Setup, slow, after ECO (flow)           +0.022 ns [1]   +0.151 ns
Hold, fast, after ECO (flow)            +0.119 ns [1]   +0.119 ns
Cells after ECO                         210,875         210,955
Clock insertion, slow, latest           2.776 ns        2.678 ns
Clock skew, slow (flow)                 0.336 ns        0.365 ns
SRAM clock pins, slow                   2.477-2.607 ns  2.313-2.535 ns
Result registers, latest                2.551 ns        2.484 ns
Router violations, overflow             0, 0            0, 0
======================================  ==============  ==============

[1] at nominal capacitance; sign-off read -0.716 ns setup (run signoff-2).

The ECO stage took one round (from -0.492 ns and one electrical
violation to +0.151 ns, none). The routed netlist is proved equal to the
synthesized one, and that one to the RTL (``make equivalence-final``, 3
seconds for the second job).

Sign-off on this layout (run signoff-quick-2: slack, electrical, clocks,
crossings, structure and parasitics alone)::

  PASS  structure    7 of 7 items passed
  PASS  crossings    13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row nnt_slice:electrical:*: remove the row
  FAIL  slack        78 of 82 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

Sign-off read +0.007 ns of setup where the flow read +0.151 ns, so the
difference between the two timers on the same extraction is about
0.14 ns on these paths, and the margin leaves little to spare. Every
failure left was a row of ``signoff/pending`` that nothing fails
under any more: the functional setup, both scan modes' ``scan_in`` and
recovery misses, and the port buffer. Those rows were removed.

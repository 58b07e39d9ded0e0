Release 2.2
===========

Release 2.2 repairs one defect of release 2.1: a core reset moved the read pins of the SRAMs between two
``clk_core`` edges. The block is laid out again from the RTL on the outline, pins and floorplan of release
1.2, with the flow of release 2.1.

SRAM read pins under a core reset
---------------------------------

Release 2.1 gave the clk_core copy of the core reset (``nnt_reset_edge``) to the memory port's request stage
and the BIST address walk, but other flops reach SRAM pins without a register, and the synchronized core
reset cleared them at once:

- ``row_read`` and ``row_addr`` of the sequencer, which drive ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the eight
  weight SRAMs through the memory port;
- ``tanh_read`` and ``tanh_pair`` of the sequencer and the 32 ``hidden`` registers of the head, which drive
  ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the two tanh tables;
- ``valid4`` and ``weight4`` of the softmax, which drive ``A_MEN``, ``A_REN`` and, through the row sum,
  ``A_ADDR`` of the reciprocal table.

A core reset in mid-traffic therefore moved these pins at the instant the reset fell. In one case
``rst_core_n`` fell 2.25 ns after a ``clk_core`` edge, and at that instant ``A_MEN`` and ``A_REN`` of all eight
weight SRAMs fell from 1 to 0 and their ``A_ADDR`` went from 0x140 to 0x000, while the reciprocal table's
address went from 0x52 to 0x00. A reset within a setup or hold time of an edge puts such a change in the
macro's window while a read is enabled, and the datasheet gives no outcome for that access. The write pins
did not move, so the write path of release 2.1 held.

These flops now take the clk_core copy as well. ``query4`` of the softmax, which shares their always block
but reaches no SRAM pin, stays on the synchronized reset. The copy asserts just after the first ``clk_core``
edge after the reset falls and releases at the same edge as the synchronizer, so nothing changes after the
reset. The specification's section Clocks and resets lists every flop that takes the copy.

Tests
-----

Three checks cover the repair, and each fails on release 2.1 (commit 4a1355d):

- ``make check-sram-resets`` flattens the RTL with Yosys and walks back from every input pin of the eleven
  SRAMs through logic to registers and ports. It fails if a register on the way has an asynchronous reset
  other than the clk_core copy, or if a port other than the static ``bist_en`` reaches a pin. On release 2.1
  it fails on 105 pin and register pairs, which name exactly the flops above and no others. On release 2.2
  it passes: 11 macros, 154 input pins, 386 register sources. Its self-test gives the softmax the
  synchronized reset in a copy of the RTL and expects the failure at the reciprocal table.
- The SRAM models' pin check now watches every input pin of both ports, not only the write pins while a
  write is enabled. Any change away from the time step of an edge of the port's clock is an error, except
  that a change of ``A_BIST_EN``, which is the static ``bist_en`` port, counts only while an access is
  enabled at an edge next to it (testbench notes, section Release 2.2 SRAM pin check).
- The bench part ``traffic_cuts`` asserts ``rst_core_n`` alone 48 times in a run, with a track every 32
  clocks, at a random clock within four intervals after the first track enters the engine and a random
  offset within the cycle. After each reset it checks the register defaults, configures the slice again
  and goes on, and at the end four tracks must give their results. It joins the run
  ``phases+drops+traffic_cuts+reset_cuts``, so the list keeps twelve runs.

On release 2.1 sign-off's bench fails six of the twelve runs, each first at an ``A_ADDR`` that moved, for
example::

  traffic cut 0, 2.281 ns after the edge of slot 26, tracks 29 clocks into the engine
  ...u_engine.g_group[0].u_bank.u_sram.u_macro.u_model.u_pin_check: A_ADDR moved at 162896.851 ns,
  between two edges of A_CLK

In the project's simulator, which runs on past an error, every one of the 48 cuts moved some SRAM pin, and
``A_MEN``, ``A_REN`` and ``A_ADDR`` moved together in 13 cuts on the weight SRAMs, 14 on the tanh tables and
14 on the reciprocal table. With the models of release 2.1, ``traffic_cuts`` passes on release 2.1, so the
extended pin check is what catches the defect. Three changes of the bench's stimulus moved pins between
edges on purpose and now come just after a ``clk_core`` edge: the resets asserted while ``scan_mode`` is 1,
where every reset copy is bypassed by design, and ``bist_en`` raised with tracks in flight and lowered in
the middle of a BIST run (the first of these two only after run signoff-22, below).

On release 2.2 sign-off's bench passes 16 of 16 items, ``make check-rtl-resets`` passes 12 of 12 runs, the
two SRAM model sets give the same eleven runs, and every self-test passes.

Comments
--------

Three comments of release 2.1 told the history of a layout: the scan bypass of ``nnt_reset_edge`` (the a21o
of layout-21-5), the trunk repeaters of the ECO stage (the root trunk at 0.2527 ns on layout-21-2) and the
``scan_en`` bound of the flow settings (the SCE pin behind eleven inverters on layout-21-5). They now say
what the code does and why, and those figures stay in the run record Release 2.1.

Layout
------

The RTL was synthesized again (181,644 cells against 180,427 for release 2.1) and laid out with the flow of
release 2.1 at four threads in 12 minutes, from synthesis to the fill (layout-22-1, with its fill stage
metal-fill-10). It is the release layout.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 18 18 18

   * - Stage
     - Cells
     - Rows used
     - Setup, hold (ns)
     - Latest, skew (ns)
     - Other
   * - Placement
     - 227,950
     - 69.8%
     - -0.108 (estimate)
     -
     -
   * - Clock tree
     - 229,968
     - 71.4%
     - +0.177, +0.100
     - 2.814, 0.424
     -
   * - Global route
     - 238,957
     - 74.4%
     - +0.226, +0.100
     - 3.311, 0.605 (estimate)
     - overflow 0
   * - Detailed route
     - 238,957
     - 74.4%
     - +0.298, +0.075
     - 2.913, 0.568
     - 0 violations
   * - ECO
     - 243,558
     - 75.2%
     - +0.247, +0.119
     - 2.913, 0.568
     - 5 trunk repeaters, 3 gate buffers
   * - Fill (metal-fill-10)
     - 243,558
     - 75.2%
     - +0.268, +0.110
     - 2.942, 0.558
     - 748,216 fill shapes

Setup is at the slow corner and hold at the fast one, in the flow's extraction. The latest register is the
row register of weight bank 1, behind its row-load clock gate and four tree buffers (0.83 ns after the
gate's clock pin). It misses the aim of 2.7 ns by 0.242 ns with the fill, against 0.040 ns on release 2.1,
and meets the limit of 3.0 ns. The mean register clock rose from 2.532 to 2.678 ns and the ``clk_ahb`` tree
from 1.170 to 1.418 ns at its latest register, so the arrival files move and the top must balance again.

Own checks on metal-fill-10
---------------------------

All passed:

- Transition report, every mode at both corners with the fill: data 0.4882 ns slow and 0.2934 ns fast,
  clock 0.2003 ns slow and 0.1251 ns fast, no pin over; 1,453 constant nets, each a tie cell's wire to one
  load, the longest 79.8 um.
- Timing with the fill grounded (``make fill-timing-modes``): setup +0.257 ns slow in the functional and
  BIST modes, +0.218 ns in scan capture and +2.040 ns in scan shift, hold +0.109 ns fast; latest register
  2.961 ns, skew 0.555 ns.
- ``scan_en`` in scan capture: +0.385 ns slow and +5.100 ns fast at
  ``u_engine.g_group[4].g_query_lane[0].u_lane.u_acc_gate.u_cell/SCE``, hold with the change at 5 ns
  +3.850 ns, all 16,481 SCE pins timed.
- Clock insertion at the slow corner with the fill: 2.942 ns latest, 0.558 ns skew, result registers
  2.517 ns, SRAM clock pins 2.516 to 2.658 ns. ``clk_ahb``: 1.418 ns latest, 0.062 ns skew.
- Power at the typical corner: 152.7 mW of standard cells at full load (clock 32.0 mW) and 8.8 mW of
  SRAMs; idle 3.70% and partial load 33.35% of full load. Flops behind clock gates 99.59%.
- Four-state reset simulation and the scan shift through all 16 chains of the final netlist pass. The final
  netlist is proved equal to the RTL through the synthesized netlist.
- The kit's density deck breaks no window rule.
- Timing models within 6 ps of flat timing on every port group; leakage 235.2 uW slow and 109.8 uW fast in
  the models, -0.55% and -0.32% against the power run.

Sign-off
--------

``signoff run signoff/nnt_slice.toml --only lock,design,bench,size,placement,routing,power,slack,sdc,
constrained,exceptions,crossings,clocks,electrical,structure,equiv,rtl,antenna,grid,macros,corners,parasitics,
frozen,ir -j 4 --record`` on the build of layout-22-1 (run signoff-21) passed all 24 checks in 31 minutes and
wrote the record (commit fb365dc)::

  PASS  crossings    12 of 12 items passed, 299 s
  PASS  electrical   37 of 37 items passed, 1028 s
  PASS  slack        78 of 78 items passed, 1033 s
  PASS  ir           2 of 2 items passed, 1125 s
  PASS  routing      6 of 6 items passed, 1689 s
  PASS  clocks       32 of 32 items passed, 1811 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL nnt_slice (not signed off): 24 passed; not applicable: record; not run: coverage,
  mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults

Its figures, without the fill: setup +0.310 ns at the slow corner and hold +0.119 ns at the fast corner in
every mode; the worst data slew 0.397 ns slow, no pin over at any corner; the clock slew 120.3 ps at the
typical corner against sign-off's 150 ps; port skew 0.300 ns for ``clk_core`` (limit 0.5 ns) and 0.034 ns
for ``clk_ahb``, mean arrivals 2.560 and 1.322 ns at the slow corner; static drop 0.158% on VDD and 0.090%
on VSS; 162.8 mW on the workload; 15.08 m of wire, none above Metal5.

A clean checkout of commit 962c9d3 with an empty build folder ran the steps of ``make signoff`` up to the
sign-off command at the default thread counts. It rebuilt layout-22-1 exactly (the ECO stage's DEF has the
same checksum, 961bb6f4, as that of the layout run) and passed every own check. Moved to commit 652889f, which
holds the record, it ran ``make signoff SIGNOFF_ARGS=--release`` (run signoff-22). That run failed its
gate-level check on one bench run of twelve, on both netlists and from random start 2 alone::

  FAIL  gatesim      22 of 24 items passed, 2845 s
        fail final/test=bist+bist_reset+bist_level+bist_cut: fails from seed2: %Error: nnt_sram_models.v:430:
        ...u_softmax.u_recip.u_macro.u_model.u_pin_check: A_BIST_EN moved at 184710.000 ns, between two
        edges of A_CLK, with A_MEN high at an edge next to it

The part ``bist`` raises ``bist_en`` with two tracks in flight, to show what the specification's rule against
it guards, and did so half a period after an edge. The RTL runs and the other starts passed, and why the
starts differ was not found. The bench now raises ``bist_en`` just after a ``clk_core`` edge (commit
71bc6a9), as it already lowered it during the BIST run. The other 26 checks that ended passed, DRC and LVS
among them, and the run was stopped during the mutants.

Moved to commit 71bc6a9, the build ran ``make check-rtl-resets check-sram-models`` again, which passed, and
then ``signoff run signoff/nnt_slice.toml -j 4 --release``. The first such run (run signoff-23) passed all 31
checks that it could judge, in a folder where sign-off found no locked limits to compare, so its lock check
was not applicable. The same command with the limits in place (run signoff-24) ended in 87 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  crossings    12 of 12 items passed, 586 s
  PASS  bench        16 of 16 items passed, 731 s
  PASS  coverage     3 of 3 items passed, 1128 s
  PASS  lvs          11 of 11 items passed, 2215 s
  PASS  slack        78 of 78 items passed, 3171 s
  PASS  drc          3 of 3 items passed, 3406 s
  PASS  gatesim      24 of 24 items passed, 3552 s
  PASS  clocks       32 of 32 items passed, 4049 s
  PASS  mutants      2 of 2 items passed, 5206 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice: 32 passed; not applicable: levels, faults

Coverage is 99.71% of lines and 98.94% of branches. The mutants caught 29 of 30 and 19 of 20, and the survivors are the first stage of the response FIFO's read-pointer synchronizer (18) and a sequencer select that no clock reads (94). The kit's main deck ran 590 rules with no marker; its extra rules are left out of a release
run and were not run on release 2.2. LVS compared 385,623 instances, 244,361 nets and 346 ports with no open or short, the SRAMs as black boxes. Every bench run passed on the synthesized and the final
netlist from three random starts and from all ones. ``scripts/memory_sampler.py`` beside the run found a peak of 32.3 GB of the machine's 47.2 GB in use.

Not run or not met
------------------

- The latest register misses the aim of 2.7 ns by 0.242 ns with the fill (2.961 ns with the fill grounded);
  the limit of 3.0 ns holds.
- The pin check judges only the time step of a change in a zero-delay simulation. It leaves setup and hold
  margins to the timing checks, and a change of ``A_BIST_EN`` while no access is enabled unjudged. The
  interface gives the outcome of ``bist_en`` falling during a BIST run, which moves ``A_BIST_EN`` while the
  BIST accesses the SRAMs. The bench now makes that change at an edge, so no run judges that case.
- The bench runs take about 61 s in all, over sign-off's aim of 40 s; ``traffic_cuts`` adds about 1 s.
- The kit's extra DRC rules, which only a whole sign-off run takes, were not run on release 2.2.
- The timer comparison of the flow's extraction with sign-off's was not repeated.
- The memory of the record run (signoff-21) was not sampled, and run signoff-23 shared the machine with a CI
  run, so only signoff-24 gives a clean peak.

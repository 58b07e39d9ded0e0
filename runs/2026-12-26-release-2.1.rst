Release 2.1
===========

Release 2.1 repairs four defects of release 2.0 and lays the block out again from the RTL, on the outline,
pins and floorplan of release 1.2. Each repair has a test that fails on release 2.0 (commit 518153f) and
passes on release 2.1.

Reset crossing of the AHB bridge
--------------------------------

After an AHB reset the slave showed the core as running for two ``clk_ahb`` edges, whatever the core did,
because the synchronizer of ``core_active`` reset to 1 with the AHB reset. With both resets released,
``rst_ahb_n`` first, a transfer in those edges could be pushed into a request FIFO whose bus side was still in
reset and be lost, so the slave waited past 12 cycles for a response that never came. In other phases the
request reached the core after the slave had answered ERROR, and every later transfer took the response of
the one before it. The slave now sees the core reset through the copy of the bridge's own bus-side reset
(``nnt_reset_edge`` on ``clk_ahb``), answers ERROR itself while that copy is asserted, and pushes only while
it is released, so a push never meets a FIFO side in reset.

The bench parts ``release_ahb_first`` (3,200 points: ``rst_core_n`` released 0.0 to 39.9 ns after
``rst_ahb_n`` in steps of 0.1 ns, at eight ``clk_core`` phases), ``release_core_first`` (800) and
``release_alone`` (800) read at the first seven ``clk_ahb`` edges after the releases and then CTRL, SHIFTS
and THRESH, and check each response against the interface's Resets table. On release 2.0 the first fails::

  rst_ahb_n first: rst_ahb_n 5.0 ns and rst_core_n 20.1 ns after a clk_ahb edge in clk_core phase 2:
  read 2 of c008 at edge 3 after rst_ahb_n, edge 2 after rst_core_n gets OKAY 00603010 after 5 wait
  states, expected ERROR from the AHB side

With its error limit lifted it served 1,411 reads that the table answers with ERROR, answered 17 with ERROR
only after three wait states, and left a read of THRESH unanswered for 200 cycles with ``rst_core_n`` 37.2 ns
after ``rst_ahb_n``.

Reset assertion across domains and into the SRAMs
-------------------------------------------------

The bridge reset ``rst_core_n & rst_ahb_n`` cleared flops of both domains at once, and the core reset cleared
the memory port's request stage, which drives the SRAM pins, at once. A reset that fell just before a clock
edge could therefore leave flops that the reset does not clear in their setup window: a memory write could
take a mix of old and new address and data bits, a register write could be left half done, and an ERROR
response could come out as one ERROR cycle and then OKAY. Each reset now reaches another domain's logic and
the SRAM pins through an ``nnt_reset_edge`` on that domain's clock, a two-flop chain whose first flop alone
the reset clears, so there it asserts and releases just after a clock edge. The memory port's request stage
and the BIST address walk take ``rst_core_n`` that way, each side of the bridge takes the bridge reset that
way, and in scan mode every copy is bypassed. The minimum reset length of 60 ns follows from the memory port
(specification, Clocks and resets), and both clocks must run while a reset asserts.

Three tests cover it. The SRAM models report any move of the write-enable, address, data or mask pins
between two ``clk_core`` edges while a write is enabled. Checks bound into the RTL (``make
check-rtl-resets``, outside sign-off, which refuses bound modules) report any change between edges of the
inputs of the core's request, memory-port and register flops and clock gates while only the AHB reset is
asserted, and of the slave's and the bus side's while only the core reset is asserted. The bench part
``reset_cuts`` asserts each reset at random sub-nanosecond points of memory writes, register writes and
read responses (60 cuts a run, 180 in three runs) and checks the response, the addressed word and its
neighbours, and ERROR_COUNT, and ``bist_cut`` cuts four BIST runs with a core reset. On release 2.0
sign-off's bench fails six of the twelve runs and the bound checks seven, for example::

  u_bist_pin_check: write pins moved at 563787.127 ns, between two clock edges, while a write was enabled
  core reset 9, refused write of c004 ...: response 89.6 ns after the reset, later than the third clk_ahb
  edge after the first one
  AHB reset nets moved at 90298.377 ns, between two edges of its clock

On release 2.1 sign-off's bench passes 16 of 16 items (run signoff-20) and ``make check-rtl-resets`` 12 of
12 runs. Its self-test runs ``reset_cuts`` on a copy of the RTL whose second flop of ``nnt_reset_edge`` is
cleared at once, and fails as it should.

Softmax exponent
----------------

The exponent truncated its shift, ``(256 - 8f) >> i``, against the rule that every right shift rounds half
up, in the specification, the model and the RTL alike. All three now round the shift. The vector sets were
written again from the model (expected results changed in 23 of 64 workload tracks, 36 of 64 partial, 7 of
53 edge, 10 of 64 random; the two shift sweeps chose their tracks again), and the edge set gained track 74,
whose three outputs all change when the shift truncates. Model tests pin the exponent for every distance.
The release 2.0 softmax fails the edge run on it::

  edge: track 74: expert 0 z 11 theta -249 fake 99, expected expert 0 z 9 theta -251 fake 101

Sign-off's mutants, run on the repaired RTL with the new vectors, caught 29 of 30 and 19 of 20, with
survivors 18 (a synchronizer's first stage) and 94 (a sequencer select that no clock reads); the draw has
changed since release 2.0, whose mutant 17 is now another mutant, which is caught.

Timing of scan_en
-----------------

Every mode held ``scan_en`` constant, so nothing timed the change that the tester makes between the last
shift and the capture pulse. The scan capture constraints now bound the flight of ``scan_en`` to every scan
flop's and clock gate's SCE pin to 7.86 ns and take it out of hold, with the reasons in the file. An input
delay of 5 to 10 ns against the scan clocks was tried first: it left every SCE pin 11.4 ns short on the
filled layout, because the scan constraints bound the paths between the two scan clocks to one core period,
and a change launched against one scan clock is then caught by the other's loads. A bound of 40 ns was
refused by sign-off's sdc check ("set_max_delay: 40 (at most 7.86)"). ``make check-scan-enable`` times
``scan_en`` in scan capture at both corners and fails on an SCE pin without a path or on negative slack.
With release 2.0's constraints it finds no path and fails.

On layout-21-5 the check passed, but narrowly::

  14_metal_fill scan_capture slow (extracted parasitics): 16481 of 16481 SCE pins timed from scan_en,
  0 other endpoints, worst setup slack 0.100 ns at u_input.u_preproc.u_crossing_gate.u_cell/SCE,
  hold after the tester's change at 5 ns 3.696 ns at u_input.launch_hit[7]$_DFF_P_/SCE

That path was 7.55 ns long, 2.8 ns of it a chain of eleven repair inverters ahead of one clock gate, and
with the fill drawn in as grounded wires it missed the bound by 0.061 ns (``make fill-timing-modes``). The
next SCE pin had 0.90 ns. The flow's constraints leave ``scan_en`` free and untimed, so that shift paths
get their hold repair. A bound in them after the clock tree gave layout-21-3, whose filled layout broke
both transition limits, so the bound now comes in the ECO stage alone, at 7.86 ns less 0.5 ns for the
fill. On layout-21-9 the worst SCE pin has 2.378 ns of slack at the slow corner with the fill. The crossing
gate's SCE pin still sits behind a chain of eleven repair inverters, and has 2.994 ns.

Reset copies and the crossing check
-----------------------------------

Sign-off's record run on layout-21-5 failed the crossing check on the core reset::

  fail reset/rst_core_n: rst_core_n reaches u_ahb_bridge.u_request_fifo.g_entry[0].u_gate.u_cell.GATE,
  which is no flip-flop, rst_core_n reaches u_ahb_bridge.u_request_fifo.g_entry[1].u_gate.u_cell.GATE,
  which is no flip-flop, rst_core_n reaches u_ahb_slave.u_rdata_gate.u_cell.GATE, which is no flip-flop
  and 11 more

Synthesis had mapped the scan bypass of the AHB-side copy, ``scan_mode ? rst_n : second``, as a
multiplexer followed by an a21o that took ``rst_n`` round the select, so with ``scan_mode`` held at 0 the raw
reset still had a path to ``core_ready`` and to the bus side's clears. The other copies had come out as plain
multiplexers. The bypass is now an instance of ``sg13g2_mux2_1``, and the crossing check on the placed
design passes 12 of 12 items. A change that kept the reset off the clock gates' enables in the slave and the
FIFO was tried first (layout-21-6); on a netlist that still had the a21o the check then failed the FIFO
pointers as first stages of a synchronizer, and the change was dropped.

Layouts
-------

Layouts 21-1 to 21-4 were made in an earlier session on this flow. Their databases were lost with the
machine before they were committed, so only the figures below remain. Layout-21-9 is the release layout.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 12 12 20

   * - Run
     - Change
     - Cells
     - Setup, hold
     - Latest, skew
     - Outcome
   * - layout-21-1
     - reset repair
     - 250,466
     - +0.233, +0.124
     - 2.864, 0.421
     - transition report not run
   * - layout-21-2
     - and the rounded softmax
     - 252,281
     - +0.291, +0.125
     - 2.681, 0.460
     - clock 0.2527 ns with the fill, at ``clkbuf_2_0_0__000586_/A``
   * - layout-21-3
     - and a bound on ``scan_en`` in the flow
     - 253,466
     - +0.303, +0.125
     - 2.653, 0.433
     - data 0.5174 ns and clock 0.2525 ns with the fill
   * - layout-21-4
     - layout-21-2 with trunk repeaters in the ECO
     - 252,453
     - +0.291, +0.125
     - 2.739, 0.545
     - transition report passes (0.4714, 0.2008 ns)
   * - layout-21-5
     - the same flow, from the committed RTL
     - 244,145
     - +0.261, +0.141
     - 2.944, 0.580
     - crossing check fails
   * - layout-21-6
     - the reset kept off the clock gates' enables
     - 243,590
     - +0.166, +0.112
     - 3.010, 0.556
     - latest register over 3.0 ns; stopped after the ECO
   * - layout-21-7
     - the kit multiplexer, and tree buffers cloned in the ECO in place of repeaters
     - 238,639
     - +0.328, +0.120
     - 2.823, 0.524
     - three electrical violations and four clock nets over 0.20 ns left; stopped in the fill stage
   * - layout-21-8
     - layout-21-7 with a tree buffer every 500 um
     - 230,186
     - +0.116, +0.100
     - 2.997, 0.251
     - stopped after the clock tree
   * - layout-21-9
     - layout-21-7's routed database with the trunk repeaters
     - 238,550
     - +0.328, +0.120
     - 2.721, 0.423
     - release layout

Setup is at the slow corner and hold at the fast one after the ECO stage, in the flow's extraction without
fill (layout-21-8 at the clock tree stage, on estimated wires).

After the fill, layout-21-2's worst clock pin was a trunk of the root tree at 0.2527 ns, although the tree
puts a buffer every 900 um and the routed, unfilled wires had no clock pin over the limit. The ECO stage now
puts a buf_16 halfway to each load of a tree buffer's net that is over 0.20 ns and more than 400 um away. A
repeater adds a stage to its branch, and on layouts 21-5 and 21-6, where the repeaters sat on the latest
register's path, the latest register saw the clock 0.096 and 0.138 ns later after the ECO than after
detailed routing. Cloning the tree buffer beside itself for the farther half of its loads (layout-21-7) kept
the stages but did not bring the slews down, because the wire, not the load, sets them there, and left the
ECO unclean. A buffer every 500 um in the tree itself (layout-21-8) made every register 0.44 ns later on
average. Layout-21-9 keeps the repeaters. Its five repeaters sit on the roots of two gated subtrees, off the
latest register's path, and the latest register moved from 2.712 to 2.721 ns::

  eco: trunk_repeater_3 halfway to clkbuf_2_4__f__000973_/A on clknet_0__000973_, 711 um away at 0.201 ns

Placement and the clock tree vary with small changes of the netlist: synthesis gave 181,412 cells for the
RTL of layout-21-2, 183,055 for that of layout-21-5 and 180,427 for the release RTL, and the latest register
after detailed routing ranged from 2.680 to 2.872 ns over these layouts. Layout-21-9 by stage:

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
     - 224,934
     - 69.1%
     - -0.226 (estimate)
     -
     -
   * - Clock tree
     - 227,876
     - 70.8%
     - +0.179, +0.100
     - 2.623, 0.371
     -
   * - Global route
     - 234,096
     - 72.9%
     - +0.287, +0.101
     - 3.086, 0.515 (estimate)
     - overflow 0
   * - Detailed route
     - 234,096
     - 72.9%
     - +0.326, +0.028
     - 2.712, 0.414
     - 0 violations
   * - ECO
     - 238,550
     - 73.7%
     - +0.328, +0.120
     - 2.721, 0.423
     - 5 trunk repeaters
   * - Fill (metal-fill-9)
     - 238,550
     - 73.7%
     - +0.308, +0.120
     - 2.740, 0.421
     - 754,953 fill shapes

The latest register misses the aim of 2.7 ns by 0.040 ns with the fill. Every limit holds: skew 0.421 ns
against 0.6 ns, the result registers at 2.508 ns against 2.7 ns.

Own checks on metal-fill-9
--------------------------

All passed on the build of ``make signoff``'s steps from an empty build folder, which gave the same ECO-stage
DEF as the layout run, byte for byte:

- Transition report, every mode at both corners with the fill: data 0.4451 ns slow and 0.2813 ns fast,
  clock 0.1956 ns slow and 0.1210 ns fast, no pin over; 1,453 constant nets, each a tie cell's wire to one
  load, the longest 75.8 um.
- Timing with the fill grounded (``make fill-timing-modes``): setup +0.274 ns slow in the functional and
  BIST modes and +2.092 ns in both scan modes, hold +0.121 ns fast; latest register 2.752 ns, skew 0.420 ns.
- ``scan_en`` in scan capture: +2.378 ns slow at ``u_regs.u_track_gate.u_cell/SCE`` and +5.746 ns fast, hold
  with the change at 5 ns +3.573 ns, all 16,481 SCE pins timed.
- Clock insertion at the slow corner with the fill: 2.740 ns latest, 0.421 ns skew, result registers
  2.508 ns, SRAM clock pins 2.319 to 2.495 ns.
- Power at the typical corner: 149.9 mW of standard cells at full load (clock 30.4 mW), 8.8 mW of SRAMs;
  idle 3.33% and partial load 32.93% of full load. Flops behind clock gates 99.59%.
- Four-state reset simulation and the scan shift through all 16 chains of the final netlist pass. The final
  netlist is proved equal to the RTL through the synthesized netlist. ``make check-rtl-resets`` passes 12
  of 12 runs.
- The kit's density deck breaks no window rule; the windows of Metal1 to Metal5 lie at 28.3% (Metal4) to
  66.7% (Metal5). The two SRAM model sets give the same eleven runs.
- Timing models within 6 ps of flat timing on every port group; leakage 229.6 uW slow and 107.3 uW fast in
  the models, -0.54% and -0.33% against the power run.

Sign-off
--------

The first record run, on layout-21-5 (run signoff-18, ``-j 4 --record``, the checks that give the record's
figures and crossings, clocks and electrical), was stopped after its crossing check failed, as above, and
wrote nothing.

On layout-21-9, ``signoff run signoff/nnt_slice.toml --only lock,design,bench,size,placement,routing,power,
slack,sdc,constrained,exceptions,crossings,clocks,electrical,structure,equiv,rtl,antenna,grid,macros,corners,
parasitics,frozen,ir -j 4 --record`` (run signoff-19) passed all 24 checks in 34 minutes and wrote the
record (``runs/signoff.csv``)::

  PASS  crossings    12 of 12 items passed, 407 s
  PASS  electrical   37 of 37 items passed, 1206 s
  PASS  slack        78 of 78 items passed, 1213 s
  PASS  ir           2 of 2 items passed, 1478 s
  PASS  clocks       32 of 32 items passed, 1942 s
  PASS  routing      6 of 6 items passed, 2008 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL nnt_slice (not signed off): 24 passed; not applicable: record; not run: coverage,
  mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults

Its figures, without the fill, which sign-off's extraction leaves out: setup +0.329 ns at the slow corner
and hold +0.119 ns at the fast corner in every mode; the worst data slew 0.3969 ns slow, no pin over at
any corner; the clock slew 113.1 ps at the typical corner against sign-off's 150 ps; port skew 0.174 ns
for ``clk_core`` and 0.024 ns for ``clk_ahb``, mean arrivals 2.433 and 1.076 ns at the slow corner; static
drop 0.150% on VDD and 0.136% on VSS; 159.7 mW on the workload; 14.95 m of wire, none above Metal5.

A clean checkout of commit a538f2e with an empty build folder ran the steps of ``make signoff`` up to the
sign-off command at four threads. It rebuilt layout-21-9 exactly (the ECO stage's DEF has the same checksum
as that of the layout run) and passed every own check. Moved to the record's commit 48a6a56, the build ran
``make signoff SIGNOFF_ARGS=--release`` (run signoff-20), which ended in 71 minutes::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  bench        16 of 16 items passed, 528 s
  PASS  coverage     3 of 3 items passed, 783 s
  PASS  crossings    12 of 12 items passed, 783 s
  PASS  lvs          11 of 11 items passed, 1836 s
  PASS  drc          3 of 3 items passed, 2674 s
  PASS  slack        78 of 78 items passed, 2785 s
  PASS  gatesim      24 of 24 items passed, 2910 s
  PASS  clocks       32 of 32 items passed, 3652 s
  PASS  mutants      2 of 2 items passed, 4243 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnt_slice: 32 passed; not applicable: levels, faults

Coverage is 99.71% of lines and 98.93% of branches. The mutants caught 29 of 30 and 19 of 20, and the two
survivors are the first stage of the response FIFO's read-pointer synchronizer (18) and a sequencer select
that no clock reads (94). The kit's main deck ran 590 rules with no marker; its extra rules are left out of
a release run and were not run on release 2.1. LVS compared 388,957 instances, 239,356 nets and 346 ports
with no open or short, the SRAMs as black boxes. Every bench run passed on the synthesized and the final
netlist from three random starts and from all ones.

Not run or not met
------------------

- The latest register misses the aim of 2.7 ns by 0.040 ns with the fill; the limit of 3.0 ns holds.
- ``scan_en`` is bounded by 7.86 ns from the port, not by an input delay against the scan clocks, and the
  flow times it only in the ECO stage. Its hold is timed by ``make check-scan-enable`` alone.
- The timer comparison of the flow's extraction with sign-off's was not repeated on release 2.1.
- The bound reset checks run outside sign-off. They cover the request, memory-port and register-file flops
  and gates of the core and the slave and bus side of the bridge, not the rest of the core's datapath or
  the BIST, which the SRAM pin check covers at the pins (testbench notes, section Release 2.1 reset parts).
- The reset parts accept either outcome for a reset pin that changes within 0.2 ns of an edge and for a
  request or response taken at the first edge after a reset falls, and do not time the ERROR of a transfer
  at the first ``clk_ahb`` edge after ``rst_core_n`` falls.
- The bench runs take 58 to 63 s in all, over sign-off's aim of 40 s.
- The kit's extra DRC rules, which only a whole sign-off run takes, were not run on release 2.1.
- The memory of the sign-off runs of release 2.1 was not sampled.

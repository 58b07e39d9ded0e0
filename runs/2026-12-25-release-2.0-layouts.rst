Release 2.0 layouts
===================

Release 2.0 lays the block out again with the specification's transition limits in the constraints
(section Transition limits), on the outline, pins and floorplan of release 1.2. The cause map of the
release 1.2 misses (run record Why the final layout misses the transition limits) found every data miss
on a weak driver of a long net that no repair held to 0.50 ns, and the clock misses on long trunks of
gated subtrees and on size-1 clock gates driving their subtree's root buffer. The layouts below were run
from placement to the ECO stage, each with the transition report on ``13_eco`` (``make slew-report
SLEW_STAGE=13_eco``), at four threads. All figures are at the slow corner unless stated; insertion and skew
are those of ``clk_core`` over every register and SRAM clock pin.

Data slews
----------

Every mode's constraints set ``set_max_transition 0.50`` on the design and 0.22 ns with ``-clock_path`` on
every clock, and the flow repairs slews to 80% of each limit (``slew_margin``, 20%). Run layout-20-1 did
only that. At placement it added 9,500 buffers to release 1.2's 18,151 and raised the row utilization
from 63.2% to 69.3%, and setup read -0.320 ns before the tree. After routing and the ECO stage the worst
data slew was 0.400 ns in the functional mode and 0.42 ns in the others, with no data pin over the limit
at either corner, and setup +0.276 ns, hold +0.119 ns. The cost is the buffering itself: 246,383 cells
against 214,721, 75.6% of the rows against 68.3%.

Two data classes showed up only in later runs. In layout-20-3 an ``sg13g2_inv_2`` drove 1,313 um to an
``sg13g2_inv_4`` at 0.62 ns in the scan modes alone: the functional constraints hold ``bist_en`` low,
so the nets that only the BIST and scan modes switch carry no slew in the flow's timing, and repair
never saw them. Freeing ``bist_en`` in the flow's constraints (layout-20-5) cured it, but it also timed
the BIST paths in every repair and moved the whole tree (0.25 ns later at the tree stage on the same
settings). From layout-20-7 on, repair_design alone runs with the case analysis on ``bist_en`` removed
(``repair_design_every_mode``), and timing repair keeps the functional mode. In layout-20-7, -8 and -10
the ECO stage's setup repair left one or two rebuffers on long nets at 0.51 to 0.64 ns in its last
round; repair_design now runs again after timing repair, at global route and in every ECO round.

Clock slews
-----------

The clock limit was the hard part. The tree builder reads the 0.22 ns limit from the constraints and
aims at 80% of it at the register pins, and layout-20-1 met that at every register, but 28 pins of the
clock network were over, up to 0.303 ns. Fourteen were size-1 clock gates driving the ``sg13g2_buf_16``
root of their subtree 60 to 146 um away, and fourteen were inputs of tree buffers at the far end of
1.1 to 2.0 mm of trunk inside the subtrees of clock gates whose registers spread over more than 1 mm.

.. list-table:: Layouts tried for the clock (``13_eco``, or ``10_drt`` where the run stopped there)
   :header-rows: 1
   :widths: 12 44 10 8 14 12

   * - Run
     - Change
     - Latest register (ns)
     - Skew (ns)
     - Clock pins over 0.22 ns
     - Setup, hold (ns)
   * - layout-20-1
     - Limits in the constraints, slews repaired to 80%
     - 2.373
     - 0.499
     - 28, worst 0.303
     - +0.276, +0.119
   * - layout-20-2
     - Tree builder's buffer spacing of 700 um; each gate's single root buffer moved beside the gate
     - 2.740
     - 0.505
     - 2, worst 0.257
     - +0.252, +0.116
   * - layout-20-3
     - Root buffers moved; a buffer put halfway along every tree net over 600 um from its driver
       (95 nets)
     - 2.693
     - 0.592
     - 3, worst 0.241
     - +0.309, +0.112
   * - layout-20-3b, -3c
     - The same over 1,000 um, with and without the root move
     - 2.550, 2.557 (10_drt)
     - 0.687, 0.656
     - not timed
     - 
   * - layout-20-4
     - Root buffers moved; a copy of the driver beside it took the far half of the loads of every tree
       net over 1,400 um of wire
     - 2.460 (10_drt)
     - 0.733
     - not timed
     - 
   * - layout-20-5
     - ``bist_en`` free in the flow; the tree builder's non-default rule on every level
     - 2.502
     - 0.603
     - 4, worst 0.235
     - +0.270, +0.117
   * - layout-20-5b
     - As 5, with the copies of layout-20-4
     - 2.630
     - 0.837
     - 131, worst 0.254
     - +0.291, +0.118
   * - layout-20-5c
     - As 5 without the rule, the tree builder aiming at 0.16 ns
     - 2.749
     - 0.516
     - 17, worst 0.250
     - +0.297, +0.127
   * - layout-20-6
     - As 5 without the rule; the ECO stage copies the driver of each clock net over 0.20 ns
     - 2.804
     - 0.958
     - 11, worst 0.452
     - +0.242, +0.127
   * - layout-20-8
     - ``bist_en`` held again, repair_design with it free; root move; the tree builder's rule on every
       level
     - 2.849
     - 0.476
     - 10, worst 0.249
     - +0.241, +0.120
   * - layout-20-9
     - As 8, the tree balanced without regard to data paths (``-no_timing``)
     - 2.649
     - 0.432
     - 13, worst 0.243
     - +0.267, +0.130
   * - layout-20-10
     - As 9, with clock gates copied by the tree builder and no gate moved to the port
     - 2.741
     - 0.453
     - 7, worst 0.284
     - +0.194, +0.120

   * - layout-20-11
     - As 9 without the builder's rule; every trunk net (no register among its loads) on a rule of
       double width and spacing on Metal2 to Metal5
     - 2.744
     - 0.435
     - 14, worst 0.248
     - +0.253, +0.129
   * - layout-20-12, -12b, -12c
     - As 9 without the rule; the tree builder puts a buffer at least every 700, 500 or 900 um
       (``-distance_between_buffers``); slews repaired again after timing repair at global route
     - 2.858, 3.063, 2.826
     - 0.422, 0.407, 0.439
     - 7, 6, 2; worst 0.256, 0.225, 0.246
     - +0.251 to +0.225, +0.107 to +0.130
   * - layout-20-13
     - As 12c (900 um) without the second slew repair; each clock gate that drives several tree
       buffers moved amid them; each clock port's root buffer moved beside the port
     - 2.798
     - 0.435
     - none, worst 0.218
     - +0.226, +0.123
   * - layout-20-13b
     - As 13 at 700 um
     - 2.804
     - 0.403
     - 1, 0.285
     - +0.301, +0.124

Every change that adds a buffer to a trunk, or splits a trunk's loads, after the tree is balanced
unbalances it: the latest register moved 0.2 to 0.4 ns later, or the skew passed the limit of 0.6 ns.
Moving each gate's single root buffer beside the gate cured the gate outputs in every run and cost
nothing (2.731 and 2.725 ns at the tree stage with and without it, same placement). The tree builder's
own non-default rule widens only the spacing (``CTS_NDR_0``: 0.20 um wide on Metal4 and Metal5), so it
left the trunks' resistance as it was. The builder's timing-driven balance spent skew on data paths
and put the latest register 0.2 ns later than the balance without it.


Only the tree builder's own buffer spacing shortened every trunk, because it balances the tree with the
buffers in. At 900 um it left two pins over, the input of ``clk_ahb``'s root buffer far from its port and
the output of one size-1 gate that drove two leaf buffers, and layout-20-13 moves both kinds of cell
after the tree is built: a gate that drives several tree buffers goes to their centre, and each clock
port's root buffer goes beside the port. At 700 um the same moves left one trunk input at 0.285 ns, so
the spacing was not pushed further. In layout-20-12 a second slew repair after timing repair at global
route put fanout buffers (``sg13g2_buf_1`` and ``buf_2`` on nets of fanout 7) on the worst paths and took
the global-route setup to -0.40 to -0.80 ns; it was dropped, and the ECO rounds repair any slew that
timing repair leaves.

Layout-20-13 met both limits with the fill. Every layout before it that met the clock limit or came near it
put the latest register at 2.74 to 3.06 ns, because the trunks then need more buffers, and layout-20-13 put
it at 2.813 ns with the fill.

Pins
----

Layouts 20-1 to 20-13 placed the pins with the pin placer in the same windows as release 1.2, and it put
258 of the 344 signal pins elsewhere for the netlist of release 2.0: all 169 west pins (now 508 to 827 um up
the edge, against 385 to 1,477 um) and all 43 east pins, and 46 of the 132 south pins. That breaks the
top's integration and sign-off's frozen check on pins and pin order. From layout-20-14 on, the pins stage
takes every signal pin's shape and place from the outline cut from release 1.2's final DEF
(``signoff/nnt_slice_1.2_outline.def``), and layout-20-14 repeats layout-20-13 with those pins.

With the pins of release 1.2 the tree came out earlier (2.665 ns routed, 0.385 ns of skew), but detailed
routing left 26 pins over 0.50 ns, up to 1.14 ns, and the ECO stage's three rounds left 21 of them with
setup at -0.016 ns. Each of these nets joins logic just south of the east SRAM pair to logic just north of
it, 520 to 780 um apart, and the router had taken it 2.1 to 2.9 mm round the west end of the pair, which
no vertical layer crosses (Metal4 is blocked over the SRAMs). Repair saw the straight way between the pins
and strung chains of up to ten buffers along it in each round. In layout-20-15 the ECO stage routes every
signal net whose wire is over twice its pins' span and 300 um more again in its first round, with that
length as a bound for the router (22 nets), which left 7 pins over. Layout-20-16 put a buffer halfway along
each remaining detour by the wire's shape order, which is not the path order, so the buffers landed beside
the drivers. Layout-20-17 puts it at the point of the wire furthest from both ends, the far side of the
detour (nine nets), and the ECO stage ends clean after its second round: no pin over a limit, setup
+0.297 ns and hold +0.118 ns.

Judged before detailed routing
------------------------------

Each layout was first judged at the tree and at global route. The global-route estimate reads the clock
0.3 to 0.6 ns later and the skew up to 0.2 ns larger than detailed routing finds (layout-20-17: 3.107 ns and
0.535 ns at global route, 2.665 ns and 0.385 ns routed), so the clock was compared between runs at the
same stage, and only the transition report on the routed stage decided. Global route never overflowed,
and the router left no violation in any run.

Layout-20-17
------------

Layout-20-17, with run metal-fill-2 as its fill stage, was the first layout to pass the flow's transition
report with the fill in. Sign-off found it short on the constant nets and the reset check on its chain ends
(the next sections), and layout-20-22 replaced it.

.. list-table:: Layout-20-17 stage by stage (slow corner; hold at the fast corner)
   :header-rows: 1

   * - Stage
     - Cells
     - Row utilization
     - Setup (ns)
     - Hold (ns)
     - Latest register (ns)
     - Skew (ns)
   * - Placement
     - 226,342
     - 69.4%
     - -0.839
     - 
     - 
     - 
   * - Clock tree
     - 229,137
     - 71.3%
     - +0.211
     - +0.100
     - 2.550
     - 0.280
   * - Global route
     - 245,621
     - 75.7%
     - +0.177
     - +0.101
     - 3.107
     - 0.535
   * - Detailed route
     - 245,621
     - 75.7%
     - +0.297
     - +0.047
     - 2.665
     - 0.385
   * - ECO stage
     - 250,392
     - 76.5%
     - +0.297
     - +0.118
     - 2.668
     - 0.388
   * - Fill stage (metal-fill-2)
     - 250,392
     - 76.5%
     - +0.293
     - +0.118
     - 2.691
     - 0.389

The transition report on the fill stage passes in every mode at both corners: the worst data pin is
0.404 ns at the slow corner and 0.287 ns at the fast corner, and the worst clock pin 0.206 ns and 0.134 ns.
The data target of 80% covered what routing and the fill added. The fill stage keeps 3 um on the same layer
and 2 um on the layers next to it from the seven clock nets whose slowest load passes 0.20 ns with the fill
grounded. On layout-20-13, whose worst clock pin had 1.7 ps left before the fill, the fill of release 1.2's
guard took that pin to 0.2215 ns and the wider guard held it at 0.2188 ns. There, a repeater before the pin,
put in by the ECO stage, put the latest register at 2.984 ns with 0.641 ns of skew, and copies of the drivers
of the three slowest clock nets slowed a clock gate's input to 0.294 ns, so neither was kept.

The latest register sees the clock at 2.691 ns with the fill, within the aim of 2.7 ns, the result registers
at 2.344 ns and the SRAM clock pins at 2.348 to 2.510 ns. The cost against release 1.2 is in the README's
comparison table.

With the delivered fill drawn in as grounded wires (``make fill-timing-modes``), the layout keeps
+0.283 ns of setup in the functional and BIST modes and +1.429 ns in the scan modes at the slow corner, and
+0.118 ns of hold at the fast corner in every mode, so the ECO stage's margin of 0.10 ns holds. The
grounded fill adds 5.86% to the signal wires' capacitance and 3.09% to the clock wires' (6.60% and 3.08% in
release 1.2), and puts the latest register at 2.707 ns, 7 ps past the aim, the SRAM clock pins at 2.365 to
2.526 ns and the result registers at 2.363 ns, with 0.388 ns of skew.

Scan chain ends
---------------

The release run of commit a2a7f62 (``make signoff SIGNOFF_ARGS="--release --record"`` from a clean checkout
with an empty build folder) rebuilt layout-20-17 exactly, its figures equal to the last digit, and stopped
before sign-off at the four-state reset simulation of the final netlist (``make checks-final``)::

  reset: scan_out unknown in 543 samples, first at 21.5 ns as 0000000000000x00  FAIL
  RESET FAIL 1 of 11 outputs unknown after the reset

Scan chain 2 ends on a flop whose reset is tied off, and in the functional mode the scan outputs carry the
last flop of each chain. The stitch orders each chain by place, and with the pins of release 1.2 its last
flop changed. Layout-20-18 ends every chain on a flop with a reset (791 of the 15,931 flops have none). That
changes the netlist before placement, and its tree came out 2.705 ns late with 0.475 ns of skew after
routing and four clock pins over 0.22 ns (up to 0.253 ns, on the trunk of a gated subtree) with the fill,
while the data slews passed. Layout-20-17 was therefore kept with the reset check failing, until
layout-20-19 to 20-22 (section Constant nets and clock gate nets) took the corrected stitch with a tree that
meets the clock limit.

Sign-off on layout-20-17
------------------------

A partial sign-off run on the build of the stopped release run (run signoff-14, ``signoff run
signoff/nnt_slice.toml --only slack,electrical,frozen,clocks -j 4``) passed frozen (4 of 4: ports, pins, pin
order and outline against release 1.2) and slack (78 of 78), and failed electrical (25 of 37 items)::

  fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew130034/A 1.551 ns (at most 0.5), load_slew130035/A 1.514 ns (at most 0.5)
  fail slew/func/typ_1p20V_25C: 4 pins over; worst load_slew130034/A 0.9398 ns (at most 0.5), load_slew130035/A 0.8885 ns (at most 0.5)
  fail slew/func/fast_1p32V_m40C: 2 pins over; worst load_slew130034/A 0.5794 ns (at most 0.5), load_slew130035/A 0.5121 ns (at most 0.5)

The same pins fail in the other three modes. They lie on two nets, one of them that of ``rebuffer508``, an
``sg13g2_inv_1`` driving 923 um to three loads (``rebuffer508/Y`` at 1.501 ns by sign-off). With the
functional constraints the flow's timer gives ``rebuffer508/Y`` 0.000 ns and ``load_slew130034/A`` 0.314 ns,
the wire's own degradation, so neither repair nor the transition report saw these nets. Traced back, the net
is a constant: ``rebuffer508`` is fed by an ``sg13g2_inv_8`` (``rebuffer17``) on the output of the tie cell
``rebuffer17_60588``, inverters that timing repair put on a tie net, and the flow's timer gives a constant net
no transition while sign-off holds every pin to the limit. The clocks check was stopped before it reported, to free the machine for CI.

Constant nets and clock gate nets
---------------------------------

The tie cell behind those pins had been one of two that synthesis leaves for all the tied pins: an
``sg13g2_tiehi`` with 1,411 loads (among them the reset pins of the 791 flops without a reset and the tied
pins of the eleven SRAMs) and an ``sg13g2_tielo`` with 35. The tie-fanout command at placement inserted one
tie cell of each kind and left the loads together, and by the end of placement trees of buffers and
inverters hung on them, since the flow's timer sees a constant as a net without a transition but with a
fanout. A count over layout-20-17's stages found three
such trees, 269 to 272 buffers and inverters with 822 to 827 loads and up to 26 levels deep, from placement
to the ECO stage.

Layout-20-19 gives every load of a constant its own tie cell, placed on the load and legalized beside it
(``flow/ties.tcl``), after the tie-fanout command, after each design repair at placement and after the
repairs of the tree, global route and ECO stages, and each of these stages fails if a tie cell drives more
than one load or a buffer. The first call at placement replaced three trees by 1,442 tie cells and removed
450 buffers and inverters; no later call found one. The transition report now also holds the constant
nets: read without constraints, every constant net must be a tie cell's wire to one load within 150 um, as
the timer gives none of them a transition. On layout-20-17 that check failed, as it should: 779 of the 897
constant nets were buffered or long.

Layout-20-19 also takes the chain-end stitch of layout-20-18: the stitch ends each chain's last segment on a
flop with a reset. Its tree came out at 2.636 ns routed with 0.441 ns of skew, the data slews passed, and
three clock pins were over 0.22 ns with the fill, all on one net: a size-1 clock gate between two leaf
buffers 146 um apart drove 163 um of wire at 0.259 ns. The flow's list of clock nets over the 0.20 ns
target held only nets driven by tree buffers, so the fill's guard and the ECO stage's count both missed
it. In layout-20-20 that list holds the nets of clock gates too, and the ECO stage puts an ``sg13g2_buf_8``
beside each clock gate whose net is over the target (one gate), which took the clock pins to 0.202 ns at
most. Its ECO stage then ended after one round, since it counted only pins over the limit itself, and a
detoured net reached 0.498 ns with the fill. From layout-20-21 on, a round also counts the data pins over
the flow's target of 0.40 ns, and the stage goes on while any is left: the second round buffered the last
detour (0.441 ns), and the worst data pin came out at 0.415 ns with the fill. Layout-20-22 repeats
layout-20-21 with the new tie cells' nets named apart from the cells, since a cell and a net of one name
broke the reading of the final netlist in sign-off's frozen check; its figures equal layout-20-21's.

Release 2.0 layout
------------------

Layout-20-22 is the layout of release 2.0, and run metal-fill-3 its fill stage.

.. list-table:: Layout-20-22 stage by stage (slow corner; hold at the fast corner)
   :header-rows: 1

   * - Stage
     - Cells
     - Row utilization
     - Setup (ns)
     - Hold (ns)
     - Latest register (ns)
     - Skew (ns)
   * - Placement
     - 226,714
     - 69.6%
     - -0.212
     - 
     - 
     - 
   * - Clock tree
     - 229,809
     - 71.2%
     - +0.192
     - +0.099
     - 2.521
     - 0.308
   * - Global route
     - 243,979
     - 75.2%
     - -0.111
     - +0.100
     - 3.061
     - 0.485
   * - Detailed route
     - 243,979
     - 75.2%
     - +0.250
     - +0.073
     - 2.636
     - 0.441
   * - ECO stage
     - 247,647
     - 75.8%
     - +0.252
     - +0.122
     - 2.635
     - 0.426
   * - Fill stage (metal-fill-3)
     - 247,647
     - 75.8%
     - +0.246
     - +0.122
     - 2.648
     - 0.421

The global-route figures are estimates, which read setup and the clock late, as above. The transition
report on the fill stage passes in every mode at both corners: the worst data pin is 0.415 ns at the slow
corner and 0.285 ns at the fast corner, the worst clock pin 0.202 ns and 0.138 ns, and all 1,450 constant
nets are a tie cell's wire to one load, the longest 102.6 um (a tied SRAM pin, whose tie cell stands outside
the macro's halo). The latest register sees the clock at 2.648 ns with the fill, the mean register at
2.475 ns, the SRAM clock pins at 2.271 to 2.454 ns and the result registers at 2.287 ns. With the fill
grounded (``make fill-timing-modes``) setup is +0.244 ns in the functional mode, hold +0.122 ns, and the
latest register 2.663 ns, within the aim of 2.7 ns. The fill stage drew 749,446 shapes; its window
densities lie between 28.55% (Metal3) and 63.57% (Metal5), and ``make check-density`` finds every window
rule of the kit's deck met. The own checks on the final database pass: the four-state reset simulation
(all 11 outputs known after the reset, ``scan_out`` among them), the scan shift through all 16 chains, the
clock check in eight mode and corner runs, equivalence with the RTL, the views and their timing against the
netlist, and the power run (152.7 mW of standard cells at full load, 3.48% idle, 33.09% partial).

Sign-off on layout-20-22
------------------------

A partial sign-off run on the build of layout-20-22 (run signoff-15, ``signoff run signoff/nnt_slice.toml
--only slack,electrical,frozen,clocks -j 4``, 45 minutes) passed frozen (4 of 4), slack (78 of 78) and
clocks (32 of 32, 21 minutes). Electrical passed every item of the layout and failed only on the pending row
of finding G8, under which nothing failed any more::

  PASS  frozen       4 of 4 items passed, 132 s
  FAIL  electrical   37 of 38 items passed, 633 s
          fail pending/*: nothing fails under the pending row nnt_slice:electrical: remove the row
  PASS  slack        78 of 78 items passed, 635 s
  PASS  clocks       32 of 32 items passed, 1270 s
  figures: period_ns=7.86 setup_slack_ns=0.25627 hold_slack_ns=0.12212

Sign-off's worst data slew is 0.4057 ns at the slow corner and 0.3234 ns at the typical corner, and at the
fast corner the tightest pin is an SRAM input at 0.1725 ns against the Liberty limit of 0.38 ns; its worst
clock-pin slew at the typical corner is 105.88 ps against 150 ps, and the port skew of ``clk_core`` 0.240 ns
against 0.5 ns. Sign-off's extraction leaves the fill out, so these are the layout's figures without fill.
The timer comparison on this run (run timer-compare-5, ``make timer-compare
TIMER_COMPARE_SIGNOFF=build/signoff-partial``) puts the flow's worst setup slack 10 ps under sign-off's and
its worst hold slack equal. Over the 100 worst setup endpoints the two differ by -6.7 ps on average, from
-28.6 to +7.2 ps, and 94 lie within 20 ps; the other six are row registers of group 1's weight bank, fed from
its SRAM, where the flow reads 21 to 29 ps less slack than sign-off. All 100 hold endpoints lie within 3.5 ps
(``runs/2026-12-26-timer-correlation-layout-20-22.csv``).

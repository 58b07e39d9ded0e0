Lane broadcasts at global route
===============================

The activation store and the lanes exchange operands and results over the
longest nets of the slice. Each token's embedding, key and query leaves
the store through a wide select (``embed_select``, ``key_select``) and
goes to lanes of all eight groups, and the rounded result of each lane
goes back into the rows of the store. The groups lie in bands beside their
banks, with the token lanes in the east half and the query lanes in the
west, and the store sits west of the middle. From register to register
these paths therefore cross 1.6 to 5.5 mm of wire, 30 to 85% of it on
Metal5.

In run route-3 the lane paths read +0.256 ns or more at global route and
-0.492 ns after detailed routing. Only the repair of the ECO stage brought
them back (+0.151 ns in the flow, +0.007 ns at sign-off). The placement
stage repairs no setup, so its -0.721 ns is no forecast of the routed
layout. Run place-2 read +0.195 ns at nominal capacitance on an earlier
netlist, with the bit-mask fan-out of the memory port as its worst path.
The first estimate after setup repair is that of the clock tree stage.

Cause
-----

Before detailed routing the flow estimates each net from its global route
with the platform's resistance and capacitance for each layer, scaled to
the corner. A least-squares fit of the extracted capacitance of the 9,935
signal nets over 200 um in run route-3 against their routed length on each
layer gives the following nominal values (the slow corner takes 1.12 times
the capacitance):

=======  ============  ============  ============  ============
Layer    C, platform   C, extracted  R, platform   R, extracted
         (fF/um)       (fF/um)       (ohm/um)      (ohm/um)
=======  ============  ============  ============  ============
Metal2   0.169         0.198         2.54          0.44
Metal3   0.183         0.214         1.54          0.44
Metal4   0.166         0.176         0.63          0.44
Metal5   0.086         0.177         0.68          0.44
=======  ============  ============  ============  ============

The platform gives Metal5 half its extracted capacitance, and the long
nets are the ones that the global router puts on Metal5, as the detailed
router does. Signal nets of
800 to 1,600 um with at least 60% of their length on Metal5 were estimated
at a median 0.66 of their extracted capacitance, and those over 1,600 um at
0.56. The output of ``rebuffer32857`` (``sg13g2_buf_2`` into the value rows
of token 3, 1,184 um between its pins) is one of them. It was estimated
at 0.236 pF from the placement and at 0.134 pF from the global route, and
extraction found 0.315 pF on 1,285 um of wire, 950 um of it on Metal5.

Repair on the global routes then saw slack on these paths and gave it away.
It removed 1,827 buffers and sized 3,122 cells down. The worst path after
detailed routing runs three such nets from weak drivers::

  Fanout      Cap     Slew    Delay     Time   Description
       2    0.159    1.469    1.179    7.044 v _269105_/Y (sg13g2_nand2_1)
       2    0.156    0.984    0.879    8.308 ^ rebuffer25968/X (sg13g2_buf_1)
       4    0.327    1.035    0.844    9.691 ^ rebuffer32857/X (sg13g2_buf_2)
                                      -0.492   slack (VIOLATED)

Over the endpoints of run route-3, detailed routing read the store-to-lane
paths 1.0 ns worse than global route on average and up to 1.8 ns, and the
lane-to-store paths up to 1.3 ns worse. The read paths of the banks,
which have no long nets, moved by 0.04 ns on average.

The other suspects were measured on the same paths and ruled out:

* Clock arrival. The arrival of the launch clock, less that of the
  capture clock and the reconvergence credit, stayed between 0.08 and
  0.33 ns at every stage. On the worst path it was 0.2 ns smaller after
  detailed routing than at global route.
* Row registers. The row-to-lane paths kept +0.325 ns or more at every
  stage, with no more than six endpoints under 0.8 ns.
* Layer assignment. The global routes put the long nets on the same layers
  as detailed routing. With the fitted values their estimates come within
  a median of 0.88 to 1.02 of extraction.

Fix
---

Estimates on the global routes take the fitted resistance and capacitance
for Metal4 and Metal5, scaled to each corner as the platform's values are
(``set_upper_layer_estimates``, called in the global route stage). The
clock tree stage keeps the platform's values, because the tree builder
balances its trunks with them, and estimates from the placement use one
value for all layers, which was close to extraction on average.

Two trials from the clock tree stage of run route-3 set Metal5 alone. With its
resistance and capacitance the routed setup slack was +0.090 ns, and with
its capacitance alone -0.005 ns. The store-to-lane paths, whose long nets
also run on Metal4, stayed the worst in both.

Results
-------

Run broadcast-1, four threads, layout of commit 5adc8e2 with the change.
Stages 1 to 8 are identical to run route-3.

=========  =====================  =====================  ===================
Stage      Setup, slow (ns)       Hold, fast (ns)        Cells
           route-3 / broadcast-1  route-3 / broadcast-1  route-3 / broadcast-1
=========  =====================  =====================  ===================
7_place    -0.721 / -0.721        not timed              201,867 / 201,867
8_cts      +0.035 / +0.035        +0.100 / +0.100        205,179 / 205,179
9_grt      +0.056 / +0.011        +0.077 / +0.100        207,437 / 216,449
10_drt     -0.492 / +0.195        +0.066 / +0.062        207,437 / 216,449
12_final   -0.492 / +0.195        +0.066 / +0.062        207,437 / 216,449
13_eco     +0.151 / +0.195        +0.119 / +0.062        210,955 / 216,449
=========  =====================  =====================  ===================

The placement stage times the slow corner alone, with ideal clocks (hold
-0.406 ns there). The worst slack of each kind of lane path at the slow
corner follows, before (run route-3) and after (run broadcast-1), in ns.
"> 0.8" means that no such endpoint was under 0.8 ns.

=========  =================  =================  =================
Stage      Store to lane      Lane to store      Row to lane
           before / after     before / after     before / after
=========  =================  =================  =================
7_place    -0.721 / -0.721    -0.220 / -0.220    > 0.8 / > 0.8
8_cts      +0.405 / +0.405    +0.221 / +0.221    > 0.8 / > 0.8
9_grt      > 0.8 / +0.372     +0.256 / +0.011    > 0.8 / +0.611
10_drt     -0.183 / +0.393    -0.492 / +0.393    +0.325 / +0.447
13_eco     +0.151 / +0.393    +0.152 / +0.393    +0.325 / +0.447
=========  =================  =================  =================

After detailed routing the worst path of the layout is now the read path
of a bank into its row registers (+0.195 ns), and the lane paths keep +0.39 ns
or more. The ECO stage ran no round, since setup was over its margin of
0.15 ns and nothing else failed::

  eco: before setup_wns_slow_ns    0.195
  eco: before hold_wns_fast_ns     0.062
  eco: before electrical_violations 0

Global route read setup 0.18 ns worse than extraction, and some
store-to-lane paths up to 0.42 ns better, where their wires run longer
than their global routes. The global route stage started its repair from
-0.803 ns and took 129 s, against 40 s. The layout holds 5,494 more cells
(2.6%) and 2.3% more cell area than run route-3 after its ECO stage
(2,999,762 um2, 68.9% of the rows). Overflow and router violations stayed
at 0. The stages took 491 s in all, against 417 s in run route-3, and
``make eco`` took 514 s with the GDS merge.

``make check-floorplan check-layout`` passed on the new layout, and
``make equivalence-final`` proved its netlist equal to the synthesized one.

The next layout, on the 1.6:1 outline, also estimates every via at the LEF's
resistance (run record Layout on the 1.6:1 outline, with pictures of the
worst paths).

The picture shows the wires of the four worst store-to-lane paths (green)
and the four worst lane-to-store paths (yellow) of run route-3 after
detailed routing, above the paths into the same endpoints in run
broadcast-1. The cells stand where they stood, and the paths have
stronger drivers and more buffers on their long nets.

Open
----

* The clock trunks on Metal4 and Metal5 have less coupling than signal
  wires (0.150 and 0.138 fF/um fitted over 729 clock nets), so global
  route now reads the clock 0.39 ns late (insertion 2.918 ns mean and
  3.147 ns worst, against 2.531 and 2.714 ns extracted). Its clock figures
  overstate insertion, and the limit of 3.0 ns is judged on extracted
  stages only.
* Hold at the fast corner stays at +0.062 ns, because the ECO stage no
  longer runs the round that raised it to +0.119 ns in run route-3.
* Sign-off was not run on this layout. It read the store-to-lane paths
  0.14 ns worse than the flow in run route-3, and those paths now keep
  +0.39 ns in the flow.
* The fitted values come from one layout. They should be fitted again
  after a change to the outline, the layers or the extraction rules.
* A planned buffer tree for the broadcasts and fences for the lane groups
  were not tried.

Timing with metal fill
======================

The block is delivered without fill, and its abstract obstructs Metal1 to TopMetal1 over the whole die. The
top's fill must therefore run on the merged GDS over the block's own wires, and no run had timed the
capacitance that this fill adds. Run fill-timing-1 fills the final layout (stage 14_bist_eco, the layout of run
bist-eco-1) as the kit's fill would, measures the density of each layer, and times the layout with the fill at
both corners against the same layout without it.

Method
------

``scripts/fill_shapes.py`` reads the merged GDS of the final stage and places fill on Metal1 to Metal5 and
TopMetal1 in tiles of about 300 um, on four processes. Two sets were made:

* Kit's fill: the patterns of the kit's fill script. On Metal1 and Metal2 3.5 um squares 1.5 um apart, on
  Metal3 to Metal5 4 um squares 2 um apart, then 1 um squares in what is left, all 0.42 um from drawn metal of
  the layer. On TopMetal1 5 x 10 um rectangles 3.05 um apart and 3 um from the straps. Each pattern lies on a
  grid from the die's origin.
* Densest fill: the same shapes at the filler rules' least space of 0.42 um (2.42 um and 1 um squares), with
  each free area given the grid that fits it best, and what is left filled three more times
  (``--space 0.42 --fitted``).

Activ and GatPoly were measured, not filled. The same script sums the drawn area of each layer over the die
and over the 28 windows of 800 x 800 um at a step of 400 um that the kit's density deck places, with its extra
windows on the top and right edges. ``scripts/fill_wires.py`` sums the routed wire of each layer from the final
DEF.

``flow/fill_timing.tcl`` loads the stage with both corners as the ECO stage does, extracts it, and times the
slow corner with the maximum RC (capacitance 1.12 times nominal) and the fast corner with the minimum (0.88).
It then draws each set into the session's copy of the database as the wires of one grounded special net,
never saved, and extracts again: layer by layer at nominal for each layer's share of capacitance, then all
layers together for the timing. The share is the rise of the summed wire capacitance of the nominal SPEF.
Clock nets are included, because the fill keeps no more distance from the clock wires than from others.
Grounded fill gives each wire the most capacitance that floating fill can add, so the figures bound the
effect. At the end the parasitics without fill are read back and every figure must return exactly, which
shows that each extraction replaced the parasitics of every net.

Density
-------

=========  ===========  =========  ===================  ===================  =================
Layer      Signal wire  All drawn  Kit's fill, area     Densest, area        Area outside the
           (DEF)        (GDS)      and sparsest window  and sparsest window  keep-out, at most
=========  ===========  =========  ===================  ===================  =================
Metal1     none         30.9%      34.97%, 30.9%        44.6%, 42.7%         52.7%, 48.8%
Metal2     7.4%         16.7%      20.9%, 14.0%         27.1%, 19.1%         54.6%, 50.3%
Metal3     13.8%        23.2%      26.5%, 19.8%         31.6%, 24.6%         49.2%, 38.2%
Metal4     10.8%        21.8%      25.9%, 17.3%         33.5%, 24.1%         62.3%, 44.2%
Metal5     14.3%        21.3%      29.2%, 25.4%         40.6%, 29.7%         61.1%, 37.3%
TopMetal1  none         5.6%       37.2%, 36.4%         43.3%, 42.1%         84.6%, 83.9%
=========  ===========  =========  ===================  ===================  =================

Clock wires add 0.3%, 0.3%, 0.7% and 0.8% on Metal2 to Metal5. Activ covers 35.1% of the die (32.9% to 40.0%
in the windows) and GatPoly 19.6%, which meet AFil.g, AFil.g2, AFil.g3 and GFil.g without fill. Every metal
layer stays under its minimum over the die (35%, 25% on TopMetal1) without fill. With the kit's fill Metal1 to
Metal5 still do, Metal1 by 0.03%, and with the densest fill Metal2 to Metal4. In the windows the kit's fill
leaves Metal2 under 25% in 26 of 28 windows, Metal3 in 11 and Metal4 in 12. The densest fill leaves 11, 1 and
2, in the western two thirds of the block. The keep-out alone does not set this bound, since far more area
lies outside it. Most of that area is left in parts where no 1 um square fits at 0.42 um from the wires and
from the fill already placed.

Timing
------

=====================================  ==============  ==============  ==============
Figure                                 Without fill    Kit's fill      Densest fill
=====================================  ==============  ==============  ==============
Setup slack, slow corner               +0.237 ns       +0.206 ns       +0.176 ns
Hold slack, fast corner                +0.124 ns       +0.123 ns       +0.124 ns
Setup slack, fast corner               +2.863 ns       +2.841 ns       +2.822 ns
Hold slack, slow corner                +0.327 ns       +0.328 ns       +0.330 ns
Signal-wire capacitance (nominal)      2,637.9 pF      2,674.6 pF      2,729.3 pF
Clock-wire capacitance (nominal)       91.2 pF         93.3 pF         96.2 pF
``clk_core`` latest arrival, slow      2.761 ns        2.797 ns        2.847 ns
``clk_core`` skew, slow                0.408 ns        0.414 ns        0.417 ns
=====================================  ==============  ==============  ==============

Rise of the wire capacitance with the fill of each layer alone:

=========  =================  =================  =================  =================
Fill on    Kit's, signal      Kit's, clock       Densest, signal    Densest, clock
=========  =================  =================  =================  =================
Metal1     0.08%              0.06%              0.41%              0.37%
Metal2     0.10%              0.10%              0.47%              0.57%
Metal3     0.07%              0.08%              0.42%              0.54%
Metal4     0.13%              0.18%              0.67%              1.05%
Metal5     0.12%              0.22%              0.51%              1.01%
TopMetal1  0.90%              1.71%              1.11%              2.18%
All        1.39%              2.35%              3.47%              5.53%
=========  =================  =================  =================  =================

The limits are 0 ns of setup and hold slack at both corners, so the margin left is the slack itself: at least
+0.176 ns of setup and +0.123 ns of hold. The setup margin also stays above the ECO stage's 0.10 ns, which
covers the flow's extraction against sign-off's. The clock stays within 3.0 ns of insertion and 0.6 ns of
skew. Its latest arrival lies 0.097 to 0.147 ns past the aim of 2.7 ns, against 0.061 ns without fill.
TopMetal1 fill gives the largest share because it covers the Metal5 wires from above, where nothing lay
before.

The worst setup endpoint moves from the bank row register ``g_group[1].u_bank.row1[4]`` to the softmax register
``weight4[32]``, whose path from ``g_score_row[8].score_row[41]`` ends on an and4_2 driving a long net. It
reads +0.262 ns without fill. With the kit's fill (``build/fill/kit_paths.txt``)::

  0.155    0.797    0.864    4.259 v rebuffer27793/X (sg13g2_buf_1)
  0.068    1.242    1.199    6.071 v remap40104/Y (sg13g2_nand4_1)
  0.291    0.939    0.891    9.091 ^ _316494_/X (sg13g2_and4_2)
                               0.206   slack (MET)

From the log of ``make -f Makefile -f flow/fill.mk fill-timing``::

  fill: kit      worst setup at slow 0.206 ns, u_engine.u_softmax.weight4[32]$_DFF_PP0_/D
  fill: dense    worst setup at slow 0.176 ns, u_engine.u_softmax.weight4[32]$_DFF_PP0_/D
  fill: parasitics without fill read back, same figures
  fill: dense    worst setup endpoint u_engine.u_softmax.weight4[32]$_DFF_PP0_/D reads 0.262 ns without fill
  fill: fill-timing took 706 s

The script was seen to fail on a fill file with one coordinate replaced by a letter::

  Error: fill_timing.tcl, 141 fill: line 1000 of build/fill/bad/fill_shapes_kit.txt is no fill shape: Metal1 10.000 1095.000 13.500 x

It also stops on a missing file or layer, a SPEF line that it cannot read, a figure that is no number, and
figures that do not return when the parasitics without fill are read back.

Not checked
-----------

* The kit's fill script itself was not run, because it fills only inside a seal ring, which the block has
  none of. Its patterns were placed by the project's script as the kit's fill macros give them, on a grid from
  the die's origin. Activ and GatPoly were not filled, and neither was TopMetal2, which the top owns.
* The kit's density deck was not run. The windows and limits above follow its rules, on the block alone.
  The top's fill beside the block's edge was left out.
* Fill was timed as grounded shapes in the flow's extraction. Floating fill, sign-off's extraction with fill
  and crosstalk through the fill were not checked.
* The timing covers the functional constraints that the flow reads. The scan and BIST modes were not timed
  with fill.

Why fill misses the window density
==================================

Run fill-timing-1 filled the unfilled final layout (stage 14_bist_eco) with the kit's fill pattern and with
the densest grid fill, and left Metal2, Metal3 and Metal4 under the 25% window minimum (*SG13G2 Layout
Rules*, section 5.18, MFil.h). Run fill-cause-1 maps the sparsest window of each layer under the kit's
pattern and shows where its area goes. The window is 800 x 800 um, and every figure below is a share of it.

Method
------

``scripts/fill_cause.py`` reads the merged GDS and the routed DEF. Drawn shapes are classed by the GDS
hierarchy: shapes in SRAM instances, in standard-cell instances, in via cells, and the top cell's own wires.
The DEF gives the class of each via cell (the generated via arrays of the supply stacks are placed only by
its special nets), and the net name on each top-cell wire separates the special nets (VDD, VSS) from the
signal nets. The signal wires and vias of the layer are merged, and a connected piece that is at most
1.5 um long on either side counts as a pin-access stub or lone via landing. On Metal2 that is 55,022 of
108,062 pieces.

Keep-out is the drawn metal grown by 0.42 um as a square, as the kit's fill script grows it, together with
TRANS grown by 1.0 um and any NoMetFiller, nofill or slit shape. The layout contains none of these. The
free area that is left is opened with a 1 um square. The opening is the usable area and the rest are
slivers. For each class the script measures the keep-out that the class alone causes, the slivers that it
bounds, and the usable area gained, within today's undrawn area, when the class is left out. Wire spacing
is measured as the undrawn area in gaps under 1.84 um between signal shapes (a 1 um filler plus two
keep-outs). The fill sets are the two of run fill-timing-1, the kit's pattern placed again in two ways,
and the usable area cut into fillers of at most 5 um with 0.42 um cuts. Cut pieces that break the space
or width rule among themselves are dropped. The cut fill estimates what a fill drawn from the free area
can reach. The drawn and filled densities of each window agree with run fill-timing-1 to 0.05%, which the
script checks.

Results
-------

=========  ======================  =====  ========  =======  ======  ======  ==========  ==========  ========
Layer      Window (um)             Drawn  Keep-out  Slivers  Usable  Needed  Kit's fill  Dense fill  Cut fill
=========  ======================  =====  ========  =======  ======  ======  ==========  ==========  ========
Metal2     5: 400,400 - 1200,1200  12.36  48.17     9.72     29.74   12.64   1.63        6.72        21.27
Metal3     2: 0,800 - 800,1600     18.27  53.21     6.38     22.14   6.73    1.54        6.28        16.63
Metal4     1: 0,400 - 800,1200     13.19  43.44     6.98     36.40   11.81   4.12        13.62       28.50
=========  ======================  =====  ========  =======  ======  ======  ==========  ==========  ========

"Needed" is the fill that takes the window to 25%. Kit's and dense fill are the sets of run fill-timing-1.
The share of the usable area that each fill covers:

=========  ==========  =====================  ============  ==========  ========
Layer      Kit's fill  Kit's, parts refilled  Kit's script  Dense fill  Cut fill
=========  ==========  =====================  ============  ==========  ========
Metal2     5.5%        9.1%                   2.1%          22.6%       71.5%
Metal3     7.0%        10.0%                  4.9%          28.4%       75.1%
Metal4     11.3%       15.2%                  8.4%          37.4%       78.3%
=========  ==========  =====================  ============  ==========  ========

The causes, each as the share of the window that it takes from fill:

=================================================  ======  ======  ======
Cause                                              Metal2  Metal3  Metal4
=================================================  ======  ======  ======
Wire spacing (gaps under 1.84 um)                  40.95   49.25   39.98
Pattern's grid (cut fill less kit's fill)          19.64   15.09   24.39
Pin-access stubs and via landings (usable gained)  7.77    0.54    0.30
Supply via stacks (usable gained)                  0.95    0.32    0.79
Standard-cell metal, SRAM macros, exclusions       0       0       0
Keep-out caused by signal wires alone              36.36   51.09   42.06
=================================================  ======  ======  ======

Measured in area, wire spacing costs the most on all three layers. Signal wires alone cause 36% to 51% of
each window as keep-out, and most of it lies in gaps too narrow for a filler. It does not decide the miss,
though. The usable area left is 2.4, 3.3 and 3.1 times the fill that each window needs, and fillers cut
from it reach 33.6%, 34.9% and 41.7% window density. The kit's pattern covers 5% to 11% of that area,
because its squares sit on a fixed grid and the usable area lies in narrow strips between the wires, as
the picture shows. The cause of the miss is therefore the pattern's grid on Metal2, Metal3 and Metal4,
and fill drawn from the free area should meet 25% in these windows without a change of routing. Stubs and
via landings matter only on Metal2, where leaving them out would make 7.8% more of the window usable. No
SRAM macro, TRANS or NoMetFiller lies in these windows, which are in the standard-cell area of the west
and centre.

.. image:: 2026-12-25-fill-cause-metal2.png

The picture shows a 60 x 60 um crop of the Metal2 window at (770, 770) beside the whole window. In the
whole window each pixel mixes the colours by the area that they cover, because single wires are narrower
than a pixel.

Run fill-timing-1's kit set is not quite what the kit's script places. It needs only the 1 um square to fit,
while the script needs its whole step cell free (2.5 um on Metal2). It also fills with small squares only
the free polygons that took no large square, because it passes the fill call's untouched polygons where the
parts left were meant. The three refill passes of the densest set have the same limit. Both were compared
once by hand on Metal2. Rebuilt for the tile from (900, 900) to (1200, 1200), the fill of run fill-timing-1
gives the 874 shapes of its file, and 1,993 when the parts left are filled too. The script's rule, with the
whole step cell as each filler's footprint, gives 281 fillers on the 200 x 200 um square from (700, 700),
exactly the fillers that the kit's pattern gets there in KLayout's DRC engine. Either way a grid stays far
below the fill needed.

Run
---

You can repeat the run with ``make -f flow/cause.mk fill-cause``, which writes
``build/fill_cause/cause.json``, ``cause.csv`` and the picture. It took 116 s on three processes. From its log::

  cause: Metal2 window 5: drawn 12.36%, keep-out 48.17%, slivers 9.72%, usable 29.74% (26 s)
  cause: Metal2 window 5: kit's pattern of run fill-timing-1 1.63% of the window, 5.5% of the usable area, room for more on 23.62%
  cause: Metal2 window 5: usable area cut into fillers 21.27% of the window, 71.5% of the usable area, room for more on 2.71% (39 s)
  cause: Metal2 window 5: pin-access stubs and via landings  drawn  1.42%, keep-out alone  6.70%, slivers bounded  7.63%, usable gained without it  7.77%
  cause: Metal2 window 5: most area lost to wire spacing, miss due to the pattern's grid: fill needs 12.64%, usable 29.74%, cut fill 21.27% (96 s)
  cause: Metal3 window 2: most area lost to wire spacing, miss due to the pattern's grid: fill needs 6.73%, usable 22.14%, cut fill 16.63% (26 s)
  cause: Metal4 window 1: most area lost to wire spacing, miss due to the pattern's grid: fill needs 11.81%, usable 36.40%, cut fill 28.50% (20 s)
  cause: fill-cause took 116 s

The target was seen to fail on a GDS without Metal3, on a missing GDS and on a fill file with one
coordinate replaced by a letter::

  cause: build/fill_cause/bad/no_metal3.gds holds no Metal3
  fill-cause: no build/fill_cause/bad/none.gds
  cause: line 135273 of build/fill_cause/bad/fill_shapes_kit.txt is no fill shape: Metal3 3.000 1089.000 4.000 x

The script is also written to stop on a DEF and GDS that do not match, a cell or via that it cannot class,
a window whose densities differ from run fill-timing-1, and a run over 30 minutes. These were not tried.

Not checked
-----------

* The cut fill is an estimate. Its pieces were checked for width and space among themselves, and for
  nothing else. No DRC deck ran on it.
* The keep-out is a square, as in the kit's fill script. The rule's Euclidean space would free a little
  more area at corners, which was not measured.
* One window per layer was mapped, the sparsest under the kit's pattern. No window with SRAM macros was
  mapped, so the macro class is untested, and Metal1, Metal5 and TopMetal1 were not mapped.
* The stub length of 1.5 um was not varied. The usable area gained is measured one class at a time, so
  the gains of two classes that bound the same sliver overlap.

Layout on the 1.6:1 outline
===========================

Run route-4 lays out the frozen netlist on the 1.6:1 die (3,120.96 x
1,950.48 um, specification, section Outline at RTL freeze) with the flow's
timing brought in line with sign-off's (run record Timer correlation with
sign-off on route-3) and the global-route estimates of the lane broadcasts
corrected (run record Lane broadcasts at global route). The core, the
macros, the channels and the pin windows are those of run route-3, moved by
the new margins.

Changes
-------

* The die is 1.6:1, with four rows of margin at the north and south edges
  and 26.40 um at the west and east edges. The floorplan check fails on the
  old outline::

    FAIL  die aspect: die 3108.48 x 1965.60 um, 1.5814 against 1.595 to 1.605

* Every stage estimates vias at the LEF's resistance, and the global route
  stage Metal4 and Metal5 at their extracted resistance and capacitance.
* The port buffers move to their pins after placement and stay there. In
  a first layout on the new outline (working files) repairs had moved or
  replaced them, and 37 port nets ran over 100 um, the longest 1.6 mm. The
  timing model of the block then read single track inputs up to 0.6 ns off
  the netlist. The longest port net is now 253 um.
* The clock trunks are driven by ``sg13g2_buf_16``. Left to its choice the
  tree builder put ``sg13g2_buf_8`` on trunk wires of 0.15 to 0.3 pF at 0.23
  to 0.30 ns a level, and one trial placed the latest register at 3.48 ns,
  over the limit of 3.0 ns. The skew that the tree may spend on data paths is
  bounded at 0.25 ns, since 0.4 ns had grown to 0.53 ns after routing.
* The ECO stage repairs hold below 0.05 ns and antenna violations as well.
  Detailed routing left 0.008 ns of hold at the fast corner on the write
  data of weight bank 6, against the SRAM's hold time of 0.37 ns.

Results
-------

Layout of commit e4bbd29, four threads, 363 s of stage time from the
floorplan to the ECO stage. Two runs in different folders gave the same
DEF.

=========  ======================  ======================  ===================
Stage      Setup, slow (ns)        Hold, fast (ns)         Cells
           route-3 / route-4       route-3 / route-4       route-3 / route-4
=========  ======================  ======================  ===================
7_place    -0.721 / +0.034         not timed               201,867 / 200,119
8_cts      +0.035 / +0.153         +0.100 / +0.100         205,179 / 202,382
9_grt      +0.056 / +0.117         +0.077 / +0.101         207,437 / 211,549
10_drt     -0.492 / +0.026         +0.066 / +0.008         207,437 / 211,549
13_eco     +0.151 / +0.237         +0.119 / +0.124         210,955 / 214,721
=========  ======================  ======================  ===================

Route-3 was timed with the flow of its day, before the timer was corrected,
and route-4 with the corrected one. Setup now stays within 0.13 ns of the
clock tree stage's figure through detailed routing, and the ECO stage took
one round, for hold and for the write port of the BIST into bank 0
(``u_bist.element[0]`` to ``A_BIST_MEN``, +0.026 ns after detailed routing).

=====================================  ==============  ==============
Figure (flow, slow corner)             route-3         route-4
=====================================  ==============  ==============
Clock insertion, mean / latest         2.531 / 2.678   2.568 / 2.761
Clock skew                             0.365 ns        0.408 ns
SRAM clock pins                        2.313-2.535     2.352-2.554
Result registers, latest               2.484 ns        2.524 ns
Cell area after ECO                    2,930,864 um2   2,974,861 um2
Router violations, overflow, antennas  0, 0, 0         0, 0, 0
=====================================  ==============  ==============

The latest register sees the clock 0.061 ns later than the aim of 2.7 ns,
within the limit of 3.0 ns.

The worst paths after detailed routing, route-3 above and route-4 below,
were drawn with ``make path-picture`` from each stage's extraction with the
corrected flow (route-3 reads -0.409 ns there by the corrected timer). In
route-3 the store-to-lane and lane-to-store paths cross the middle band on
long nets; in route-4 no lane path is among the eight worst, which are the
BIST write port of bank 0, read paths of banks 1 and 4 and one softmax path.

.. image:: 2026-12-24-route-4-paths.png
   :width: 100%

Correlation with sign-off
-------------------------

A quick sign-off run of slack, clocks, electrical and parasitics on an
earlier layout of this series (run signoff-quick-4, working files, the port
buffers not yet fixed) read setup +0.164 ns and hold +0.125 ns where the
flow read +0.196 and +0.125 ns. 97 of the 100 worst setup endpoints and all
100 worst hold endpoints agreed within 20 ps; the worst setup endpoint
differed by +32 ps (``make timer-compare``). The comparison on the final
layout is in the record of the whole sign-off run.

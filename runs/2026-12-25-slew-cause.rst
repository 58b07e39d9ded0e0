Why the final layout misses the transition limits
==================================================

The final layout of release 1.2 (stage 15_metal_fill) misses the specification's transition limits of
0.50 ns on data pins and 0.22 ns on the clock network. Run slew-report-1 found 36,103 data pins and 21 clock
pins over at the slow corner in the functional mode, the worst at 1.857 ns, and 934 data pins at the fast
corner. Run slew-cause-1 maps every one of these pins to a cause, so that the next layout can plan a fix for
each class. No layout was changed.

Method
------

``flow/slew_cause.tcl`` loads one corner exactly as the transition report does (``constraints/func.sdc``
behind the built tree, the report's own extraction) and writes one row per pin of the report's list: the
pin's cell and side, its net, the net's driver and fanout, the routed length of the database wires, the
bounding box, and the worst setup slack through the pin. Synthesis names carry no hierarchy, so each net is
also followed through unnamed cells, up to ten levels each way, to the nearest named registers, clock gates,
memories or ports. ``scripts/slew_cause.py`` finds the stage that made each driver by comparing the
COMPONENTS of the stage DEFs from 1_floorplan to 15_metal_fill, and classifies the rows.

The kind of net is taken from those neighbours, in this order: the clock network (the report's own split),
scan chain (the only pins over are SCD) or scan enable, hold buffers, SRAM pins (a memory on either side),
port nets, weight broadcast (driven from the bank row registers), accumulators (into a lane's ``acc``),
lane operands (into a lane's ``act`` or ``weight``), lane results (from a lane to the activation store or
softmax), and other. The cause class follows the step that made the driver.

Results
-------

All figures are at the slow corner in the functional mode unless stated. Slews are in ns. A pin counts as
near setup when the worst slack through it is under 0.40 ns.

.. list-table:: Cause classes
   :header-rows: 1

   * - Class
     - Pins
     - Nets
     - Worst
     - Median
     - Median wire (um)
     - Near setup
     - Let through by
   * - Synthesis cells on long nets
     - 21,893
     - 5,661
     - 1.857
     - 0.693
     - 421
     - 58
     - repair_design at 7_place and 9_grt, held to the Liberty limit of 2.507 ns
   * - Placement buffers on long nets
     - 10,805
     - 2,782
     - 1.621
     - 0.820
     - 862
     - 20
     - timing-driven global placement, which keeps its buffers at the same limit
   * - Setup repair cells on long nets
     - 2,934
     - 796
     - 1.563
     - 0.759
     - 887
     - 5
     - repair_timing at 8_cts and 9_grt, which sizes for setup alone
   * - Other repair cells
     - 399
     - 137
     - 1.580
     - 0.845
     - 849
     - 0
     - repair_design buffers and input port buffers (sg13g2_buf_1)
   * - Scan chain and scan enable
     - 69
     - 35
     - 1.338
     - 0.839
     - 648
     - 0
     - scan stitch by location, then the same limit
   * - Clock tree
     - 21
     - 9
     - 0.252
     - 0.227
     - 153
     - 0
     - clock_tree_synthesis, with no clock transition limit
   * - Hold buffers
     - 3
     - 1
     - 0.690
     - 0.687
     - 546
     - 0
     - hold repair in the ECO (sg13g2_buf_1)

The 36,124 pins lie on 9,421 nets. 26,987 are sinks and 9,137 are the driver outputs of the same nets.
90% of the pins (32,639) hang on drivers of strength 1 or 2, and 2,384 of the 5,661 synthesis nets
are driven straight from a scan flop's Q (sg13g2_sdfrbpq_1). By kind of net, the pins are other logic
(9,848), lane operands (8,344), weight broadcast (7,128), accumulators (4,461), lane results (4,433), nets
into or out of the SRAMs (1,419), port nets (398) and scan (69). The worst single nets are 400 to 600 um
of wire on a size-1 XNOR or AOI gate inside the lane arithmetic, at 1.6 to 1.86 ns. 83 pins are near
setup and none is negative, so drive strength can be added almost everywhere without a setup cost.

Every SRAM input is within the memory's own Liberty limit at both corners. The Liberty gives 0.5952 ns at
the slow corner and 0.38 ns at the fast corner to the address, enable, mask, data and clock inputs, and
1.0 ns to A_DLY and A_BIST_EN. The worst is A_REN of the second tanh table, at 0.396 ns (slow) and 0.154 ns
(fast). The fast limit of 0.38 ns is tighter than the specification's, and stays in force beside it. Every standard cell in the platform's Liberty has max_transition 2.5074 ns at
both corners, which is the only limit the repairs saw, because the SDC sets none.

Clock pins
----------

The 21 clock pins lie on nine nets.

.. list-table:: Clock nets over 0.22 ns
   :header-rows: 1

   * - Driver
     - Sinks over
     - Fanout
     - Wire (um)
     - Worst
   * - clkbuf_0__001130_ (sg13g2_buf_16)
     - 2 (clkbuf_2_2/2_0__f, buf_16)
     - 3
     - 1,982
     - 0.252
   * - clkbuf_0__000974_ (sg13g2_buf_16)
     - 2 (clkbuf_2_4/2_3__f, buf_16)
     - 5
     - 1,336
     - 0.233
   * - clkbuf_0__000595_ (sg13g2_buf_16)
     - 1 (clkbuf_2_0__f, buf_16)
     - 2
     - 1,124
     - 0.227
   * - clkbuf_0__000585_ (sg13g2_buf_16)
     - 1 (clkbuf_2_0_0, buf_16)
     - 3
     - 1,935
     - 0.225
   * - g_group[3].g_query_lane[6] act gate (sg13g2_slgcp_1)
     - GCLK and 2 leaf buffers (buf_4)
     - 2
     - 143
     - 0.248
   * - g_group[3].g_query_lane[1] act gate (sg13g2_slgcp_1)
     - GCLK and 2 leaf buffers (buf_4)
     - 2
     - 121
     - 0.231
   * - g_group[7].g_query_lane[2] act gate (sg13g2_slgcp_1)
     - GCLK and 3 leaf buffers (buf_2)
     - 3
     - 153
     - 0.227
   * - g_group[3].g_query_lane[3] act gate (sg13g2_slgcp_1)
     - GCLK and 2 leaf buffers (buf_4)
     - 2
     - 143
     - 0.224
   * - u_head.u_read_gate (sg13g2_slgcp_1)
     - GCLK and the subtree root (buf_16)
     - 1
     - 87
     - 0.226

Four are trunk nets of gated subtrees, where one sg13g2_buf_16 drives 1.1 to 2.0 mm of Metal4 and Metal5
to two to five buffers of the next level. The other five are the outputs of size-1 clock gates, which the
tree builder loaded with two or three leaf buffers, or with the 16x root buffer, over 90 to 150 um. The tree
builder had no transition limit on the clock, so neither case was split.

Other modes and the fast corner
-------------------------------

The other modes differ from the functional one by at most 15 pins at the slow corner. scan_shift and
scan_capture add 12 pins around rebuffer35667 to rebuffer35669, and bist lacks 15 pins, among them
load_slew34392 and rebuffer10340. The cause of these few was not traced.
At the fast corner they differ by at most one pin. The fast corner's 934 pins on 353 nets are all over at
the slow corner too. They are the longest nets (297 of the 353 carry over 1 mm of wire), driven at strength 2 to 8 by
placement buffers (382 pins), synthesis cells (266) and setup repair buffers (262), worst 0.958 ns.
No clock pin is over at the fast corner.

Planned fixes
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix in the next layout
   * - Synthesis cells, placement buffers and setup repair cells on long nets
     - ``set_max_transition 0.50`` on the design in the constraints, with a margin for routing, so that
       repair_design at placement and global route buffers and sizes these nets, and repair_timing keeps
       the limit while it sizes for setup
   * - Memory inputs
     - None in the constraints. The SRAM models' own limit of 0.38 ns at the fast corner stays in force
       beside the design's 0.50 ns, and the timer and sign-off's electrical check hold each pin to the
       tighter of the two
   * - Scan chain, port and hold buffers
     - Covered by the same limit. The hold buffers are sg13g2_buf_1 (4,761 of the 5,274 in the layout), which the
       limit will size where they drive long wires
   * - Clock tree
     - ``set_max_transition -clock_path 0.22`` read before the tree is built, the gates' outputs
       repaired or the gates sized up, and the trunks split or buffered again after routing
   * - Growth after global route
     - The design limit is checked again on the routed extraction in the ECO rounds

What was run
------------

The two layout sessions of ``flow/slew_cause.tcl``, ``scripts/slew_cause.py`` and the picture were run one
by one on the layout folder and the transition report of release 1.2, with the commands that the target
``slew-cause`` of ``flow/slew_cause.mk`` holds. The target itself was only expanded with ``make -n``.
The two layout sessions took 9 and 11 s, the classification 10 s and the picture
15 s. The other modes were compared by their lists of pins alone.

.. figure:: 2026-12-25-slew-cause.png

   Run slew-cause-1, stage 15_metal_fill: nets over a limit at the slow corner, coloured by class.

Not determined
--------------

The growth of each slew between the global-route estimate and detailed routing was not measured, so the
share of misses that repair at global route could not see is not known. The classes follow the instance
names and the stage DEFs, so a synthesis cell that repair_timing only resized counts as a synthesis cell
(4,416 pins sit on drivers resized at 8_cts). The fast corner's SRAM check read the functional mode only.

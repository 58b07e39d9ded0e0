===========================
nnt_slice integration notes
===========================

``nnt_slice`` is the hardened neural track-trigger inference slice. The first-level trigger ASIC carries four
of them, one for each detector quadrant. Each slice takes 2D tracks from the Hough finder on its west edge and
sends vertex z, polar angle and a fake-track score to the global decision logic on its east edge. It accepts a
track every 32 clocks of ``clk_core`` and loads each result at most 116 clocks after the track was sampled
(*nnt_slice specification*, section Latency and throughput). A 32-bit AHB-Lite slave on the fabric clock
``clk_ahb`` loads the weights and tables and holds the settings and counters.

You place one slice in each quadrant between the two neighbors, and the top balances the clocks of all four
slices and of both neighbors to the block's clock insertion delay. The measured figures below are those of
release 2.2. Its layout is run layout-22-1, and its final stage, the same layout with the block's own metal
fill, is run metal-fill-10. Sign-off's record run on it (run signoff-21) and its release run (run signoff-24)
passed every check. Sign-off's extraction leaves the fill out, so its figures are those of the layout without
fill, and the flow's figures with the fill are given beside them where the fill changes them (section Timing
with fill). A block of release 1.0 differs in how ``bist_start`` is taken after a core reset (section SRAM
BIST), and blocks of releases 1.0 and 1.1 carry no fill.

Changes in release 2.2
======================

Release 2.2 repairs one defect of release 2.1 and lays the block out again from the RTL. The die, core,
outline, pins, pin order, pin layers, routing grid, floorplan, power grid and supply pins are those of release
2.1. Sign-off's frozen check found no change of the outline, ports, pins or pin order (run signoff-21).
Nothing else changes in function. What changes for the top is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner unless stated
     - Release 2.1
     - Release 2.2
     - Section
   * - Timing models and arrival files
     - run metal-fill-9
     - new, run metal-fill-10
     - Views
   * - ``clk_core`` mean arrival in the arrival files, slow and fast
     - 2.3558, 1.0592 ns
     - 2.4951, 1.1380 ns
     - Insertion delay
   * - ``clk_ahb`` mean arrival in the arrival files, slow and fast
     - 1.0437, 0.4812 ns
     - 1.2734, 0.5883 ns
     - Insertion delay
   * - ``clk_core`` latest register, skew
     - 2.740, 0.421 ns
     - 2.942, 0.558 ns
     - Insertion delay
   * - ``clk_core`` at the SRAM clock pins, at the result registers
     - 2.319 to 2.495, 2.508 ns
     - 2.516 to 2.658, 2.517 ns
     - Insertion delay
   * - ``clk_ahb`` latest register, skew
     - 1.170, 0.075 ns
     - 1.418, 0.062 ns
     - Insertion delay
   * - Leakage in the timing models, slow and fast
     - 229.6, 107.3 uW
     - 235.2, 109.8 uW
     - Views
   * - Block at full load, typical corner, by the flow
     - 158.7 mW
     - 161.5 mW
     - Consumption
   * - Worst transition, data pins and clock network
     - 0.445, 0.196 ns
     - 0.488, 0.200 ns
     - Transition limits

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Behavior
     - Release 2.1
     - Release 2.2
     - Section
   * - SRAM read pins under a core reset
     - A core reset moved ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the SRAMs between ``clk_core`` edges while
       reads were under way.
     - Every SRAM pin moves only just after a ``clk_core`` edge.
     - Resets

Rebalance the clocks of the neighbors and of the AHB master to the new mean arrivals (section Balancing the
top). The latest ``clk_core`` register is further over the aim of 2.7 ns, at 2.942 ns, though still within
the limit of 3.0 ns (section Known limits).

Placement
=========

Outline
-------

The block is a rectangle 1.6 times as wide from west to east as it is high, because the top places it in a
slot of that ratio. The outline was fixed at RTL freeze (*nnt_slice specification*, section Outline at RTL
freeze).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Die, width x height
     - 3,120.96 x 1,950.48 um
   * - Die area and ratio
     - 6.087 mm2, 1.600
   * - Core, width x height
     - 3,068.16 x 1,920.24 um
   * - Core inset from the die edge
     - 26.40 um at the west and east edges, 15.12 um at the north and south edges

Edges and pins
--------------

The south pins are placed in two windows between the halos of the south SRAM row, which are 316.96 and
317.44 um wide (*nnt_slice specification*, section Floorplan). The pins of release 2.2 keep the shapes and
places of release 1.2, which were placed within these windows.

.. list-table::
   :header-rows: 1
   :widths: 18 47 20 15

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``trk_valid``, ``trk_data``
     - 169, in the 1,496 um between the north and south SRAM rows
     - Metal3
   * - East
     - ``res_valid``, ``res_z``, ``res_theta``, ``res_fake``, ``res_track_id``, ``res_expert``
     - 43
     - Metal3
   * - South, western window
     - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - 92
     - Metal2
   * - South, eastern window
     - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_en``,
       ``bist_start``, ``bist_done``, ``bist_fail``
     - 40
     - Metal2
   * - North
     - none
     - 0
     -

The north edge is kept clear for the neighboring slice. The position and size of every pin are given in the
abstract ``nnt_slice.lef`` (section Views), and the direction and clock of every port in the *nnt_slice
interface*, section Ports.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layer
     - Use inside the block
     - Open to the top over the block
   * - Metal1
     - Standard-cell rails and cell pins
     - No
   * - Metal2 to Metal5
     - Signal routing and the pins. Metal5 also carries the inner supply straps.
     - Pins only
   * - TopMetal1
     - Supply straps, which are the VDD and VSS pins
     - Supply pins only
   * - TopMetal2
     - Nothing
     - Yes

The flow routes no signal above Metal5, and sign-off's routing check found no net above it (run
signoff-21). The abstract of run metal-fill-10 has no shape on TopMetal2 and its supply pins on
TopMetal1, and the abstract check gave no failure (``make check-views``, run metal-fill-10). The abstract
blocks Metal1 to TopMetal1 over the whole die except at the pins, so your routes can cross the block on
TopMetal2 alone, which runs west to east in the kit's technology LEF.

Power
=====

Supply pins
-----------

The block has one supply, VDD with VSS. The SRAMs' supply pins, the array supply included, are tied to it inside
the block. VDD and VSS are pins on the TopMetal1 straps of the block's grid, which run north to south over the
core. Each strap is 2.2 um wide, and each net repeats every 75.6 um. The VDD and VSS pins are those of
release 1.2, shape for shape. The abstract check counted 40 VDD and 41 VSS strap shapes in the final layout
(``make check-views``, run metal-fill-10). Below them the grid has Metal5 straps every 20 rows, denser Metal5
straps over the SRAMs that cross their Metal4 supply pins, and Metal1 rails along the rows.

Run your TopMetal2 straps west to east across the block and connect them to the TopMetal1 straps with vias
at the crossings. Connect nothing else inside the outline, and draw no TopMetal1 of your own there.

IR drop
-------

Sign-off measures the static drop inside the block from the TopMetal1 pins, which it holds at the ideal
supply. The drop of your grid up to those pins adds to it, so the chip's budget for each rail has to cover
both. The block's share is its limit of 3% per rail, and its layout aims at 2% to leave room for the top. The
top's share is therefore the chip's budget less the block's limit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Static drop, typical corner, full-load workload
     - Source
   * - VDD
     - 0.158%, 1.89 mV
     - Sign-off's IR check, run signoff-21
   * - VSS
     - 0.090%, 1.08 mV
     - Sign-off's IR check, run signoff-21

Consumption
-----------

Full load is the testbench run ``test=workload``, a track every interval. Partial load is ``test=partial``,
one interval in four occupied with about two superlayers missing, and idle is ``test=idle``, enabled with no
valid track. All figures are at the typical corner (1.2 V, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 38 24 16 22

   * - Figure
     - Value
     - Limit
     - Source
   * - Block at full load, SRAMs included
     - 161.5 mW by the flow's power analysis, 162.8 mW by sign-off
     -
     - ``make check-power``, run metal-fill-10, and sign-off's power check, run signoff-21
   * - Standard cells at full load
     - 152.7 mW
     -
     - ``make check-power``, run metal-fill-10
   * - Standard cells at idle against full load
     - 3.70% (5.65 mW)
     - at most 15%
     - ``make check-power``, run metal-fill-10
   * - Standard cells at partial load against full load
     - 33.35% (50.9 mW)
     - at most 40%
     - ``make check-power``, run metal-fill-10
   * - Flops behind clock gates
     - 99.59%
     - at least 90%
     - ``make checks-final``, final netlist of run metal-fill-10

At full load the block draws about 135 mA from the 1.2 V supply.

Fill
====

The block carries its own metal fill on Metal1 to Metal5 and TopMetal1, in its database, DEF and GDS
(datatype 22 of each layer, in the top cell). Fill no layer over the block's outline but TopMetal2, which is
yours with your straps and routes. Activ and GatPoly need no fill over the block, which meets their rules
without it. The abstract still obstructs Metal1 to TopMetal1 over the whole die, so a fill step that reads it
leaves the block's area alone. A fill step that reads the merged GDS must be kept out of the outline on
every layer but TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Layer
     - Inside the block
     - Fill over the block
   * - Activ, GatPoly
     - Cells and SRAMs (section Density)
     - None, by the block or by you
   * - Metal1 to Metal5
     - Rails, pins, signal routing, supply straps, SRAM metal and the block's fill
     - The block's; add none
   * - TopMetal1
     - Supply straps and the block's fill
     - The block's; add none
   * - TopMetal2
     - Nothing
     - Yours, with your straps and routes

The fill is drawn from the free area of each layer, not on a grid. Each shape is a rectangle of 1 to 5 um on a
side, 0.42 um from other fill and from drawn metal of its layer (5 to 10 um and 3 um on TopMetal1), as the
filler rules ask (*SG13G2 Layout Rules*, sections 5.18 and 5.23). Fill stays 0.42 um inside the outline (3 um on
TopMetal1), so your fill and metal outside the outline only need to keep their own distance from the edge. It
keeps 1.0 um from the wires of the clock nets and of the slowest data paths, and 0.5 um from their outline on
the layers above and below. From the clock nets whose slowest load is over 0.20 ns it keeps 3 um, and 2 um
on the layers above and below, to hold the clock network within 0.22 ns. The fill touches no wire or pin, so the
block's connectivity is as it was.

Density
-------

The figures below are taken over the block's area (6.087 mm2) and over the 28 windows of 800 x 800 um that the
kit's density deck places on it, by the fill stage's own density report (run metal-fill-10), which finds every
rule of Metal1 to TopMetal1, Activ and GatPoly met. The project's density check (``make check-density``) runs
the kit's density deck on the block's GDS. On the GDS of run metal-fill-10 it found no window rule broken.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Layer
     - Limit
     - Over the area
     - Windows
   * - Metal1
     - 35% to 60%; windows 25% to 75%
     - 47.46%
     - 44.65% to 53.31%
   * - Metal2
     - 35% to 60%; windows 25% to 75%
     - 37.51%
     - 31.02% to 40.91%
   * - Metal3
     - 35% to 60%; windows 25% to 75%
     - 37.97%
     - 28.87% to 42.76%
   * - Metal4
     - 35% to 60%; windows 25% to 75%
     - 47.52%
     - 29.98% to 62.35%
   * - Metal5
     - 35% to 60%; windows 25% to 75%
     - 51.13%
     - 30.03% to 67.32%
   * - TopMetal1
     - 25% to 70%
     - 46.65%
     - 40.83% to 49.32%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
   * - Activ
     - 35% to 55%; windows 25% to 65%
     - 35.97%
     - 33.73% to 40.72%
   * - GatPoly
     - at least 15%
     - 18.67%
     - not a window rule

The rules over the area are taken over the whole chip. TopMetal2 (TM2.c, at least 25%) can only be met with
your TopMetal2, over the block and around it, so the block's share of it is 0%.

Timing with fill
----------------

Fill adds capacitance to the block's wires. The flow's extraction reads the fill in the database, and the
views, the insertion delay and the arrival files below come from it. Because that extraction's model of fill
is not documented, the layout was also timed with the fill drawn in as grounded wires, which adds the most
that fill can add, in every mode at both corners (``make fill-timing-modes``, run metal-fill-10). The same
check times the layout before the fill stage (run layout-22-1) for the figures without fill, and those of the
flow's extraction come from the fill stage (run metal-fill-10). Sign-off's extraction leaves the fill out, so
its figures are those of the layout without fill. The table gives the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Without fill
     - Flow's extraction
     - Fill grounded
   * - Setup slack, slow corner
     - +0.298 ns
     - +0.268 ns
     - +0.257 ns
   * - Hold slack, fast corner
     - +0.113 ns
     - +0.110 ns
     - +0.109 ns
   * - Setup slack, fast corner
     - +2.932 ns
     - +2.907 ns
     - +2.892 ns
   * - Hold slack, slow corner
     - +0.355 ns
     - +0.354 ns
     - +0.354 ns
   * - ``clk_core`` latest arrival at a register, slow corner
     - 2.913 ns
     - 2.942 ns
     - 2.961 ns
   * - ``clk_core`` skew, slow corner
     - 0.568 ns
     - 0.558 ns
     - 0.555 ns
   * - ``clk_core`` at the SRAM clock pins, slow corner
     - 2.490 to 2.637 ns
     - 2.516 to 2.658 ns
     - 2.536 to 2.673 ns
   * - ``clk_core`` at the result registers, latest, slow corner
     - 2.481 ns
     - 2.517 ns
     - 2.541 ns
   * - Signal-wire and clock-wire capacitance
     - 2,691.2 and 95.5 pF
     - not summed
     - +6.12% and +3.02%

With the fill grounded the scan shift mode keeps +2.040 ns of setup, the scan capture mode +0.218 ns and the
BIST mode +0.257 ns, and every mode keeps at least +0.109 ns of hold. The worst path of scan capture is the
flight of ``scan_en`` to the ``SCE`` pin of a lane's clock gate
(``u_engine.g_group[4].g_query_lane[0].u_lane.u_acc_gate.u_cell``), which keeps +0.218 ns of its bound
(section Scan). In the functional mode the grounded figures lie at most 24 ps of clock arrival and 15 ps of
setup slack beyond the flow's, which bounds what the views may lack. Keep that margin where you balance the
clocks and close hold at the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 7.86 ns
     - Everything but the AHB slave and its side of the crossing
   * - ``clk_ahb``
     - ``clk_ahb``
     - 20 ns, asynchronous to ``clk_core``
     - AHB slave and its side of the crossing

In the scan modes both ports carry the tester's scan clock (section Scan). Each clock enters at its pin in a
south window and drives a tree of its own. The specification allows ``clk_core`` at most 3.0 ns of insertion
delay (aim 2.7 ns) with at most 0.6 ns of skew, counted at every register and at all 22 SRAM clock pins
(``A_CLK`` and ``A_BIST_CLK``). The result registers must see the clock at 2.7 ns or earlier, because the
output budget leaves only about 0.1 ns at 3.0 ns of insertion (*nnt_slice specification*, section Clocking
budget).

Insertion delay
---------------

All figures are counted from the clock pin, in ns. The mean arrival is taken over the registers by sign-off's
clocks check, and by ``make views`` for the arrival files that the integration constraints read. The latest
arrival, skew, SRAM pins and result registers of ``clk_core`` are those that the fill stage reports for its
layout. Those of ``clk_ahb`` come from the clock check of ``make checks-final`` on the same layout. The
views, the fill stage and that check measure the slow and fast corners only, with the flow's extraction of
the filled layout. Sign-off's extraction leaves the fill out (section Timing with fill).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk_core`` mean arrival at the registers
     - 2.560
     - 1.678
     - 1.163
     - Sign-off, without fill, run signoff-21
   * - ``clk_core`` mean arrival in the arrival files
     - 2.4951
     - no model
     - 1.1380
     - ``make views``, run metal-fill-10
   * - ``clk_core`` port registers (213), largest distance from the mean
     - 0.300
     - 0.195
     - 0.116
     - Sign-off, without fill, run signoff-21
   * - ``clk_core`` latest arrival at a register
     - 2.942
     - not measured
     - 1.346
     - Fill stage, run metal-fill-10
   * - ``clk_core`` skew
     - 0.558
     - not measured
     - 0.244
     - Fill stage, run metal-fill-10
   * - ``clk_core`` at the SRAM clock pins
     - 2.516 to 2.658
     - not measured
     - 1.148 to 1.223
     - Fill stage, run metal-fill-10
   * - ``clk_core`` at the result registers, latest
     - 2.517
     - not measured
     - 1.149
     - Fill stage, run metal-fill-10
   * - ``clk_ahb`` mean arrival at the registers
     - 1.322
     - 0.867
     - 0.605
     - Sign-off, without fill, run signoff-21
   * - ``clk_ahb`` mean arrival in the arrival files
     - 1.2734
     - no model
     - 0.5883
     - ``make views``, run metal-fill-10
   * - ``clk_ahb`` port registers (119), largest distance from the mean
     - 0.034
     - 0.024
     - 0.014
     - Sign-off, without fill, run signoff-21
   * - ``clk_ahb`` latest arrival at a register
     - 1.418
     - not measured
     - 0.652
     - ``make checks-final``, run metal-fill-10
   * - ``clk_ahb`` skew
     - 0.062
     - not measured
     - 0.029
     - ``make checks-final``, run metal-fill-10

``make fill-timing-modes`` found the same ``clk_core`` figures in the scan and BIST modes as in the functional
mode, both without the fill and with it grounded (run metal-fill-10). The mean arrivals in the arrival files,
which come from the flow's timing of the filled layout, are earlier than sign-off's, which come from its own
timing without the fill. For ``clk_core`` the difference is 65 ps at the slow corner and 25 ps at the fast
corner, and it has not been traced. The budgets in the integration constraints follow the arrival files,
which the timing models match.

Balancing the top
-----------------

The port budgets count from the mean clock arrival at the block's registers. At each corner, clock the registers
in the Hough finder that launch ``trk_valid`` and ``trk_data`` and the registers in the decision logic that
capture the results at that arrival, and deliver the clock to the ``clk_core`` pins of all four slices at the
same time. The clock must therefore reach each slice's ``clk_core`` pin earlier than the neighbors' registers by
the mean arrival of that corner's arrival file (table above). A neighbor register that is clocked earlier or
later than this arrival takes the difference from the port budget, from setup in one direction and from hold in
the other. Balance the registers of the AHB master to the mean ``clk_ahb`` arrival in the same way.

The timing models hold the mean arrival of their corner inside their arcs, and the arrival file beside each
model gives the figure for the integration constraints (section Port budgets).

Port budgets
============

Each budget is the part of the period that belongs to the top, counted from the mean clock arrival at the
block's registers. A minimum of 0 ns means that the block meets hold for data that changes at that clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - Largest delay outside the block
     - Smallest delay outside the block
   * - ``trk_valid``, ``trk_data``
     - ``clk_core``
     - input, 3.1 ns
     - 0 ns
   * - ``res_*``
     - ``clk_core``
     - output, 3.9 ns
     - 0 ns
   * - AHB inputs
     - ``clk_ahb``
     - input, 9 ns
     - 0 ns
   * - AHB outputs
     - ``clk_ahb``
     - output, 9 ns
     - 0 ns
   * - ``rst_core_n``, ``rst_ahb_n``, ``bist_start``, ``scan_in``
     - none
     - one ``clk_core`` period from the pin
     - no hold check
   * - ``bist_done``, ``bist_fail``, ``scan_out``
     - none
     - one ``clk_core`` period to the pin
     - no hold check

Both clocks carry a setup uncertainty of 0.24 ns and a hold uncertainty of 0.05 ns, and every cell and net
delay is derated by 5% for on-chip variation. The block was timed with each input, the clock pins included,
driven by an ``sg13g2_buf_4`` and with each output loaded with 10 fF. Setup and hold are signed off at the
slow, typical and fast corners. Sign-off's slack check passed every mode at every corner without the fill,
with +0.310 ns of setup at the slow corner and +0.119 ns of hold at the fast corner (run signoff-21). The
flow's slack with the fill is given in section Timing with fill. Timed flat with the integration constraints
and the flow's extraction of the filled layout, the port groups keep at least +0.730 ns of setup and
+0.218 ns of hold (``make check-views-timing``, run metal-fill-10). The scan modes have the tester's timing
instead (section Scan).

Transition limits
-----------------

The block meets the specification's transition limits on every pin, in every mode at both corners, with the
fill in: 0.50 ns on every data pin, the ports included, and 0.22 ns on every pin of the clock network from the
clock port to the register and SRAM clock pins (*nnt_slice specification*, section Transition limits). The
figures below are the worst pins of the final layout with the flow's extraction, which are the same in all
four modes (``make slew-report``, run metal-fill-10).

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Pins
     - Limit
     - Slow corner
     - Fast corner
   * - Data
     - 0.50 ns
     - 0.488 ns, none over
     - 0.293 ns, none over
   * - Data, by sign-off without fill (run signoff-21)
     - 0.50 ns
     - 0.3970 ns, none over
     - none over
   * - Clock network
     - 0.22 ns
     - 0.200 ns, none over
     - 0.125 ns, none over

The worst clock pin at the slow corner is the clock pin of a row register of weight bank 6
(``u_engine.g_group[6].u_bank.row0[40]``). The worst pin of the ``clk_ahb`` tree is at 0.137 ns at the slow
corner (``make checks-final``, run metal-fill-10). Every net that a tie cell drives holds the tie cell and one
load, with at most 79.8 um of wire between them (``make slew-report``, run metal-fill-10). The flow's timer
gives these nets no transition (section Known limits). The block's constraints drive each input with an
``sg13g2_buf_4``, so the figures at the input pins assume an edge no slower than that buffer gives, and the
integration constraints hold your nets into the block to the same limits (section Integration
constraints).

Integration constraints
-----------------------

``constraints/integration.sdc`` describes the block's boundary in the functional mode, for timing the views in
your context. ``make views`` copies it into the views as ``nnt_slice.sdc``. It creates both clocks with their
uncertainty, propagates them, holds ``scan_mode``, ``scan_en`` and ``bist_en`` at 0, and sets the budgets above
from the block's mean clock arrival. It also sets the transition limits, ``set_max_transition 0.50`` on the
design and 0.22 ns with ``-clock_path`` on both clocks. The block is built to hold every pin to them from
its ports inwards, and its timing models and checks assume that each input is driven within them. Drive every
data and control input within 0.50 ns and both clock pins within 0.22 ns at both corners. Source the arrival
file of the corner (``nnt_slice_slow_arrival.tcl`` or ``nnt_slice_fast_arrival.tcl``) before it, because it
reads the arrival from there and stops with an error without it.

Keep every exception below in your constraints. The timing models leave out exceptions that end at a port, so
the bounds on ``bist_done``, ``bist_fail`` and ``scan_out`` exist only in these constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Reason
   * - Resets bounded to one core period, no hold check
     - Both resets assert asynchronously and reach only the clear pins of the reset synchronizers and of the
       first flop of each reset copy. The bound
       lets every synchronizer see an assertion within one clock, and a release can fall anywhere in the
       cycle.
   * - ``bist_start`` bounded to one core period, no hold check
     - The tester raises it at any time, and it enters a two-flop synchronizer.
   * - ``bist_done`` and ``bist_fail`` bounded to one core period, no hold check
     - They are levels that hold until the next start, and the reader samples them through a synchronizer of
       its own.
   * - ``scan_in`` bounded to one core period, no hold check
     - Outside the scan modes ``scan_en`` holds every flop on its functional input, so nothing captures a scan
       input.
   * - ``scan_out`` bounded to one core period, no hold check
     - Outside the scan modes the last flop of each chain drives functional data that nothing reads.
   * - Paths between ``clk_core`` and ``clk_ahb`` bounded to one core period, no hold check
     - The bridge passes Gray-coded FIFO pointers through two-flop synchronizers, and the words behind them are
       read only after their pointer has crossed. These paths lie inside the block, so only a flat timing run
       of the netlist sees them.

Starting the slice
==================

After power-up the SRAM contents are undefined. Release both resets (section Resets), then load the weights of
the expert sets in use and the three tables through the AHB slave. Write THRESH and SHIFTS where their reset
values do not suit, and set the enable in CTRL. The slice then accepts tracks. To change weights, tables or
settings later, clear the enable and wait until STATUS shows the slice idle, because the slave refuses those
writes with ERROR while the slice is busy.

The slave decodes a 64 KB window and takes 32-bit transfers only. Its address map, register fields and
responses are specified in the *nnt_slice interface*, sections AHB transfers, Address map and Registers.

Resets
======

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own
domain. The logic of a domain acts from the third edge of its clock after the reset pin rises. The bridge
between the domains, and every flop whose output reaches an SRAM pin without a register in between, take the
resets through a two-flop copy on their own clock (*nnt_slice specification*, section Clocks and resets, lists
those flops). There a reset asserts just after the first clock edge after the pin falls and releases after the
second edge after it rises, so every SRAM pin moves only just after a ``clk_core`` edge, under a core reset as
well.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Clears
     - While the reset acts
   * - ``rst_core_n``
     - The input stage, the engine and the tracks in it, the slot counter, the registers, the counters, the
       result outputs, ``bist_done`` and ``bist_fail``
     - Tracks are ignored and not counted, and the result outputs are 0. The AHB side answers every transfer
       with ERROR.
   * - ``rst_ahb_n``
     - The AHB slave. A transfer in progress is abandoned.
     - ``ahb_hreadyout`` is high and address phases are ignored, so the master sees them complete with OKAY
       and nothing is done.

Either reset also empties both bridge FIFOs. Otherwise a reset leaves the other domain's state as it is, and
the SRAM contents survive both. Observe these rules:

- Hold each reset low for at least 60 ns, three ``clk_ahb`` periods (*nnt_slice specification*, section Clocks
  and resets).
- Keep both clocks running while a reset is asserted and while it is released, because the bridge and the
  SRAM ports see a reset only at clock edges.
- The specification sets no order between the two resets. Each can be pulsed alone in mid-traffic, and the
  testbench does so at the minimum length (``test=disable+resets``).
- After ``rst_ahb_n`` rises, transfers are taken from the third ``clk_ahb`` edge. From the first ``clk_ahb`` edge
  after ``rst_core_n`` falls the AHB side answers every transfer with ERROR (at that first edge after one
  wait cycle), and after ``rst_core_n`` rises the
  core serves them from the third ``clk_ahb`` edge (*nnt_slice interface*, section Resets).
- After a core reset the enable is 0, so tracks are dropped and counted until CTRL is written.

What a transfer sees when either reset meets it in each of its phases is specified in the *nnt_slice
interface*, section Resets during a transfer.

Scan
====

The block is full scan. The mode is set by two static pins and the clock ports.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk_core`` and ``clk_ahb``
   * - Scan shift
     - 1
     - 1
     - One scan clock on both clock ports
   * - Scan capture
     - 1
     - 0
     - Both clock ports pulsed one after the other

With ``scan_mode`` high the reset synchronizers and the bridge's and SRAM pins' reset copies are bypassed,
so each reset acts straight from its pin, and ``scan_en`` holds every clock gate open. There are 16 chains
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 9 hold 996 flops and chains 10 to 15 hold 995, which
are all 15,930 scan flops (scan chain report of run layout-22-1). Two chains (8 and 12) hold flops of both
clock trees. Each starts and ends on ``clk_core`` flops and carries ``clk_ahb`` flops between two lock-up
latches, 64 in chain 8 and 115 in chain 12, which are all 179 of them (same report). ``scan_in`` and
``scan_out`` therefore meet only the ``clk_core`` tree. The shift simulation of every chain on the final
netlist gave no failure in any of the 16 chains (``make checks-final``, run metal-fill-10). Every chain ends
on a flop with a reset, so every scan output is known after a reset in the functional mode (four-state reset
simulation of the final netlist, ``make checks-final``, run metal-fill-10).

Apply the scan protocol as follows:

- Shift at 25 MHz (a 40 ns period), with one clock on both ``clk_core`` and ``clk_ahb``. Change the inputs 5
  to 10 ns after the rising edge and strobe ``scan_out`` and the other outputs 10 ns before the next rising
  edge.
- In capture, pulse ``clk_core`` and ``clk_ahb`` one after the other and never together, so that no path
  between the two domains captures in the pulse that launches it.
- Change ``rst_core_n`` and ``rst_ahb_n`` only while the scan clocks stand still.

The constraints of the scan modes give each clock port its own scan clock and bound the paths between them
like a crossing (*nnt_slice specification*, section Scan).

The scan capture constraints also time the tester's change of ``scan_en`` between the last shift and the
capture pulse and back. They bound its flight from the pin to the scan enable (``SCE``) of every scan flop and
clock gate to one core period, 7.86 ns, without clock latency, and take it out of the hold check. A change at
the pin must therefore come no earlier than 5 ns after the scan clock edge at ``clk_core``, as the hold check
below assumes, and at least 7.86 ns and the setup time of the flops before the next edge. The scan
enable check times all 16,481 ``SCE`` pins on the final layout with the flow's extraction of the fill (``make
scan-enable-layout``, run metal-fill-10).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Corner
     - Setup slack against the bound of 7.86 ns
     - Hold slack, change at 5 ns
   * - Slow
     - +0.385 ns at ``u_engine.g_group[4].g_query_lane[0].u_lane.u_acc_gate.u_cell/SCE``
     - +3.850 ns
   * - Fast
     - +5.100 ns
     - +4.286 ns

With the fill grounded the same pin keeps +0.218 ns of the bound at the slow corner (section Timing with
fill).

SRAM BIST
=========

With ``bist_en`` high, the BIST controller takes the BIST ports of all eleven SRAMs. A rising edge of
``bist_start`` starts a March C- test on all of them in parallel at ``clk_core``. ``bist_start`` is
asynchronous and enters a two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Behavior
   * - ``bist_en``
     - Static. Change it only while the core is in reset, or while STATUS shows the slice idle and no weight or
       table access is in progress, because the SRAM ports pass to the BIST at once. While it is high, tracks are dropped and counted and memory accesses get
       ERROR.
   * - ``bist_start``
     - A rising edge starts a run. A start during a run or with ``bist_en`` low is ignored. From release
       1.1 the edge counts only if ``bist_start`` was low at the third ``clk_core`` edge after
       ``rst_core_n`` rose or later, so a level held high through a core reset starts nothing: drive it low
       before you raise it.
   * - ``bist_done``
     - Low while a run is in progress, high when it ends, and held until the edge at which the next run
       begins
   * - ``bist_fail``
     - High at the end of a run in which any read did not match, and held until the edge at which the next
       run begins

A core reset clears both flags, which STATUS also shows. A run takes 5,634 ``clk_core`` cycles: ``bist_done``
rises at the 5,634th edge after the edge at which the run begins, which is the 5,636th after the edge that
samples ``bist_start`` high (testbench, ``test=bist``, run signoff-21). That is within the
specification's bound of 6,000 cycles. It leaves every SRAM all zero, so load the weights and tables again
afterwards. Sample ``bist_done`` and ``bist_fail`` through a synchronizer in the reader's clock domain.

Views
=====

``make views`` builds the hand-off views from the final stage of the layout into the folder ``views`` of the
layout build (``build/layout/views``). The header of each generated view names the layout run that it came
from.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - View
     - File
     - Kept in ``views/``
   * - Abstract
     - ``nnt_slice.lef``
     - Yes
   * - Timing model, slow corner (1.08 V, 125 C)
     - ``nnt_slice_slow.lib``
     - Yes
   * - Timing model, fast corner (1.32 V, -40 C)
     - ``nnt_slice_fast.lib``
     - Yes
   * - Mean clock arrival of each model
     - ``nnt_slice_slow_arrival.tcl``, ``nnt_slice_fast_arrival.tcl``
     - Yes
   * - Final netlist
     - ``nnt_slice.v``
     - No
   * - Parasitics of each corner
     - ``nnt_slice_slow.spef``, ``nnt_slice_fast.spef``
     - No
   * - Integration constraints
     - ``nnt_slice.sdc``
     - No
   * - Layout, merged with the standard cells and SRAMs
     - ``nnt_slice.gds``
     - No

The timing models have no driving cell on their pins, because the top drives the pins itself. The parasitics
are extracted from the routed wires with the capacitance scaled to 1.12 times nominal at the slow corner and
0.88 times at the fast corner, as sign-off scales it, so apply no further scaling.

Each timing model gives the block's footprint as its area, which is the die of 3,120.96 x 1,950.48 um
(6,087,370.061 um2), so that the top's area report counts the whole slot. It also gives the block's leakage at
its corner (``cell_leakage_power``, in units of 1 pW). The leakage covers the standard cells and the eleven
SRAMs, and is taken without activity, so each cell's state-dependent leakage is weighed at the timer's default
signal probabilities. On the views of layout run metal-fill-10 it is 235.2 uW at the slow corner (21.9 uW of
it in the SRAMs) and 109.8 uW at the fast corner (7.9 uW in the SRAMs).

The files kept in ``views/`` are generated and must not be edited. ``make views-commit`` copies a fresh build
into ``views/``, and sign-off checks that the kept files equal a fresh build. Two checks of the project test
the views against the layout:

- ``make check-views`` compares the abstract with the final layout: its size, the position, edge and layer of
  every pin, the supply pins on TopMetal1, the obstructions, the antenna data of the pins, and nothing on
  TopMetal2. It also holds each timing model's area to the die area of the layout, to the model's three
  decimal places, and its leakage to within 1% of the leakage that the power analysis gives the final layout
  at the same corner (``make power-leakage``).
- ``make check-views-timing`` times the models in a small top and compares each port group (west inputs, east
  outputs, AHB inputs and outputs) with the final netlist timed with its parasitics.

On the views of run metal-fill-10 the abstract check gave no failure. Every port of the models lies within
6 ps of the netlist at both corners, and the leakage differs from that of the power analysis by -0.55% at
the slow corner and -0.32% at the fast corner.

Known limits
============

- The flow's timer gives the nets of tie cells no transition, so the flow's transition figures leave them
  out. The flow holds each to one load within 150 um of wire instead. Sign-off timed them and found no pin
  over a limit (run signoff-21).
- The latest register sees ``clk_core`` 242 ps after the aim of 2.7 ns at the slow corner with the flow's
  extraction of the fill and 261 ps after it with the fill grounded, so it stays at least 39 ps inside the
  limit of 3.0 ns. It is a row register of weight bank 1 (``u_engine.g_group[1].u_bank.row0[46]``). The skew
  stays at least 32 ps inside its limit of 0.6 ns (section Timing with fill). The result registers, which
  must see the clock by 2.7 ns, keep at least 159 ps of that.
- The worst pin of the clock network is 20 ps under the limit of 0.22 ns at the slow corner (section
  Transition limits). The slews were measured with the flow's extraction of the filled layout, not with the
  fill grounded. Sign-off judges clock-pin slew at the typical corner only, against 150 ps, and found
  120.3 ps at most without fill (run signoff-21).
- At the typical corner only sign-off's mean clock arrival and clock-pin slew are measured. The latest
  arrival, skew and SRAM pin arrivals are not.
- Sign-off's extraction leaves the block's fill out, so its slack figures are those of the layout without fill.
  The views come from the flow's extraction of the filled layout, and the same layout with the fill grounded
  has later clock arrivals and less setup slack than they give (section Timing with fill).
- The timing models cover the functional mode alone. Time the scan and BIST modes on the netlist with its
  parasitics. The models cannot hold the bounds on the reset, BIST and scan ports, which count from the pin
  without clock latency, so the integration constraints state them.
- The power ratios take wire capacitance estimated from the placement, not the extracted wires (``make
  check-power``, run metal-fill-10). Sign-off's power takes its activity from a simulation without cell delays,
  so glitch power is left out (run signoff-21).
- Sign-off's DRC runs the kit's main deck on the merged GDS, with the SRAMs as black boxes; on release 2.2
  its 590 rules found no marker (run signoff-24). The kit's extra rules run only in a whole run, which was
  made on release 2.0 (862 rules, no marker, run signoff-16) and not on releases 2.1 and 2.2. Its LVS, too, takes the
  SRAMs as black boxes. Sign-off's density rules are not run, because the kit's global TopMetal2 rule can only
  be met with your TopMetal2. The project's density check runs the
  kit's density deck on the block's GDS instead (section Fill, ``make check-density``).
- Sign-off simulates the SRAMs with the project's own functional model, which can hold one read-data bit for the
  failing BIST run. The other runs give the same logs with the kit's models (``make check-sram-models``), but no
  run reads and writes one SRAM in the same access or reads data later than the next edge, so those behaviours
  are not compared. The model has no timing view (testbench notes, section Stuck SRAM bits).

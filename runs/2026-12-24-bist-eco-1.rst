Release 1.1 ECO
===============

Run bist-eco-1 is the functional ECO of release 1.1 on the final database of release 1.0 (stage 13_eco of
run route-4). In release 1.0 a core reset that ended with ``bist_en`` and ``bist_start`` high started a BIST
run without an edge at the pin, because the start detector's last value reset low. The patched RTL resets
the two synchronizer flops and the last value high (``eco/bist_start_edge.patch``), so a start needs
``bist_start`` sampled low once the core domain acts (specification, section SRAM BIST).

The change
----------

Every flop of the kit resets low, so synthesis stores a register that resets high as its complement, with an
inverter at its input and its output's loads reading the inverted value. The three start flops keep their
cells, places and scan connections, and store the complement from now on. ``flow/eco_bist_start.tcl``
finds the flops by their RTL names and makes that netlist change on the database:

- an inverter between the ``bist_start`` input buffer and the first synchronizer stage;
- the two stages and the last value still feed each other directly;
- one inverter behind the second stage and one behind the last value, which take each output's logic
  loads. The loads that carry the scan chain (a scan data pin, or a hold buffer in front of one) stay on
  the flop's output, so the chains shift as before.

Each inverter is placed at the middle of its pins and legalized with every other cell locked, the fillers
are taken out and put back, and the changed nets are routed again in an incremental session. The stage
took 64 s on four threads. The patched RTL is synthesized again as the ECO's reference netlist
(179,949 cells with the 11 macros, against 180,376 for release 1.0, since synthesis is not incremental)
and proved equal to the patched RTL, and the ECO's netlist is proved equal to it
register by register with ``scan_en`` low (12 s, ``make equivalence-final``).

.. code-block:: text

   eco: eco_bist_start_u_bist_u_start_sync_meta_inverter drives u_bist.u_start_sync.meta$_DFF_PP0_/D from net32995
   eco: _240899_/B moves behind eco_bist_start_u_bist_u_start_sync_q_inverter
   eco: _240898_/C moves behind eco_bist_start_u_bist_start_seen_inverter
   eco: eco_bist_start_u_bist_u_start_sync_meta_inverter placed at 2424.96 257.04 um
   eco: eco_bist_start_u_bist_u_start_sync_q_inverter placed at 2668.32 514.08 um
   eco: eco_bist_start_u_bist_start_seen_inverter placed at 2700.48 691.74 um

Before and after
----------------

The figures come from the flow's extraction of each stage at both corners.

=========================================  ===============  ================
Figure                                     13_eco (1.0)     14_bist_eco (1.1)
=========================================  ===============  ================
Cells (fillers aside)                      214,721          214,724
Standard-cell area                         2,974,861 um2    2,974,878 um2
Setup slack, slow corner                   +0.237 ns        +0.237 ns
Hold slack, slow corner                    +0.330 ns        +0.327 ns
Setup slack, fast corner                   +2.863 ns        +2.863 ns
Hold slack, fast corner                    +0.124 ns        +0.124 ns
Wire of the six touched nets               1,125.4 um       1,364.3 um
Router violations, antennas, unrouted      0, 0, 0          0, 0, 0
Clock insertion, latest and mean (slow)    2.761, 2.568 ns  2.761, 2.568 ns
=========================================  ===============  ================

Three inverters and three nets were added, and three nets gained or lost a pin. The route from
``bist_start`` to the first stage has +4.112 ns of setup slack; the flow's constraints hold ``bist_en`` low
and take no hold path from the asynchronous input, so the start logic itself is timed only by sign-off's
BIST mode. The three placements lie between their pins, so the route from the input buffer to the first
stage grew by 297 um of wire and the second stage's load moved behind an inverter 178 um away.

Targets of the ECO, planned before the run and measured by sign-off's frozen check against the release
1.0 DEF (run signoff-record-6):

================  =======  ========
Figure            Planned  Measured
================  =======  ========
cells_added       3        3
cells_removed     0        0
cells_resized     0        0
cells_moved       0        0
nets_rerouted     12       8
================  =======  ========

The frozen check found no change of ports, pin shapes, pin order, outline, clock tree or the place of any
cell of release 1.0.

A failure seen on the way
-------------------------

The first proof of the ECO's netlist ended NOT-EQUIVALENT at ``u_bist.address[0]``. A make call of the
ECO's synthesis had let the layout of release 1.0 be rebuilt from the patched netlist, whose start flops
already stored the complement, and the ECO stage then inverted them a second time. The proof found the
double inversion within 11 minutes. The ECO's make calls now keep the release 1.0 netlist and RTL for the
layout, the stages were rebuilt from the release 1.0 netlist, and the ECO on that database passed the proof.

What was not checked here
-------------------------

Scan shift through the chains, the four-state reset and the gated share were checked on the ECO's netlist
by ``make checks-final`` (all PASS, gated share 99.59%), and the clocks in all eight mode and corner runs.
Sign-off's results on the ECO database are in run record Release 1.1.

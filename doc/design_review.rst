=============
Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it and recomputing its budgets. Findings R1 to R9 come from that review, and C1 to C4 from a second review
of the fixed plan. The fixes are part of the specification, and
the last column names the run that must show each one. ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - At 128 lanes the array could not take a track every 32 clocks. Each of six layers needs 64 to 81
       lanes, so no two fit in 128 lanes or in a group of 16, and together they need 37 separate clocks of
       the 32. The aggregate of 2,764 of 4,096 lane-clocks hid this.
     - Serious
     - ``LANES`` = 144 (18 in each group), output MACs moved into the head, and a 32-slot table in which no
       slot needs more than 144 lanes or 18 in a group
     - ``model/schedule.py``, ``test=workload`` (interval 32)
   * - R2
     - Tracks exactly 32 clocks apart were dropped. A track captured at clock 29 left preprocessing at 33
       and waited in the input stage until 64, so the next one at 61 was lost, every second track at
       phases 29 to 31.
     - Serious
     - Separate capture and launch registers. The capture register is free once preprocessing ends, and a
       track is dropped only if the launch register is still full.
     - ``test=phases+drops``
   * - R3
     - Weights, tables and settings could be written with tracks in flight. Clearing the enable and writing
       a hidden-weight row at once let the write meet a scheduled row read, or gave a track a mixed expert
       set. Thresholds and shifts had no guard.
     - Serious
     - Busy state shown in STATUS. Weight, table, THRESH and SHIFTS writes while busy get ERROR and change
       nothing. Disable stops acceptance and lets tracks finish.
     - ``test=disable+resets``
   * - R4
     - The embedding needs rows 0 and 1 together while the output layer of an earlier track held rows 9 and
       10, which needed three live row registers in one bank.
     - Serious
     - Exactly two row registers a bank, assigned slot by slot. Rows 9 and 10 are copied into a 96-weight
       buffer in the head.
     - ``model/schedule.py`` (row-register live ranges)
   * - R5
     - The interval formula 32 x 128 / ``LANES`` contradicted the fixed 32-slot schedule. 144 lanes gave 29
       clocks and 160 gave 26, with four tracks in flight in a store for three.
     - Serious
     - The interval is 32 for every ``LANES``, which is the smallest value whose schedule closes. The
       planned size is corrected from the first synthesis.
     - ``model/schedule.py --lanes 128`` fails, first synthesis cell count
   * - R6
     - The final output add could wrap. With every output weight -128 and every tanh output -2048 each
       half-sum is 2^22, their sum 2^23 is one past the 24-bit range, and ``res_z`` saturated to the wrong
       sign. Rounding adds near full scale had the same hazard.
     - Serious
     - Rounding adds and partial-sum adds are 25 bits wide and saturate, in the RTL and the model alike
     - ``test=edge`` (full scale at both signs), ``model/test_model.py``
   * - R7
     - The area margin was about 1%, not 13%. 3.3 mm2 of standard cells at 62% gives a die of about
       6.96 mm2 against 7 mm2, and blocked channels counted as placeable area.
     - Serious
     - Utilization is taken over the core less macro footprints and halos. The first synthesis checks the
       die that 62% gives against 7 mm2 before floorplanning goes on.
     - First synthesis area check, outline check
   * - R8
     - The 3% drop limit of this partition and the drop of the top-level grid add up at the cells.
     - Minor
     - Partly accepted. The 3% limit is this partition's own figure and stays. The design aims at 2%, and
       the integration notes give the top's share.
     - Sign-off IR drop against the 2% aim
   * - R9
     - Budget notes. 22 SRAM clock pins sit on the tree. The output budget leaves about 0.1 ns at 3.0 ns of
       insertion. Ungated flops at the 90% floor take about 15% of full-load power. SRAM inputs need about
       0.6 ns of hold padding on about 1,300 pins.
     - Note
     - Insertion measured at all 22 SRAM clock pins, result registers clocked at 2.7 ns or earlier, gated
       share aimed at 95%, hold padding on shared nets ahead of fan-out
     - Insertion and skew script, output port slack, power ratio script
   * - C1
     - A track arriving while the slice was disabled was captured and waited for a launch that never came.
       Busy stayed high, so every weight write got ERROR and the weights could not be loaded.
     - Serious
     - Tracks are accepted only while enabled, and every accepted track launches whether or not the enable
       is still set, so busy always falls.
     - ``test=disable+resets``, ``test=memory``
   * - C2
     - Rows 0 and 1 were read at slots 29 and 30 for the track launching at slot 0, before a track reaching
       the launch register in slots 30 to 31 was known, so its embedding ran with another expert's rows.
     - Serious
     - The track moves from the launch register into the engine at the edge that starts slot 29, and its
       rows are read with its own expert. The worst latency becomes 116 clocks, within 120.
     - ``model/schedule.py``, ``test=phases+drops``
   * - C3
     - A second track sampled while the first was in preprocessing could overwrite the capture register.
     - Serious
     - The second track is dropped and counted, and the first is not affected.
     - ``test=phases+drops``
   * - C4
     - Scan chains stitched by placement alone crossed from ``clk_core`` flops to ``clk_ahb`` flops. The two
       trees are not balanced in scan, so shift data could be lost to hold at the crossing.
     - Serious
     - Chains are grouped by clock port with a lock-up latch at each change (specification, section Scan).
       The scan stitch places them.
     - Scan shift simulation through every chain, placement check of the chains

Findings on the first signed-off layout
=======================================

The records, constraints, floorplan scripts, testbench notes and layout picture of the first layout that
passed sign-off (runs route-3 and signoff-3) were read against the requirements, without new runs. Findings
L1 to L4 come from that reading. The last column names the run or test that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The die was 3,108.48 x 1,965.60 um, 1.581:1. A 1.6:1 slot of that width is 1,942.8 um high, so the
       block was 22.8 um too tall for it. Only the core had been made 1.6:1.
     - Serious
     - The die is 1.6:1 with the core inset on the row and track grid, 3,120.96 x 1,950.48 um
       (specification, section Outline at RTL freeze). The limits hold the die's area and ratio as goals.
     - Sign-off goals, floorplan check (fails on the old outline)
   * - L2
     - The flow read +0.151 ns of setup where sign-off read +0.007 ns on the same routed paths, and the
       ECO stage hid the gap behind a 0.15 ns margin.
     - Serious
     - The flow extracts with the LEF's via resistance, reads sign-off's standard-cell Liberty and an
       extraction engine closer to sign-off's. The ECO margin is 0.10 ns.
     - ``make timer-compare``, run record Timer correlation with sign-off
   * - L3
     - The lane broadcasts read +0.056 ns at global route and -0.492 ns after detailed routing, and only
       sizing in the ECO stage recovered them.
     - Serious
     - Estimates on the global routes take the extracted capacitance of Metal4 and Metal5 and the LEF's
       via resistance. The clock trunks are driven by the strongest buffer.
     - Run records Lane broadcasts at global route and Layout on the 1.6:1 outline
   * - L4
     - No run made ``bist_fail`` rise, and a core reset during a BIST run was not tested.
     - Serious
     - A run with a stuck SRAM read bit on each of the eleven SRAMs, and a run with a core reset in the
       middle of a BIST run followed by a start in the first cycle after it.
     - ``test=bist_fault``, ``test=bist+bist_reset``

Findings on release 1.0
=======================

Release 1.0 (run signoff-5) was rebuilt from a clean checkout and its hand-off was read as chip integration
reads it. Findings E1 to E4 come from that reading. E1 is fixed by the functional ECO of release 1.1, and
E2 to E4 by the checks and views of the same release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - With ``bist_en`` high and ``bist_start`` held high, a core reset at its minimum length started a BIST
       run when it ended, with no edge at the pin, and the run left every SRAM at zero. The start
       detector's last value reset low, so the synchronized level read as an edge.
     - Serious
     - A start needs ``bist_start`` sampled low once the core domain acts and then high. The synchronizer
       and the last value reset high (specification, section SRAM BIST). The change is an ECO on the
       release 1.0 database: three inverters, no cell moved.
     - ``test=bist+bist_reset+bist_level`` (fails on the release 1.0 RTL), run record Release 1.1 ECO
   * - E2
     - Every sign-off simulation uses the project's SRAM model, and no run showed that it behaves as the
       kit's. A difference in read-during-write, read-data hold or the BIST port takeover would have passed
       unseen.
     - Moderate
     - ``make check-sram-models`` runs the sign-off list, the stuck-bit run aside, with both models and
       fails on any difference. The design never reads and writes in one access and takes read data at the
       next edge, so the first two behaviours cannot show in any run; a changed takeover does.
     - ``make check-sram-models`` and its self-test, in CI and ``make signoff``
   * - E3
     - The block has no fill, and its abstract obstructs Metal1 to TopMetal1 over the whole die. A fill
       tool that reads the abstract fills nothing over it, and the kit's filler on the merged GDS adds
       coupling that no run had timed.
     - Minor
     - The integration notes say which fill the top runs over the block. The final layout, timed with the
       kit's fill and with the densest fill that its rules allow drawn in, keeps +0.176 ns of setup and
       +0.123 ns of hold. Even the densest fill leaves some 800 um windows of Metal2 to Metal4 under the
       25% minimum density, which stays open.
     - ``make fill-timing``, run record Timing with metal fill
   * - E4
     - The Liberty models gave the block's area as its cells' area (5,655,514 um2), not the footprint that
       the top's area report needs (6,087,370 um2), and carried no leakage.
     - Minor
     - Each corner's model gives the die footprint and the leakage of the standard cells and SRAMs at that
       corner, and the view checks compare both with the layout and the power run.
     - ``make check-views``, ``make check-views-timing``

Findings on release 1.1
=======================

Release 1.1 (runs signoff-7 and signoff-8) was read again as the chip's fill and density check will read
it, and the fill of release 1.2 was timed before it was delivered. Findings F1 to F7 come from that reading
and from the runs of release 1.2. F1 and F2 are fixed by the metal fill of release 1.2, F3 is stood in for
by the flow's own timing, F4 is met in the specification and open in the layout, F5 and F6 concern
earlier runs and scripts, and F7 was found and fixed in the fill itself.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Once filled, the block's area failed the window density rules. With the kit's fill pattern Metal2
       stayed under 25% in 26 of the 28 windows of 800 um, and even the densest grid fill left 11. The chip
       carries four slices, so its density check would fail over each, and the top cannot mend it, since
       the free space and the wires are the block's.
     - Serious
     - The block carries its own fill on Metal1 to Metal5 and TopMetal1 (stage ``15_metal_fill``), drawn
       from the free area within the filler rules rather than from a fixed grid. Every window of Metal1 to
       Metal5 lies at 28.6% or more, every layer at 38.8% or more of the block's area, and no cell, wire or
       via changed.
     - ``make check-density`` (the kit's density deck), run records Why fill misses the window density
       and Metal fill of release 1.2
   * - F2
     - Fill drawn at the rules' least distance from every wire cut the worst setup slack from +0.237 to
       +0.015 ns with the fill grounded, on a chain of weak rebuffers into ``A_DIN[11]`` of a weight SRAM,
       and added 12.7% to the clock wires' capacitance.
     - Serious
     - The fill keeps 1.0 um from the wires of the clock nets and of every path under 0.40 ns of setup
       slack with that fill, and 0.5 um from their outline on the layers above and below. Grounded, the
       delivered fill leaves +0.217 ns, within the ECO stage's margin of 0.10 ns.
     - ``make fill-timing-modes``, run record Metal fill of release 1.2
   * - F3
     - Sign-off's extraction leaves fill out. The filled database gives the same parasitics as release
       1.1, so sign-off's timing says nothing about the fill's capacitance.
     - Moderate
     - None in sign-off, which the project does not change. The flow times the layout with the delivered
       fill drawn in as grounded wires, in every mode at both corners, and the views come from the flow's
       extraction of the filled database (tool notes, section Metal fill in the extraction).
     - ``make fill-timing-modes``, integration notes, section Timing with fill
   * - F4
     - The constraints set no transition limit, so only the Liberty models' 2.5 ns bounded any slew, a third
       of the period, and the worst clock-path slew (0.251 ns at the slow corner) stood without a limit.
     - Minor
     - The specification sets 0.50 ns for data and 0.22 ns for clock pins (section Transition limits).
       The layout of release 1.1, unchanged in 1.2, misses both at the slow corner, and the constraints take
       the limits at the next release that lays the block out again.
     - ``make slew-report``, README, open items
   * - F5
     - Run fill-timing-1's set called the kit's fill was not what the kit's script places. It filled small
       squares only into free parts that took no large square, and it needed only the small square free,
       where the kit's script needs the whole step cell. Its densest set had the first limit too.
     - Minor
     - None to the run, whose conclusion stands, since every grid fill stays far below the fill needed. Run
       fill-cause-1 gives the kit's script's own figure beside it.
     - Run record Why fill misses the window density
   * - F6
     - ``flow/gds_merge.py`` stops with a message through ``sys.exit``, which ends a ``klayout -zz`` run with
       status 0. A merge of stages ``12_final`` to ``14_bist_eco`` that found a cell without layout would
       have left an incomplete GDS without stopping make.
     - Minor
     - The script of releases 1.0 and 1.1 is left as it is. Sign-off's drc check holds every GDS to its
       database, which such a GDS fails. The fill stage's merge rule fails unless the merge wrote its GDS,
       and ``flow/gds_fill.py`` stops with status 1.
     - ``make metal-fill``, seen failing on a GDS without fill
   * - F7
     - The first build of the fill placed the bands of its later passes off the 5 nm grid, and 52,435 of
       789,317 shapes had an edge off it. The whole sign-off run on it (run signoff-10) reported 71,224
       filler off-grid markers.
     - Serious
     - The band offsets are snapped to the grid, and the fill script stops on any shape off it, as it did
       on the old offsets. The extra rules that judge fill width, space and distance to TRANS found no
       marker on that build.
     - ``make metal-fill``, run record Metal fill of release 1.2, section Off-grid fill; the whole run
       signoff-12 on the delivered fill found no marker in any of the 862 rules

Findings on release 1.2
=======================

Release 1.2 (runs signoff-11 and signoff-12) was read again against its own specification and rebuilt
from a clean checkout. Findings G1 to G4 come from that reading and from the runs behind it, and G5 to G8
from the layouts, the first release run and a partial sign-off run of release 2.0. Release 2.0 lays the
block out again to fix G1, and fixes G2 to G8 in the flow and the build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The layout missed the specification's transition limits. At the slow corner 36,103 data pins were
       over 0.50 ns (worst 1.857 ns) and 21 clock pins over 0.22 ns. The cause map puts 90% of the data
       pins on drivers of strength 1 or 2 on nets of 0.4 to 2 mm, made by synthesis (21,893 pins),
       timing-driven placement (10,805) and setup repair (2,934), which every repair step held only to the
       Liberty limit of 2.5 ns. The clock pins were size-1 gates driving their subtree's root buffer and
       trunks of 1.1 to 2.0 mm on one ``sg13g2_buf_16``.
     - Serious
     - Every mode's constraints set 0.50 ns on the design and 0.22 ns on the clocks, and the flow repairs
       slews to 80% of the limit, also on the nets that only the test modes switch. The tree builder puts a
       buffer at least every 900 um and balances the tree without regard to data paths, and gates and root
       buffers are moved beside the cells that they drive. The ECO stage routes detoured nets again and
       buffers those that stay long, buffers each clock gate whose net is over the clock target beside
       the gate, and goes on while a data pin is over the flow's target. Constant nets are G8. The cost is
       15% more cells and 7.5 points of row utilization (layout-20-22 against release 1.2).
     - ``make slew-report`` (fails the build on any pin), sign-off's electrical check, run records Why the
       final layout misses the transition limits and Release 2.0 layouts
   * - G2
     - The memory of sign-off was not planned. The whole run held about 49 GB at six jobs against the
       machine's 47 GB and passed only with a swap file added by hand, and the release run at twelve jobs,
       which the README said fits, was stopped by the out-of-memory killer.
     - Moderate
     - ``make signoff`` runs sign-off at its own job count ``SIGNOFF_JOBS``, apart from ``NUM_CORES``, and the
       README gives the measured peak of each run at the job count that it names. The swap file is gone. At
       four jobs the whole run peaked at 42.6 GB of 47.2 GB and the release run at 32.6 GB, without swap.
     - Runs signoff-16 and signoff-17, sampled by ``scripts/memory_sampler.py``
   * - G3
     - ``flow/gds_merge.py`` ended with status 0 on its own stops (F6), so a merge that found a cell
       without layout would not have stopped make.
     - Minor
     - The merge stops with status 1, and every merge rule also fails unless the merge wrote its GDS.
     - ``make gds-merge-selftest``, which merges the macro stage without the table SRAM's layout and
       passes only if the merge fails for that reason
   * - G4
     - With the fill in, the latest register saw the clock 0.084 to 0.108 ns past the aim of 2.7 ns.
     - Minor
     - Open again in release 2.1. The tree is balanced without regard to data paths. Release 2.0 met the
       aim (2.648 ns with the fill, run metal-fill-3), but the layouts of release 2.1 put the latest
       register at 2.712 to 2.872 ns after detailed routing, as placement moved with small changes of the
       netlist. The layout of release 2.2 sees it at 2.942 ns with the fill in the flow's extraction (run
       metal-fill-10), within the limit of 3.0 ns.
     - ``make checks-final``, run records Release 2.0 layouts, Release 2.1 and Release 2.2
   * - G5
     - Laid out again from the floorplan, the pin placer put 258 of the 344 signal pins of the release 2.0
       netlist elsewhere than release 1.2 has them, within the same windows: every west and east pin and 46
       south pins. The top has integrated the pins of release 1.2.
     - Serious
     - The pins stage takes every signal pin's shape and place from the outline cut from release 1.2's
       final DEF, and the sign-off configuration freezes ports, pins, pin order and outline against it.
     - Sign-off's frozen check, run record Release 2.0 layouts, section Pins
   * - G6
     - With the pins of release 1.2, nets between the logic south and north of the east SRAM pair were
       routed 2.1 to 2.9 mm round it for pins 520 to 780 um apart, at up to 1.14 ns, and repairing them on
       the straight way strung chains of buffers into the worst setup paths (setup -0.016 ns).
     - Moderate
     - The ECO stage routes such detoured nets again with a length bound, and buffers those still over the
       data target at the far side of the detour.
     - ``make slew-report``, run record Release 2.0 layouts, section Pins
   * - G7
     - On the layout of release 2.0, scan chain 2 ends on a flop whose reset is tied off. In the functional
       mode the scan outputs carry the last flop of each chain, so ``scan_out[2]`` stays unknown after a
       reset, and the four-state reset simulation of the final netlist fails.
     - Moderate
     - The stitch ends each chain's last segment on a flop with a reset (791 of 15,931 flops have none).
       The first layout made so (layout-20-18) left four clock pins over 0.22 ns; layout-20-22 takes the
       same stitch and meets the clock limit, and every output is known after the reset.
     - ``make checks-final`` (four-state reset simulation), run record Release 2.0 layouts, sections Scan
       chain ends and Constant nets and clock gate nets
   * - G8
     - Sign-off's electrical check on layout-20-17 finds six pins over 0.50 ns at the slow corner in every
       mode, worst 1.551 ns on the net of an ``sg13g2_inv_1`` driving 923 um, while the flow's transition
       report finds none. The nets hang on a tie cell, which the flow's timer gives no transition, so
       neither repair nor the report sees them.
     - Serious
     - Every load of a constant gets its own tie cell beside it after each repair, and the stages from
       placement to the ECO stage fail if a tie cell drives more than one load or a buffer. The first call
       replaced three trees of 450 buffers and inverters by 1,442 tie cells. The transition report also
       holds every constant net to a tie cell's wire to one load within 150 um, since the flow's timer
       gives constant nets no transition; it failed on layout-20-17 (779 nets).
     - ``make slew-report``; sign-off's electrical check on layout-20-22 (runs signoff-15 and signoff-16)

Findings on release 2.0
=======================

Release 2.0 (runs signoff-16 and signoff-17) was read again against its interface and specification.
Findings H1 to H4 come from that reading, and H5 and H6 from the layouts and sign-off runs of release 2.1,
which fixes all six.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - After an AHB reset the slave showed the core as running for two ``clk_ahb`` edges, because the
       synchronizer of ``core_active`` reset to 1. With ``rst_ahb_n`` released first, a transfer in those
       edges could be pushed into a request FIFO whose bus side was still in reset and lost, so the bus
       waited past 12 cycles, or reach the core after the slave had answered ERROR, so that every later
       transfer took the response of the one before.
     - Serious
     - The slave sees the core reset through the copy of the bridge's own bus-side reset, answers ERROR
       itself while it is asserted and pushes only while it is released. The interface's Resets table
       gives the edges for each reset alone and both in either order.
     - Bench parts ``release_ahb_first``, ``release_core_first`` and ``release_alone``, run record Release
       2.1
   * - H2
     - Both resets asserted at once in the other domain and on the SRAM pins, at any point of a clock cycle.
       A reset just before an edge could leave flops that it does not clear in their setup window: a memory
       write could take a mix of old and new address and data bits, a register write could be left half
       done, and an ERROR response could end after one cycle.
     - Serious
     - Each reset reaches another domain's logic and the SRAM pins through ``nnt_reset_edge``, a two-flop
       copy on that domain's clock that asserts and releases just after an edge. Both clocks must run while
       a reset asserts.
     - The SRAM models' pin check, ``make check-rtl-resets``, bench parts ``reset_cuts`` and ``bist_cut``
   * - H3
     - The softmax exponent truncated its shift, against the rule that every right shift rounds half up.
     - Moderate
     - The specification, the model and the RTL round it, and the vector sets are written again.
     - Model tests, edge track 74
   * - H4
     - No mode timed ``scan_en``, which the tester changes between the last shift and the capture pulse.
     - Moderate
     - The scan capture constraints bound its flight to every SCE pin to 7.86 ns, and the ECO stage holds
       it to that bound less 0.5 ns for the fill.
     - ``make check-scan-enable``, ``make scan-enable-layout``, sign-off's slack check in scan capture
   * - H5
     - Sign-off's crossing check failed the core reset on layout-21-5. Synthesis had mapped one reset
       copy's scan bypass as a multiplexer and an a21o that took the raw reset round the select.
     - Moderate
     - The bypass is an instance of ``sg13g2_mux2_1``, which synthesis keeps.
     - Sign-off's crossing check, run record Release 2.1
   * - H6
     - After the fill, a trunk of the root tree reached 0.2527 ns, over the clock limit of 0.22 ns
       (layout-21-2), on a hop that the routed, unfilled wires had left under it.
     - Minor
     - The ECO stage puts a repeater halfway to each far load of a tree buffer's net over 0.20 ns.
     - ``make slew-report``, run record Release 2.1

Findings on release 2.1
=======================

Release 2.1 (runs signoff-19 and signoff-20) was simulated with core resets in mid-traffic and a print of
every SRAM pin change away from a ``clk_core`` edge. Finding I1 comes from those runs, and release 2.2 fixes
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I1
     - A core reset moved ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the weight and table SRAMs at once, between
       two ``clk_core`` edges. Besides the memory port's request stage and the BIST address walk, flops of
       the sequencer, the head and the softmax reach SRAM pins without a register, and the synchronized core
       reset cleared them at once. A reset falling within a setup or hold time of an edge put the change in
       the macro's window while a read was enabled, whose outcome the datasheet does not give.
     - Serious
     - Every flop whose output reaches an SRAM pin without a register takes the ``clk_core`` copy of the
       core reset (specification, section Clocks and resets, which lists them).
     - ``make check-sram-resets``, the SRAM models' pin check on every input pin, bench part
       ``traffic_cuts``, run record Release 2.2

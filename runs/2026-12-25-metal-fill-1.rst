Metal fill of release 1.2
=========================

Release 1.1 left the block without fill, and even the densest fill of the kit's shapes left 11 windows of
Metal2 under the 25% minimum (run fill-timing-1). Run fill-cause-1 (run record Why fill misses the window
density) showed that the usable free area would reach 33% to 42% in the sparsest windows, and that the
pattern's grid, not the routing, lost it. Run metal-fill-1 draws the fill from the free area itself, keeps
it further from the nets that timing needs light, and writes it into the final database as stage
``15_metal_fill``. Every window of Metal1 to Metal5 now lies at 28.6% or more, and no cell, wire or via
changed.

Method
------

``scripts/fill_metal.py`` reads the merged GDS of stage ``14_bist_eco`` in tiles of 200 um. On each layer
it takes the free area outside 0.42 um of drawn metal (3 um on TopMetal1) and of the die edge, opens it
with a square of the least filler width (1 um, 5 um on TopMetal1) so that only what a legal shape can use
is left, and cuts it into bands across the preferred direction, each as wide as the greatest filler width
plus the space (5.42 um, 13 um on TopMetal1). Each band is cut into rectangles along the channels between
the wires, each rectangle is shrunk by half the space, and what a pass leaves is opened and cut again in
bands shifted by a third of their width, three passes in all. Every shape is a separate rectangle on the
5 nm grid, at least 1 um and at most 5 um on a side and 0.42 um from every other (5 to 10 um and 3 um on
TopMetal1), so the filler rules of *SG13G2 Layout Rules*, sections 5.18 and 5.23, hold by construction.

Filled that way (attempt 1, ``15_metal_fill_open.shapes``), the block met every window, but the same fill
drawn as grounded wires cut the worst setup slack from +0.237 to +0.015 ns, on a chain of ``inv_1``
rebuffers that drives ``A_DIN[11]`` of one weight SRAM over long wires, and the clock capacitance rose by
12.7%. The delivered fill (attempt 2) therefore keeps 1.0 um from the wires of the guarded nets on their
own layer and 0.5 um from their outline on the layers above and below. ``flow/fill_nets.tcl`` chooses them
on the layout with attempt 1 drawn in as a grounded net: the nets of every path that ends under 0.40 ns of
setup slack at the slow corner (850 nets on the paths of 371 endpoints) and the 4,041 clock nets.
``scripts/fill_guard.py`` draws their wires from the DEF, and ``scripts/fill_metal.py`` fills again around
them.

``flow/metal_fill.tcl`` adds each shape to the database of ``14_bist_eco`` as fill of its layer, checks
that every layer got its shapes and that the database holds all of them, and saves the stage with its DEF
and netlist. The GDS merge reads the DEF's fill onto datatype 22 of each layer, and ``flow/gds_fill.py``
moves it into the top cell. The stage adds, removes and moves no cell and touches no net.

.. image:: 2026-12-25-metal-fill-1-metal2.png

The picture shows drawn Metal2 (blue) and its fill (red) in the 60 x 60 um at (770, 770) that the picture of
run fill-cause-1 shows with the kit's pattern (``make fill-picture``). The fill follows the channels between
the wires, and the guarded wires keep a wider margin.

Density
-------

From ``build/layout/reports/15_metal_fill_density.json`` (windows of 800 um at a step of 400 um, with the
deck's extra windows on the top and right edges, 28 in all):

=========  ===========================  ===========================  ==========  ==============
Layer      Without fill: area,          Delivered: area,             Fill        Attempt 1:
           windows, windows under 25%   windows                      shapes      area, sparsest
=========  ===========================  ===========================  ==========  ==============
Metal1     30.94%, 26.0-34.2%, 0        48.69%, 45.5-54.2%           112,678     49.06%, 45.8%
Metal2     16.66%, 11.3-22.5%, 28       38.98%, 31.8-42.0%           220,254     40.63%, 33.3%
Metal3     23.24%, 17.5-29.1%, 19       38.84%, 28.6-42.8%           126,334     40.27%, 30.1%
Metal4     21.84%, 13.2-28.8%, 20       49.24%, 32.6-62.3%           175,149     52.24%, 35.9%
Metal5     21.27%, 15.1-30.3%, 14       51.38%, 31.0-64.5%           121,858     52.72%, 31.7%
TopMetal1  5.62%, 5.4-6.0%              46.64%, 40.6-48.4%           33,122      51.00%, 49.7%
=========  ===========================  ===========================  ==========  ==============

Every window lies between the 25% minimum and the 75% maximum of MnFil.h and MnFil.k, and every layer
over the block's area between the 35% minimum and 60% maximum of Mn.j and Mn.k (TopMetal1 between 25% and
70%). Against the fill of run fill-timing-1, the sparsest Metal2 window rises from 14.0% with the kit's
pattern and 19.1% with the densest grid fill to 31.8%. In the windows that run fill-cause-1 mapped, the
delivered fill reaches 31.9% on Metal2, 33.9% on Metal3 and 40.7% on Metal4, against the 33.6%, 34.9% and
41.7% that it estimated for fill cut from the usable area. The guard lowers the sparsest window by 0.3 to
3.3 points on Metal1 to Metal5, and by 9.1 points on TopMetal1, where the outlines of the guarded Metal5
wires break up the room for its 5 um shapes. TopMetal2 stays empty, since the top owns it.

The project's density check ran the kit's density deck on the filled GDS (``make check-density``, 833 s at
four threads, 2.6 GB) and found no window rule broken, where the same check fails release 1.1 on M2Fil.h,
M3Fil.h, M4Fil.h and M5Fil.h::

  density: pass  M2Fil.h  Metal2    no window under the limit
  density: pass  M3Fil.h  Metal3    no window under the limit
  density: met    M2.j     Metal2    block  38.97%, min 35.00%
  density: met    M3.j     Metal3    block  38.84%, min 35.00%
  density: met    TM1.c    TopMetal1 block  46.64%, min 25.00%
  density: missed TM2.c    TopMetal2 block   0.00%, min 25.00%
  density: pass  slit density of wide plates and the chip boundary: no markers
  density: PASS every window rule met

The deck's figures over the block's area equal those of the fill script to the hundredth of a percent.
TM2.c is the top's, since TopMetal2 stays empty over the block.

Timing
------

``make fill-timing-modes`` loads stage ``14_bist_eco`` in each mode, times it, draws the delivered fill in
as the wires of one grounded net and times it again. Grounded fill adds the most capacitance that floating
fill can add, so these figures bound the effect. The stage's own timing uses the flow's extraction of the
filled database, which reads the fill but gives it less weight than grounded wires (tool notes, section
Metal fill in the extraction).

=======================================  ===========  ===========  ===========  ==============
Figure (functional mode)                 Without      Attempt 1,   Delivered,   Delivered,
                                         fill         grounded     grounded     flow's
                                                                                extraction
=======================================  ===========  ===========  ===========  ==============
Setup slack, slow corner                 +0.237 ns    +0.015 ns    +0.217 ns    +0.226 ns
Hold slack, fast corner                  +0.124 ns    +0.123 ns    +0.124 ns    +0.124 ns
Setup slack, fast corner                 +2.863 ns    +2.777 ns    +2.834 ns    +2.845 ns
Hold slack, slow corner                  +0.327 ns    +0.334 ns    +0.333 ns    +0.330 ns
``clk_core`` latest arrival, slow        2.761 ns     2.923 ns     2.808 ns     2.784 ns
``clk_core`` skew, slow                  0.408 ns     0.441 ns     0.416 ns     0.411 ns
SRAM clock pins, slow                    2.352-2.554  -            2.392-2.599  2.373-2.577
Result registers' clock, slow            2.524 ns     -            2.604 ns     2.566 ns
``clk_core`` latest arrival, fast        1.270 ns     1.335 ns     1.289 ns     1.279 ns
Signal-wire capacitance (nominal)        2,637.9 pF   +7.34%       +6.60%       -
Clock-wire capacitance (nominal)         91.2 pF      +12.73%      +3.08%       -
=======================================  ===========  ===========  ===========  ==============

In every mode, with the delivered fill grounded:

=============  ======================  ======================  ======================  ======================
Mode           Setup, slow             Hold, fast              Setup, fast             Hold, slow
=============  ======================  ======================  ======================  ======================
func           +0.237 to +0.217 ns     +0.124 to +0.124 ns     +2.863 to +2.834 ns     +0.327 to +0.333 ns
scan_shift     +1.442 to +1.293 ns     +0.124 to +0.124 ns     +5.076 to +5.028 ns     +0.327 to +0.333 ns
scan_capture   +1.442 to +1.293 ns     +0.124 to +0.124 ns     +5.076 to +5.028 ns     +0.327 to +0.333 ns
bist           +0.237 to +0.217 ns     +0.124 to +0.124 ns     +2.863 to +2.834 ns     +0.327 to +0.333 ns
=============  ======================  ======================  ======================  ======================

The setup margin of 0.10 ns that the ECO stage keeps over the flow's extraction holds with the fill
grounded (+0.217 ns). The clock stays within its limits of 3.0 ns of insertion and 0.6 ns of skew in every
case, and its latest arrival lies 0.084 to 0.108 ns past the aim of 2.7 ns, against 0.061 ns without fill.
The result registers' clock stays within 2.7 ns (2.604 ns grounded). The layout scripts time the
functional mode with the scan controls free (``::test_controls_free``), so the functional figures also
cover the shift paths. The clocks of the scan modes are ``clk_scan_core`` and ``clk_scan_ahb``.

The rise of the wire capacitance with each layer's delivered fill alone, grounded, against the sets of run
fill-timing-1:

=========  =========  =========  =========  =========  =========  =========
Fill on    Delivered  Delivered  Kit's      Kit's      Densest    Densest
           signal     clock      signal     clock      signal     clock
=========  =========  =========  =========  =========  =========  =========
Metal1     0.49%      0.06%      0.08%      0.06%      0.41%      0.37%
Metal2     1.54%      0.55%      0.10%      0.10%      0.47%      0.57%
Metal3     1.20%      0.14%      0.07%      0.08%      0.42%      0.54%
Metal4     1.74%      0.51%      0.13%      0.18%      0.67%      1.05%
Metal5     1.17%      0.43%      0.12%      0.22%      0.51%      1.01%
TopMetal1  1.05%      1.61%      0.90%      1.71%      1.11%      2.18%
All        6.60%      3.08%      1.39%      2.35%      3.47%      5.53%
=========  =========  =========  =========  =========  =========  =========

The delivered fill adds about twice the signal capacitance of the densest grid fill, since it covers two
to three times the area, and less clock capacitance than either grid, since it keeps its distance from the
clock wires.

Transitions
-----------

Run slew-report-1 holds the filled layout to the transition limits that the specification now sets
(section Transition limits): 0.50 ns on data pins and 0.22 ns on clock pins. ``make slew-report`` extracts
stage ``15_metal_fill`` and times each mode at each corner in a session of its own::

  Mode          Corner Data (ns)  Data pin                     Clock (ns) Clock pin                  Verdict Pins over (data/clock)
  func          slow   1.8565     rebuffer14739/A              0.2519     clkbuf_2_2__f__001130_/A   FAIL    36103/21
  func          fast   0.9575     u_engine.u_act_store...D     0.1576     clkbuf_2_2__f__001130_/A   FAIL    934/0
  scan_shift    slow   1.8565     rebuffer14739/A              0.2519     clkbuf_2_2__f__001130_/A   FAIL    36114/21
  scan_shift    fast   0.9575     u_engine.u_act_store...D     0.1576     clkbuf_2_2__f__001130_/A   FAIL    935/0
  scan_capture  slow   1.8565     rebuffer14739/A              0.2519     clkbuf_2_2__f__001130_/A   FAIL    36115/21
  scan_capture  fast   0.9575     u_engine.u_act_store...D     0.1576     clkbuf_2_2__f__001130_/A   FAIL    935/0
  bist          slow   1.8565     rebuffer14739/A              0.2519     clkbuf_2_2__f__001130_/A   FAIL    36088/21
  bist          fast   0.9575     u_engine.u_act_store...D     0.1576     clkbuf_2_2__f__001130_/A   FAIL    934/0
  slew: slew-report took 44 s

The layout misses both limits, as release 1.1 did (1.831 ns and 0.251 ns on the same pins before the fill).
The data misses lie on nets driven by weak cells over long wires, which the routing of release 1.0 repaired
only to the Liberty models' 2.5 ns. The clock misses are the inputs of trunk buffers and the outputs of clock
gates, none of them a register or SRAM clock pin. The fill adds 26 ps to the worst data slew and 1 ps to the
worst clock slew. The constraints take the limits at the next release that lays the block out again, and
until then the misses stay listed.

Commands and log
----------------

``make metal-fill`` builds the stage from ``14_bist_eco``, and ``make fill-timing-modes`` times it
(``METAL_FILL_PROCESSES`` = 8, ``LAYOUT_THREADS`` = 4)::

  fill: Metal2    free 37.91%, usable 31.35%, filled 23.97% of the die in 229201 shapes
  fill: unguarded setup_wns_slow_ns    0.015
  fill: 371 endpoints under 0.40 ns at the slow corner, 850 nets on their paths
  fill: 4041 clock nets
  guard: 70 nets without wires on these layers
  fill: keeping 1.00 um from 80708 guarded wires, 0.50 um on the layers above and below
  fill: Metal2    free 35.32%, usable 29.05%, filled 22.32% of the die in 220254 shapes
  fill: Metal2     220254 shapes
  figures: setup_wns_slow_ns            0.226
  figures: clk_core_insertion_max_slow_ns 2.784
  gds: moved 789395 fill shapes into nnt_slice
  fill: func delivered setup_wns_slow_ns                  0.217

Each fill run took 75 s on eight processes, the choice of nets about three minutes and the stage 36 s. The scripts were seen
to stop on bad input::

  fill: build/layout/15_metal_fill.gds already holds fill on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  guard: no nets in /var/cache/nnt/exp/bad/empty.nets
  Error: metal_fill.tcl, 40 fill: line 1000 of /var/cache/nnt/exp/bad/bad.shapes is no fill shape: Metal2 10.000 20.000 15.000 x
  gds: build/layout/14_bist_eco.gds holds no cell nnt_slice with fill in nnt_slice_DEF_FILL

Off-grid fill
-------------

The first build of the stage placed the bands of the second and third passes a third of their pitch apart
(1.806 and 3.613 um), off the 5 nm grid, and 52,435 of its 789,317 shapes had an edge off the grid. The
whole sign-off run on it, run signoff-10, reported them in the main deck as 71,224 markers of
``metal1_filler_Offgrid`` to ``topmetal1_filler_Offgrid`` (48,008 on Metal2), and was stopped once the main
deck had reported. The extra rules that judge metal fill (MnFil.a1, MnFil.b and MnFil.d, with TM1Fil.a,
TM1Fil.b and TM1Fil.d, in the run ``extra5``) found no marker, nor did the other extra runs that finished.
The band offsets are now snapped to the grid, and the fill script stops on any shape off it; the old
offsets make it stop::

  RuntimeError: a fill shape of Metal1 at (23696,498740;25976,500425) is off the 0.005 um grid

The figures in this record are those of the rebuilt stage, 789,395 shapes with none off the grid. They
differ from the first build by at most 0.01% of density, and the stage's timing figures are the same. ``make
fill-timing-modes`` and ``make slew-report``, run again on the rebuilt stage, gave the same figures in every
mode, to the picosecond and to the pin count.

Sign-off on the filled database
-------------------------------

Checks run with ``signoff run signoff/nnt_slice_fill.toml --only ...`` on the first build of the stage,
before the whole run::

  PASS  placement    3 of 3 items passed, 62 s
  PASS  grid         7 of 7 items passed, 140 s
  PASS  frozen       14 of 14 items passed, 399 s
  PASS  macros       11 of 11 items passed, 628 s
  PASS  parasitics   3 of 3 items passed, 839 s
  PASS  slack        78 of 78 items passed, 842 s
  PASS  routing      6 of 6 items passed, 1779 s
  FAIL  goals        8 of 11 items passed, 0 s
          fail nets_rerouted: 1 (at most 0)

The router's checker and the trace of all wires, vias, pins and fill found no violation, open or short with
the fill in the database. The goals of bench figures had nothing to judge in a partial run. The frozen check
counted one rerouted net where the plan had none, although the NETS and SPECIALNETS sections of the two
DEFs are the same byte for byte and only the FILLS section differs: sign-off counts the fill as a net. The
configuration's goal now allows that one, with its reason.

Sign-off's parasitics leave the fill out: the slow SPEF of this run sums to 2,717.86 pF over 215,518 nets,
as that of run signoff-8 on release 1.1 does, so its slack figures are those of the layout without fill.

Not checked
-----------

* Floating fill was not extracted. The grounded figures bound it, and the flow's extraction lies between
  them and the figures without fill, by a model that its help does not describe.
* The net choice rests on the functional mode at the slow corner. Hold paths were not guarded, since fill
  only slows them, and the guard was not tried at other distances.
* Crosstalk through the fill was not analysed.
* 70 of the guarded nets have no wire on Metal2 to Metal5 (short nets joined on Metal1 and vias), so only
  their vias' landings keep the ordinary 0.42 um from fill.

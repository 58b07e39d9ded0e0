Timer correlation with sign-off on route-3
==========================================

On the layout of run route-3 the ECO stage read +0.151 ns of setup at the
slow corner, and the whole sign-off run of the same layout (run signoff-3)
read +0.007 ns. The worst paths run from ``embed_select`` in the sequencer
through a wide select onto long Metal5 nets to the ``act`` registers of
the lanes in groups 3 and 4. The ECO stage hid the difference behind a
setup margin of 0.15 ns. This run compares the flow's timing with
sign-off's endpoint by endpoint on the same database and removes the
causes.

Comparison
----------

``make timer-compare`` loads a routed stage as the final and ECO stages
do, with both corners in one session, extracts it with the flow's own
code and writes the 100 worst setup endpoints at the slow corner and the
100 worst hold endpoints at the fast corner. ``scripts/timer_compare.py``
sets beside each endpoint the slack that sign-off wrote for it in its
timing facts (``timing/func/CORNER/sta.tsv`` of the sign-off run folder),
after checking that their worst equals the figure in the run's
``report.json`` to the ps. It fails when the worst setup or hold slack
differs from sign-off's by more than 20 ps, or any listed endpoint by
more than 100 ps, which is what the ECO stage's setup margin must cover.
The tables below are ``runs/2026-12-24-timer-correlation-before.csv`` and
``-after.csv``.

For route-3 the database was copied to a folder of its own::

  make timer-compare LAYOUT_DIR=build/corr TIMER_COMPARE_DIR=build/corr/after \
    TIMER_COMPARE_SIGNOFF=build/signoff-full-3

Causes
------

The path ``embed_select[1]`` to ``g_group[4].g_token_lane[2].act[2]``,
sign-off's worst, was timed stage by stage in the flow and set beside
sign-off's own report. Three differences were found, two of which hid
each other.

* Vias. The platform's wire script, which every stage sources for its
  estimates, sets the resistance of Via1 to TopVia2 to a tenth of the
  technology LEF's values (2 ohms for 20 on Via1 to Via4), and the
  extraction reads the cut layers from the database. Sign-off extracts
  with the LEF's values. The net from ``_251513_`` (and2_2) to
  ``rebuffer32316`` runs 1,154 um on Metal5 in a staircase through 57
  vias. Its resistors summed to 671 ohms in the flow and 1,705 ohms in
  sign-off, with the same 0.318 pF.
* Liberty. The flow read the kit's standard-cell Liberty (release 0.1.4)
  and sign-off reads the platform's copy (0.1.3). Their delay tables
  agree to 0.05%, but the later release gives each input pin a
  capacitance range (``sg13g2_a21o_1`` A1: 2.38 to 2.69 fF rising, against
  2.56 fF), and the late side takes its upper end. This made the flow
  0.12 to 0.25 ns more pessimistic on the worst setup paths, and covered
  most of what the vias hid on the store-to-lane paths.
* Extraction engine. With both fixed, the layout tool's current engine
  still read the worst path 0.126 ns optimistic. Its total capacitance
  follows sign-off's, but clock nets came out 6.5% heavier on average and
  long signal nets 1.3% lighter. An older engine of the same tool reads clock
  nets within 0.4% and long nets 0.7% lighter. Both were compared net by
  net with sign-off's nominal parasitics of run signoff-3.

The corner scaling was not a cause: sign-off writes the same file three
times with ``*C_UNIT`` at 1.12, 1 and 0.88 pF. Derates, uncertainty,
clock propagation and the setup time agree. Leaving the scan controls
free, as the flow does, moved none of the 100 worst setup and hold slacks
by more than 1 ps.

The share of each cause on that endpoint, flow minus sign-off, from
one-factor runs on the same database (working files):

==========================================================  ===========
Flow as run                                                 difference
==========================================================  ===========
As in route-3                                               +150 ps
Vias at the LEF's resistance                                +8 ps
and the platform's Liberty                                  +126 ps
and the older extraction engine (this change)               +18 ps
Sign-off's own parasitics in the flow's session             -2 ps
==========================================================  ===========

The same path, stage by stage (ns):

================================  ========  ========  ========
Item                              before    after     sign-off
================================  ========  ========  ========
Launch clock at ``CLK``           2.584     2.642     2.682
Data path, ``CLK`` to ``D``       6.686     6.840     6.856
Stage into ``_251513_/X``         1.005     0.909     0.900
Stage into ``rebuffer32316/X``    1.075     1.254     1.257
Capture clock at ``CLK``          2.230     2.325     2.362
Clock reconvergence               0.100     0.086     0.088
Setup time                        0.523     0.524     0.525
Slack                             +0.156    +0.025    +0.007
================================  ========  ========  ========

Changes
-------

* The extraction sets each cut layer to the technology LEF's resistance,
  read from the LEF, and gives the estimates their values back after it.
* Both corners read the platform's standard-cell Liberty, which sign-off
  reads. The SRAM views stay the kit's.
* The extraction runs on the older engine, which a hook in ``tools/``
  chooses (tool notes, section Extraction).
* The ECO stage's setup margin is 0.10 ns, for the endpoint differences
  that remain (below).
* ``make timer-compare`` and its two scripts are new.

Results
-------

Run timer-compare-1 timed route-3's ECO database with the flow of commit
5adc8e2, run timer-compare-2 with this change. Differences are the flow's
slack minus sign-off's.

==================================  ===================  ===================
Figure                              before               after
==================================  ===================  ===================
Worst setup, slow (flow)            +0.151 ns            +0.019 ns
Worst setup, slow (sign-off)        +0.007 ns            +0.007 ns
Worst hold, fast (flow)             +0.119 ns            +0.123 ns
Worst hold, fast (sign-off)         +0.121 ns            +0.121 ns
Setup, 100 endpoints, mean          -83 ps               +5 ps
Setup, range                        -357 to +166 ps      -60 to +89 ps
Setup, standard deviation           103 ps               18 ps
Setup, within 20 ps                 28                   83
Hold, 87 register pins, range       -24 to +7 ps [1]     -2 to +10 ps
Hold, 13 result ports               not listed [1]       -75 to -73 ps
Verdict of the comparison           FAIL                 PASS
==================================  ===================  ===================

[1] Before, all 100 hold endpoints were register pins (mean -14 ps).

From ``timer-compare-2``::

  timer-compare: setup at slow_1p08V_125C: worst flow 0.019 ns, sign-off 0.007 ns, difference +12 ps
  timer-compare: setup over 100 endpoints: difference mean +4.8 ps, from -59.5 to +89.3 ps, deviation 18.1 ps, 17 outside 20 ps
  timer-compare: hold at fast_1p32V_m40C: worst flow 0.123 ns, sign-off 0.121 ns, difference +1 ps
  timer-compare: hold over 100 endpoints: difference mean -8.2 ps, from -75.3 to +9.6 ps, deviation 25.7 ps, 13 outside 20 ps
  timer-compare: PASS, worst slack within 20 ps and every endpoint within 100 ps

The flow's worst setup endpoint is now ``g_token_lane[4].act[3]``
(+0.019 ns, sign-off +0.023 ns), and sign-off's worst reads +0.025 ns
in the flow. The comparison was seen to fail on a bad input (run
timer-compare-3, the slow corner's file with ``*C_UNIT 1.232 PF``)::

  timer-compare: FAIL setup worst differs by -489 ps; setup: 100 endpoints differ by more than 100 ps

It also fails when the worst slack in sign-off's facts does not match its
``report.json``, and on a line of the flow's list that it cannot read.

Open points
-----------

* 17 of the 100 setup endpoints still differ by more than 20 ps, the
  largest by +89 ps on ``g_group[4].g_token_lane[3].act[7]``. That is the
  extraction itself: with sign-off's parasitics read into the flow's
  session the same 100 endpoints agree within -13 to +1 ps. The largest
  single stage was ``_188616_`` (a22oi_1 driving 0.089 pF, 4.4% under
  sign-off's capacitance, 42 ps). The ECO margin of 0.10 ns covers these.
* At the 13 result ports in the hold list the flow reads 75 ps less than
  sign-off. The port budgets count from a reference pin that the
  constraints pick at the mean clock arrival, and in the layout tool
  they pick another register (``g_group[2].g_token_lane[3].act[10]``
  against sign-off's ``g_token[8].value_row[42]`` at the fast corner).
  Whether the pin or the timers' reading of its latency makes the
  difference was not settled. It leaves the flow on the safe side.
* The estimates before routing still took the platform's via values
  here, and the clock-tree check (``scripts/checks``) ran an extraction of
  its own. Both follow the extraction in the next layout run.
* The layout was not rebuilt with the change. Every stage reads the new
  Liberty, so placement, the tree and repairs will differ on the next run.

On the layout of run route-4
----------------------------

The layout of run route-4 was built with this change and with the
estimates of run record Lane broadcasts at global route, and timed by the
sign-off run that recorded its figures (run signoff-record-4, slack,
power and the other recorded checks). ``make timer-compare`` on its ECO
database (``runs/2026-12-24-timer-correlation-route-4.csv``)::

  timer-compare: setup at slow_1p08V_125C: worst flow 0.237 ns, sign-off 0.237 ns, difference +0 ps
  timer-compare: setup over 100 endpoints: difference mean +0.2 ps, from -73.9 to +10.8 ps, deviation 11.3 ps, 2 outside 20 ps
  timer-compare: hold at fast_1p32V_m40C: worst flow 0.124 ns, sign-off 0.124 ns, difference -0 ps
  timer-compare: hold over 100 endpoints: difference mean -0.5 ps, from -57.0 to +2.8 ps, deviation 5.8 ps, 1 outside 20 ps
  timer-compare: PASS, worst slack within 20 ps and every endpoint within 100 ps

98 of the 100 worst setup endpoints and 99 of the 100 worst hold endpoints
agree within 20 ps. The largest difference is on the softmax register
``partial2[3]``, which the flow reads 74 ps worse than sign-off. The worst
setup path is now a bank read into its row register, and no lane path is
among the 100 worst endpoints, which end at +0.321 ns in the flow.

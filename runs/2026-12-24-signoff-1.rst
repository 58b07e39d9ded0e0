First whole sign-off run
========================

The sign-off command was run with every check on the ECO stage of a layout
built from RTL commit 5b324d4 (the flow's working files of that time:
0 router violations, -0.016 ns setup at the slow corner by the flow's own
extraction). It ran 82 minutes at six jobs. The constraints of the
scan modes were edited while it ran, so the checks that read them late
(``sdc``) saw the new files while ``slack`` and ``clocks`` saw the old
ones. Its verdict does not count, and its findings decided the next fixes.

Results
-------

=============  ======  =========================================================
Check          Result  Finding
=============  ======  =========================================================
lock, design   pass
size           pass    180,376 cells against 315,000 allowed
bench          pass    all eleven runs
coverage       pass    lines and branches at least 90%
placement      pass
grid           pass
macros         pass    eleven SRAMs inside the die, on the grid, reaching the grid
lvs            pass    11 of 11 items; SRAMs as black boxes
corners        pass
routing        pass    6 of 6 items
drc            pass    3 of 3 items; SRAMs as black boxes, density not checked
goals          pass    die area, interval and latency
constrained    pass
exceptions     pass
rtl, equiv,    error   the final netlist could not be read: a scan-enable buffer
structure,             had the same name as its output net
crossings,
gatesim,
power, ir
parasitics     fail    2,325 nets without parasitics, the same naming fault
antenna        fail    one net on Metal4 into bank 7 A_ADDR[8], ratio 213 (at
                       most 200)
electrical     fail    one slew (bank 2 A_ADDR[3], 0.5962 ns against 0.5952) and
                       one capacitance (314 fF against 300) in every mode
slack          fail    func setup -0.320 ns at the slow corner (55 endpoints,
                       store to lane operand); hold in both scan modes down to
                       -1.153 ns on the bridge synchronizers and -0.702 ns on
                       ahb_hrdata
clocks         fail    port skew in both scan modes: the bus registers at
                       1.016 ns against a mean of 2.582 ns
=============  ======  =========================================================

Diagnosis and fixes
-------------------

* The scan-enable tree and the bank clock buffers were named like their
  nets. The nets now carry an ``_out`` suffix (commits a6f3967, 879adcf),
  so the netlist reads and the SPEF annotates every net.
* With one scan clock on both ports, the bus tree (about 1.4 ns) was timed
  against the core tree's mean (about 2.5 ns). The two trees are unrelated
  in scan capture, because the tester pulses the ports one after the
  other, and in shift the chains cross only through lock-up latches. Each
  port now has its own scan clock, and the paths between them are bounded
  like the functional crossings (commit aa22d7c). An early sign-off on
  the next placement then passed ``sdc``, ``constrained`` and
  ``exceptions`` in all four modes.
* The func setup miss comes from the flow's own extraction reading about
  0.35 ns more slack than sign-off's maximum-RC extraction. It is left to
  the next run, with the open items listing it.

DRC, which ran last, passed (3 of 3 items, SRAMs as black boxes, density
not checked) after 81 minutes, as did routing (6 of 6) and the goals
(3 of 3). The record check failed, because ``runs/signoff.csv`` holds no
recorded run yet. The whole run took 82 minutes at six jobs.

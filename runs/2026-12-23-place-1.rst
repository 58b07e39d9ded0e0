First placement at full size
============================

The first synthesis of the full slice (188,984 cells, 15,805 registers, 550
clock gates) was taken through floorplan, scan swap and stitch and
placement at four threads. The outline came out at 3110.88 x 1965.60 um
(6.11 mm2) with 62.0% utilization of the scan-inserted cells.

Placed timing at the slow corner, with OCV, uncertainty and ideal clocks,
missed by 1.857 ns on 118 endpoints::

  u_engine.g_group[2].u_bank.u_sram.u_macro/A_DOUT[8] -> u_bist.memory_mismatch[2]   -1.857
  u_sequencer.shift_b -> u_act_store.attend[*] (80 endpoints)                         -0.46
  bank 5 row registers and A_BM pins                                                  -0.11

Cause
-----

The BIST compared the raw SRAM outputs. The read arrives 6.4 ns after the
clock, so the long wire from each bank to the BIST block and the 64-bit
compare did not fit in the 1.2 ns left. A first placement without a row
register strip also failed 575 row-register endpoints (-115 ns total),
because the placer pulled the row registers toward the lanes.

Fix
---

* During BIST the first row register of each bank (and the output register
  of each table SRAM) samples every read, and the BIST compares from that
  register, one clock later than before. The BIST sequence already left a
  clock between reads, so its timing is unchanged.
* The macro stage holds each bank's row registers and their clock gates in a
  strip at the bank's pin edge.

Result
------

================  =========  =========
Figure            Before     After
================  =========  =========
Cells             188,984    179,746
WNS (ns)          -1.857     +0.195
TNS (ns)          -24.08     0.000
Die (mm2)         6.11       5.97
================  =========  =========

The after column is the run in ``2026-12-23-place-2.rst``. The cell count
fell by 9,238 between the two synthesis runs; the BIST change and edits of
the synthesis script both fall between them, and their shares were not
separated.

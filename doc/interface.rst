===================
nnt_slice interface
===================

The slice has four interfaces. Tracks arrive on the west edge on ``clk_core``, results leave on the east
edge on ``clk_core``, and an AHB-Lite slave on ``clk_ahb`` loads the memories and holds the settings and
counters. Clocks, resets, scan and BIST pins complete the south edge. The function behind these ports, the
drop rule and the latency are given in the *nnt_slice specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 7.86 ns. Carries ``clk_scan`` in the scan modes.
   * - ``clk_ahb``
     - in
     - 1
     -
     - Fabric clock, 20 ns, asynchronous to ``clk_core``. Carries ``clk_scan`` in the scan modes.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``rst_ahb_n``
     - in
     - 1
     - asynchronous
     - AHB domain reset, active low
   * - ``trk_valid``
     - in
     - 1
     - ``clk_core``
     - A track is on ``trk_data``. No backpressure.
   * - ``trk_data``
     - in
     - 168
     - ``clk_core``
     - Nine segments, azimuth, curvature and track ID
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse with each result
   * - ``res_z``
     - out
     - 12
     - ``clk_core``
     - Vertex z, signed
   * - ``res_theta``
     - out
     - 10
     - ``clk_core``
     - Polar angle, signed
   * - ``res_fake``
     - out
     - 8
     - ``clk_core``
     - Fake-track score, unsigned
   * - ``res_track_id``
     - out
     - 7
     - ``clk_core``
     - Track ID of the result
   * - ``res_expert``
     - out
     - 5
     - ``clk_core``
     - Expert set that computed the result
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_ahb``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_ahb``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_ahb``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_ahb``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_ahb``
     - Transfer size, 2 (32 bits) only
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_ahb``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_ahb``
     - Bus ready, ends the previous data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_ahb``
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_ahb``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_ahb``
     - Read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - Scan modes
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 1 for shift, 0 for capture
   * - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - Chain outputs
   * - ``bist_en``
     - in
     - 1
     - static
     - SRAM BIST mode
   * - ``bist_start``
     - in
     - 1
     - asynchronous
     - A rising edge starts a BIST run, if ``bist_start`` was seen low after the core reset ended
   * - ``bist_done``
     - out
     - 1
     - ``clk_core``
     - The last run has ended
   * - ``bist_fail``
     - out
     - 1
     - ``clk_core``
     - The last run found a mismatch

Tracks and results
==================

``trk_valid`` and ``trk_data`` are sampled at every ``clk_core`` edge. A track is taken or dropped by the
drop rule of the specification, and the slice never holds the sender back.

``res_valid`` is a registered one-cycle pulse. ``res_z``, ``res_theta``, ``res_fake``, ``res_track_id`` and
``res_expert`` are registered, change only in the cycle in which ``res_valid`` is high, and hold their
values otherwise. Results leave in the order in which their tracks were accepted, and TRACK_COUNT counts
each one at the edge that raises ``res_valid``. After a core reset every result output is 0.

AHB transfers
=============

A transfer is an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all high at a
``clk_ahb`` edge. NONSEQ and SEQ transfers are treated alike. An address phase with ``ahb_hsel`` high and
``ahb_htrans`` IDLE or BUSY gets a zero-wait OKAY.

The slave takes ``ahb_hwdata`` in the first cycle of the data phase and passes every transfer to the core
domain. It holds ``ahb_hreadyout`` low until the core's response has come back, and then ends the data phase
with one of these responses:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Response
     - Data phase
   * - OKAY
     - One cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A read gives its data on
       ``ahb_hrdata`` in that cycle.
   * - ERROR
     - Two cycles with ``ahb_hresp`` high, the first with ``ahb_hreadyout`` low and the second with it high

``ahb_hrdata`` is 0 in every cycle other than the OKAY cycle of a read. Outside its own data phases the slave
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. The wait is at most 12 ``clk_ahb``
cycles with both clocks at their nominal periods. A slave that waits holds the bus, so one transfer at a time
is in progress, and the core serves transfers in bus order.

The core decides the response. A transfer gets ERROR, changes nothing and counts in ERROR_COUNT in each of
these cases:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0.
- The address is unmapped.
- It writes a read-only register.
- It writes the weights, a table, THRESH or SHIFTS while the slice is busy.
- It reads the weights or a table while the slice is busy.
- It reads or writes the weights or a table while ``bist_en`` is 1.

Every other transfer gets OKAY. A write takes effect at the end of the core cycle that serves it, and a read
returns the value held at the start of that cycle. Busy is STATUS bit 0 as it stands at the start of that
cycle.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Content
     - Decoding
   * - 0x0000 to 0x7FFF
     - Weights, R/W
     - Row ``haddr[14:6]``, bank ``haddr[5:3]``, half ``haddr[2]``. Half 0 is bits 31:0 of the 64-bit bank
       word (slots 0 to 3), half 1 is bits 63:32 (slots 4 to 7). Byte i of the data is slot 4*half + i.
   * - 0x8000 to 0x83FF
     - ``tanh_a``, R/W
     - Entry ``haddr[9:2]``, data in bits 15:0
   * - 0x8400 to 0x87FF
     - ``tanh_b``, R/W
     - As ``tanh_a``
   * - 0x8800 to 0x8BFF
     - ``recip``, R/W
     - As ``tanh_a``
   * - 0x8C00 to 0xBFFF
     - Unmapped
     -
   * - 0xC000 to 0xC018
     - Registers
     - See below
   * - 0xC01C to 0xFFFF
     - Unmapped
     -

A table write ignores data bits 31:16, and a table read returns them as 0. Writing both halves of a bank
word writes the word, and each half is written with its own bit mask, so a half never disturbs the other.

Registers
=========

Unused bits read as 0 and ignore writes. The reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 12 12 41

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0xC000
     - CTRL
     - 0
     - R/W
     - 0
     - ``enable``: accept tracks
   * - 0xC004
     - STATUS
     - 0
     - R
     - 0
     - ``busy``: enable, or bit 1, 2 or 3
   * -
     -
     - 1
     - R
     - 0
     - Capture register full
   * -
     -
     - 2
     - R
     - 0
     - Launch register full
   * -
     -
     - 3
     - R
     - 0
     - A track is in the engine
   * -
     -
     - 8
     - R
     - 0
     - ``bist_done``
   * -
     -
     - 9
     - R
     - 0
     - ``bist_fail``
   * - 0xC008
     - THRESH
     - 7:0
     - R/W, guarded
     - 16
     - ``T0``, unsigned curvature threshold
   * -
     -
     - 15:8
     - R/W, guarded
     - 48
     - ``T1``
   * -
     -
     - 23:16
     - R/W, guarded
     - 96
     - ``T2``
   * - 0xC00C
     - SHIFTS
     - 3:0
     - R/W, guarded
     - 6
     - ``S_emb``
   * -
     -
     - 7:4
     - R/W, guarded
     - 7
     - ``S_q``
   * -
     -
     - 11:8
     - R/W, guarded
     - 8
     - ``S_k``
   * -
     -
     - 15:12
     - R/W, guarded
     - 7
     - ``S_v``
   * -
     -
     - 19:16
     - R/W, guarded
     - 6
     - ``S_s``
   * -
     -
     - 23:20
     - R/W, guarded
     - 7
     - ``S_h``
   * -
     -
     - 27:24
     - R/W, guarded
     - 8
     - ``S_o``
   * - 0xC010
     - TRACK_COUNT
     - 31:0
     - R
     - 0
     - Results produced
   * - 0xC014
     - DROP_COUNT
     - 31:0
     - R
     - 0
     - Tracks dropped
   * - 0xC018
     - ERROR_COUNT
     - 31:0
     - R
     - 0
     - ERROR responses decided by the core

THRESH resets to 0x00603010 and SHIFTS to 0x08767876. A guarded register refuses writes while the slice is
busy. The counters are 32 bits wide, wrap, and are cleared only by a core reset. DROP_COUNT adds every track
dropped at an edge, which can be two: one refused at sampling and one refused at the launch register.

Resets
======

Each reset is asserted asynchronously and must stay low for the minimum length given in the *nnt_slice
specification*, section Clocks and resets. Around a reset the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Behaviour
   * - ``rst_ahb_n`` low
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` 0. Address phases are ignored, so the
       master sees them complete with OKAY and nothing is done.
   * - First and second ``clk_ahb`` edges after ``rst_ahb_n`` rises
     - Still in reset. An address phase at either edge is ignored as above.
   * - Third ``clk_ahb`` edge after ``rst_ahb_n`` rises, and later
     - Transfers are taken. They are served by the core unless the AHB side sees the core in reset.
   * - First ``clk_ahb`` edge after ``rst_core_n`` falls
     - The AHB side sees the core reset just after this edge. A transfer at this edge gets ERROR from the
       AHB side after one wait cycle. A transfer that waits for the core completes if the slave takes its
       response at this edge, and otherwise gets ERROR from the next edge.
   * - Second ``clk_ahb`` edge after ``rst_core_n`` falls, up to the second edge after it rises
     - The AHB side sees the core in reset. A transfer at any of these edges gets ERROR from the AHB side
       without waiting for the core.
   * - Third ``clk_ahb`` edge after ``rst_core_n`` rises, and later
     - Transfers are served by the core.
   * - ``rst_core_n`` low, and the first and second ``clk_core`` edges after it rises
     - Tracks are ignored and not counted. ``res_valid`` is low and the result outputs are 0.
       ``bist_done`` and ``bist_fail`` are 0.
   * - Third ``clk_core`` edge after ``rst_core_n`` rises, and later
     - Tracks are sampled. The enable is 0, so they are dropped and counted until CTRL is written.

Nothing of a transfer that the AHB side answers with ERROR reaches the core or a later transfer, and these
responses are not counted. With both resets the rows apply together, in either order. An address phase is ignored up to the second
``clk_ahb`` edge after ``rst_ahb_n`` rises, gets ERROR from the AHB side up to the second ``clk_ahb`` edge after
``rst_core_n`` rises, and is served after both. An edge counts as following a change of a reset pin only if
the pin changed at least a setup time before it. A change closer to the edge can count from the next edge, so
the third edge after ``rst_core_n`` rises can still get ERROR. The same holds after an AHB reset alone: the
slave and the AHB side's view of the core leave reset at the same edge, but if ``rst_ahb_n`` rises within a
setup time of an edge they can do so one edge apart, and a transfer at the third edge then gets ERROR.

A reset of one domain leaves the other domain's state as it is, except for the bridge FIFOs, which either
reset empties. The other domain sees the reset only at its own clock edges. The SRAM contents survive both
resets, and a reset never moves an SRAM pin between two ``clk_core`` edges.

Where requests meet
===================

Tracks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Track while the capture register is full (1 to 3 clocks after an accepted track)
     - Dropped and counted at its sampling edge. The first track is not affected.
   * - Track at the edge that frees the capture register (4 clocks after an accepted track)
     - Accepted
   * - Track leaving preprocessing while the launch register is full
     - Dropped and counted at that edge, unless the launch register empties into the engine at the same
       edge, in which case the track takes its place. The waiting track is not affected.
   * - Track while ``CTRL.enable`` is 0
     - Dropped and counted
   * - Track at the edge that ends the core cycle in which a CTRL write is served
     - The enable value from before the write applies
   * - Track while ``bist_en`` is 1
     - Dropped and counted. The input stage samples ``bist_en`` through a register, so a track at the first
       edge after ``bist_en`` rises may still be accepted, and one at the first edge after it falls is still
       dropped.
   * - Enable cleared while tracks wait in the capture or launch register or run in the engine
     - They run to their results. Busy falls at the edge that loads the last result, if the enable is still
       0.

AHB accesses
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to the weights, a table, THRESH or SHIFTS while busy
     - ERROR, counted, nothing changes
   * - Read of the weights or a table while busy
     - ERROR, counted
   * - Read of THRESH, SHIFTS, STATUS or a counter while busy
     - OKAY
   * - Write to CTRL while busy
     - OKAY, takes effect
   * - Guarded write served in the cycle after the edge that loads the last result
     - Busy is 0 at the start of that cycle if the enable is 0 and no track waits, so the write is done
   * - Read of a counter in the cycle in which it counts
     - Returns the value before the count. The next read shows it.
   * - Write then read of the same memory word
     - The read returns the written data, because transfers are served in bus order
   * - Weight or table access while ``bist_en`` is 1
     - ERROR, counted. Register accesses are served as usual.

Resets during a transfer
------------------------

A transfer crosses the domains in four phases: (1) the request waits in the request FIFO, (2) the core
serves it, (3) the response waits in the response FIFO, and (4) the AHB side drives the response. A reset
meets the transfer at once in the slave or the core that it clears, and in each side of the bridge at the first
edge of that side's clock after the reset pin falls. The phase is the one that the transfer is in at that
point. An AHB reset clears the core side of the bridge, the request sequencer of the register file included,
just after that first ``clk_core`` edge, so a request that the core takes at that edge is lost. A core reset
leaves the slave itself running, so a response that the slave takes at its first ``clk_ahb`` edge completes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - ``rst_core_n`` asserted
     - ``rst_ahb_n`` asserted
   * - 1
     - The request is lost with the FIFOs. The AHB side answers ERROR once it sees the core reset.
     - The slave returns to idle with ``ahb_hreadyout`` high. The request is lost.
   * - 2
     - ERROR from the AHB side. A register write is lost. A memory write that has reached the SRAM pins ends
       whole, and one that has not is dropped, so the addressed word holds its old or its new value and no
       other word changes. Write it again.
     - The slave returns to idle. The core completes the access, and its response is dropped.
   * - 3
     - ERROR from the AHB side. The access has been done, and the response is lost.
     - The slave returns to idle. The access has been done, and the response is lost.
   * - 4
     - The response completes as it started.
     - The slave returns to idle, and the response ends early.

With both resets asserted the two columns apply together. A response that the core decided as ERROR counts in
ERROR_COUNT even when it is lost.

BIST
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``bist_start`` rises while tracks are in flight
     - The run starts at once. The tracks in flight give undefined results but still finish, and busy falls.
       Set ``bist_en`` only while the slice is idle to avoid this.
   * - ``bist_start`` rises during a run
     - Ignored
   * - ``bist_start`` rises while ``bist_en`` is 0
     - Ignored
   * - ``bist_start`` is high at the third ``clk_core`` edge after ``rst_core_n`` rises, the first at which
       the core domain acts
     - No run starts until ``bist_start`` has been sampled low and then high (specification, section SRAM
       BIST). A core reset reads as a high level.
   * - ``bist_start`` is low at that third edge and high from the fourth
     - A run starts
   * - ``bist_en`` falls during a run
     - The run is abandoned. ``bist_done`` stays low until a later run ends.
   * - Core reset during a run
     - The run is abandoned, and ``bist_done`` and ``bist_fail`` are cleared.
   * - Tracks and memory accesses during a run
     - Tracks are dropped and counted, and memory accesses get ERROR, because ``bist_en`` is 1.

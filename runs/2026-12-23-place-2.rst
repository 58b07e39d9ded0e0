Placement after the BIST compare change
=======================================

Synthesis of RTL commit 6d60449 at the slow corner gave 179,746 cells
(176,158 without buffers and ties), 15,930 registers and 551 clock gates,
with 2.352 mm2 of standard cells and 1.285 mm2 of SRAMs. Its own estimate
of the layout met 7.86 ns with 0.08 ns to spare.

Floorplan
---------

==============================  ==================
Figure                          Value
==============================  ==================
Scan-inserted cell area         2.617 mm2
Macros with halos and channels  1.524 mm2
Core                            3032.16 x 1897.56 um
Die                             3072.48 x 1942.92 um (5.97 mm2)
Aspect                          1.598
Utilization (definition of the  61.9%
specification)
==============================  ==================

Sixteen scan chains of 995 or 996 flops were stitched by location, with
one lock-up latch where chain 12 passes from ``clk_ahb`` to ``clk_core``.
The scan enable got a tree of 2,357 buffers in four levels.

Timing
------

After placement, repair of slew and capacitance (1,821 buffers, 582 cells
resized) and legalization, the slow corner with OCV, 0.24 ns uncertainty
and ideal clocks gave::

  worst slack 0.195 ns, total negative slack 0.000 ns
  u_engine.u_mem_port.addr1[2] -> bank 0 A_BM[0]   slack 0.195 (a chain of 24 buffers and inverters)

The worst path is the bit-mask fan-out of the memory port to all eight
banks, which repair reached with a long buffer chain. It carries only
memory-load traffic, which is served while the engine is idle, but it is
timed like every other path. Nothing was run beyond placement: clock tree,
routing and hold are not part of this record.

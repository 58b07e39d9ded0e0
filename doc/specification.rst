=======================
nnt_slice specification
=======================

The ``nnt_slice`` block is one neural track-trigger inference slice of the first-level trigger ASIC. The
chip carries four slices, one for each detector quadrant. A slice takes a 2D track from the Hough finder on
its west edge, runs a small attention network on the nine drift-chamber superlayer segments of that track,
and sends the vertex z, the polar angle and a fake-track score to the global decision logic on its east
edge. It runs at 127.2 MHz (7.86 ns) on IHP SG13G2, accepts a track every 32 clocks, and gives each result
at most 116 clocks after the track was sampled.

The network runs on one array of 144 MAC lanes that every layer shares, driven by a fixed 32-slot
schedule. Up to three tracks are in flight at once, each in a different layer. Eight 512x64 SRAMs hold 32
expert weight sets, and three 256x16 SRAMs hold two copies of the tanh table and the softmax reciprocal
table. A 32-bit AHB-Lite slave on a separate 50 MHz fabric clock loads weights and tables and holds the
settings and counters.

The ports and registers, and the outcome wherever two requests meet, are specified in the *nnt_slice
interface*. This document gives the function, the arithmetic, the schedule and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``nnt_input``
     - Capture register and launch register, drop rule, instance of ``nnt_preproc``
   * - ``nnt_preproc``
     - Three 10-bit features per segment, hit mask and expert index, in four clocks
   * - ``nnt_engine``
     - Everything between the launch register and the result register
   * - ``nnt_sequencer``
     - Slot counter, schedule table, lane enables and operand selects, row addresses
   * - ``nnt_weight_bank`` (8)
     - One 512x64 SRAM, its two row registers R0 and R1, and the weight selects of its lane group
   * - ``nnt_lane`` (144)
     - 8x12-bit signed multiply, single-cycle 24-bit accumulate, 25-bit round and saturate
   * - ``nnt_act_store``
     - Features, embeddings, queries, keys, values, attention outputs and pooled vector of three tracks
   * - ``nnt_softmax``
     - Row maximum, base-2 exponent, sum, reciprocal lookup and normalization, one query a clock
   * - ``nnt_head``
     - Two tanh lookups a clock, six output MACs with a 96-weight buffer, output rounding
   * - ``nnt_output``
     - Result register with track ID and expert index
   * - ``nnt_regs``, ``nnt_ahb_slave``, ``nnt_ahb_bridge``
     - AHB-Lite slave, clock-domain crossing, registers, counters, memory load and read-back
   * - ``nnt_bist``
     - March C- test of all eleven SRAMs through their BIST ports
   * - ``nnt_sram_512x64``, ``nnt_sram_256x16``, ``nnt_clock_gate``, ``nnt_sync``, ``nnt_reset_sync``
     - Wrappers. Every SRAM, clock gate and synchronizer is instantiated through one of them.

Data flow
=========

A track is sampled from ``trk_data`` when ``trk_valid`` is high at a ``clk_core`` edge. It is held in the
capture register for four clocks while ``nnt_preproc`` computes its features and expert index. It then
moves to the one-entry launch register, where it waits for the next engine entry. A track enters the engine
once every 32 clocks, at the edge that starts slot 29. From there the schedule runs it through the layers
below, and its result is loaded into the result register 80 clocks after entry.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Shape
     - Work
   * - Embedding
     - 9 tokens, 3 to 8
     - Shared weights plus a bias for each superlayer
   * - Queries and keys
     - 9 tokens, 8 to 4 + 4
     - Queries kept at 8 bits
   * - Values
     - 9 tokens, 8 to 8
     -
   * - Scores
     - 9 x 9, depth 4
     - Query on the weight operand
   * - Softmax
     - 9 rows of 9
     - Logic and reciprocal table, no lanes
   * - Attention and residual
     - 9 x 8, depth 9
     - Softmax weight on the weight operand
   * - Mean pool
     - 8
     - Adder tree and a constant table, no lanes
   * - Hidden and tanh
     - 8 to 32
     - Two half-sums for each node, tanh by table
   * - Output
     - 32 to 3
     - Six MACs in ``nnt_head``

Every product in the lanes is 8 x 12 bits. A token without a hit takes no part: its lanes are not enabled
and hold their operands, it is not a key, and it is left out of the pool.

Track input and preprocessing
=============================

Track bus
---------

``trk_data[167:0]`` carries nine segments and three track fields. Superlayers 0, 2, 4, 6 and 8 are axial,
and 1, 3, 5 and 7 are stereo.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bits
     - Field
     - Meaning
   * - ``[16s+7:16s]``
     - ``w_s``
     - Wire offset of segment s (s = 0 to 8), signed 8 bits
   * - ``[16s+13:16s+8]``
     - ``t_s``
     - Drift time, unsigned 6 bits
   * - ``[16s+14]``
     - ``lr_s``
     - Left/right, 1 means right
   * - ``[16s+15]``
     - ``h_s``
     - Hit flag
   * - ``[152:144]``
     - ``phi``
     - Azimuth, signed 9 bits
   * - ``[160:153]``
     - ``curv``
     - Curvature, signed 8 bits
   * - ``[167:161]``
     - ``id``
     - Track ID, unsigned 7 bits

Features
--------

Each segment is scaled relative to the crossing of the 2D track with its superlayer. All values are two's
complement, and ``>>>`` is an arithmetic right shift.

.. code-block:: text

   K_s    = 16 + 6*s                                  (16, 22, ..., 64)
   c_s    = rnd(curv*K_s + 16*phi, 6)                 (|curv*K_s + 16*phi| <= 12288)
   d_s    = 4*(w_s - c_s)
   f1_s   = lr_s ? 8*t_s : -8*t_s
   x[s][0] = sat10(d_s)
   x[s][1] = f1_s
   x[s][2] = sat10(d_s + f1_s)

The features are 10-bit signed values and are sign-extended to 12 bits as lane operands. The hit mask is
``hit[s] = h_s``, and ``n`` is the number of hits.

Expert selection
----------------

.. code-block:: text

   pa     = 1 if any axial superlayer has h = 0, else 0
   ps     = min(3, number of stereo superlayers with h = 0)
   cc     = number of i in {0, 1, 2} with |curv| >= T_i
   expert = 16*pa + 4*ps + cc                          ({pa, ps[1:0], cc[1:0]})

The thresholds ``T0`` to ``T2`` are unsigned 8-bit fields of register THRESH, and ``|-128|`` is 128.

Network and arithmetic
======================

The Python reference model (``model/nnt_model.py``) is the bit-exact definition of this section, and the
RTL is compared with it.

Integer functions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``satN(x)``
     - x clamped to the range -2^(N-1) to 2^(N-1)-1
   * - ``usat8(x)``
     - x clamped to the range 0 to 255
   * - ``rnd(x, S)``
     - x when S = 0, otherwise ``sat25(x + 2^(S-1)) >>> S``. S is 0 to 15.
   * - ``fin(acc, b, S, N)``
     - ``satN(rnd(sat25(acc + (b << S)), S))``, the function applied at every layer boundary

Every right shift rounds half up. The rounding add, the bias add and the add of two partial sums are 25 bits
wide and saturate, so a full-scale sum never wraps (design review, R6). The accumulators are 24 bits wide
and wrap, but the bounds below keep every sum inside that range, so wrapping and saturating never differ.

Layers
------

Weights ``W`` and biases ``B`` are 8-bit signed values of the selected expert set. The shift amounts ``S_*``
come from register SHIFTS. In all sums, t and u run over hit tokens only.

.. code-block:: text

   e[t][j]  = fin(sum(c<3) We[j][c]*x[t][c], Be[t][j], S_emb, 12)       j = 0..7
   q[t][o]  = fin(sum(c<8) Wqk[o][c]*e[t][c], 0, S_q, 8)                o = 0..3
   k[t][o]  = fin(sum(c<8) Wqk[4+o][c]*e[t][c], 0, S_k, 12)             o = 0..3
   v[t][j]  = fin(sum(c<8) Wv[j][c]*e[t][c], 0, S_v, 12)                j = 0..7
   sc[t][u] = fin(sum(o<4) q[t][o]*k[u][o], 0, S_s, 12)
   a[t][j]  = fin((e[t][j] << 7) + sum(u) p[t][u]*v[u][j], 0, 7, 12)

The attention sum starts from the residual ``e[t][j] << 7`` as the initial accumulator value and has a
fixed shift of 7.

Softmax
-------

The softmax is computed for each hit query t over the hit keys u. The exponent is base 2 in logic, and the
reciprocal of the sum comes from the table RECIP.

.. code-block:: text

   m       = max(u) sc[t][u]
   d       = m - sc[t][u]                                   (0 to 4095)
   i       = d >> 4,  f = d & 15
   ex[u]   = i < 9 ? rnd(256 - 8*f, i) : 0                  (0 to 256)
   sum     = sum(u) ex[u]                                   (256 to 2304)
   r       = RECIP[sum >> 4]                                (entry 16 to 144, unsigned 16 bits)
   p[t][u] = min(127, (ex[u]*r + 2048) >> 12)

``p`` is unsigned and at most 127, so it serves as a signed 8-bit weight operand. ``p[t][u]`` is 0 for a
key without a hit. The shifts ``d >> 4`` and ``sum >> 4`` select bit fields and are not rounded, because
they split the distance and address RECIP, whose entry i is centred on the sum 16i + 8.

Pool
----

.. code-block:: text

   P[j]      = sum(t) a[t][j]
   pooled[j] = n == 0 ? 0 : sat12((P[j]*INV[n] + 2048) >>> 12)
   INV[1..9] = 4096, 2048, 1365, 1024, 819, 683, 585, 512, 455

The products are kept at full precision. A track without a hit gives a zero pooled vector.

Hidden layer and tanh
---------------------

Each of the 32 nodes is computed as two half-sums, which are added at the layer boundary.

.. code-block:: text

   H0[n] = sum(i<4) Wh[n][i]*pooled[i]
   H1[n] = sum(4<=i<8) Wh[n][i]*pooled[i]
   hp[n] = fin(sat25(H0[n] + H1[n]), Bh[n], S_h, 12)

   E     = TANH[hp[11:4]]                     (address is the bit pattern hp[11:4])
   val   = E[11:0] as a signed value,  slope = E[15:12],  fr = hp[3:0]
   y[n]  = sat12(val + ((slope*fr + 2) >> 2))

The tables ``tanh_a`` and ``tanh_b`` hold the same 256 entries. Even nodes are looked up in ``tanh_a`` and
odd nodes in ``tanh_b``.

Output layer
------------

.. code-block:: text

   A[o]      = sum(k<16) Wo[o][2k]*y[2k]                 o = 0..2
   B[o]      = sum(k<16) Wo[o][2k+1]*y[2k+1]
   out[o]    = rnd(sat25(sat25(A[o] + B[o]) + (Bo[o] << S_o)), S_o)
   res_z     = sat12(out[0])
   res_theta = sat10(out[1])
   res_fake  = usat8(out[2])

Bounds
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sum
     - Largest magnitude
   * - Embedding
     - 3 x 2^16
   * - Queries, keys, values
     - 8 x 2^18
   * - Scores
     - 4 x 2^18
   * - Attention
     - 2^18 + 9 x 127 x 2048
   * - Hidden half-sum
     - 4 x 2^18
   * - Output half-sum
     - 16 x 2^18 = 2^22

Every sum fits the 24-bit accumulator. The sum of two output half-sums reaches 2^23 when every output weight
is -128 and every tanh output is -2048, one past the 24-bit range, which is why that add is 25 bits wide.

Default tables
--------------

The reference model defines the default table contents, and the testbench loads them through the AHB
slave. The rounding below is half away from zero.

.. code-block:: text

   RECIP[i] = min(65535, round(524288 / (16*i + 8)))                 i = 0..255
   sa       = a as a signed 8-bit value                              a = 0..255
   lo       = round(2047*tanh(16*sa/512))
   hi       = round(2047*tanh((16*sa + 16)/512))
   slope    = min(15, max(0, round((hi - lo)/4)))
   TANH[a]  = (slope << 12) | (lo & 0xFFF)

Weight memory
=============

The eight banks together form one row of 64 weights. Bank b holds slots 0 to 7 of each row, which are
weights 8b to 8b+7, as bytes 0 to 7 of its 64-bit word. Expert set e occupies rows 16e to 16e+15. Lane group
b is fed only by bank b, so a weight never crosses from one bank to another. In the table, "row k" means row
16e+k, and "bank b slot s" means byte s of the word of bank b.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Content
     - Use
   * - 0
     - Bank b slots 0 to 2: ``We[b][0..2]``. Slots 3 to 7: ``Be[0..4][b]``
     - Embedding of group b
   * - 1
     - Bank b slots 0 to 3: ``Be[5..8][b]``. Slots 4 to 7 unused
     - Embedding bias
   * - 2
     - Bank b slot c: ``Wqk[b][c]`` (queries for b = 0 to 3, keys for b = 4 to 7)
     - Slot c at query and key MAC c
   * - 3
     - Bank b slot c: ``Wv[b][c]``
     - Slot c at value MAC c
   * - 4 to 7
     - Row 4+k, bank b slot s: ``Wh[4b + (s mod 4)][4*(s div 4) + k]``
     - Hidden MAC k, lane s of group b
   * - 8
     - Bank b slots 0 to 3: ``Bh[4b..4b+3]``. Bank 0 slots 4 to 6: ``Bo[0..2]``. Rest unused
     - Hidden biases added at the hidden out; output biases copied into the head
   * - 9, 10
     - Flat index i = 64*(row-9) + 8b + s holds ``Wo[i div 32][i mod 32]`` for i < 96. Rest unused
     - Copied into the head weight buffer
   * - 11 to 15
     - Unused, writable and readable
     -

The reference model packs a set of named weights into these rows and writes the AHB write list for them
(``pack_rows`` and ``weight_writes``).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - Instance
     - Macro
     - Count
     - Content
   * - Weight banks 0 to 7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 32 expert sets of 16 rows
   * - ``tanh_a``, ``tanh_b``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2
     - The tanh table, one copy each
   * - ``recip``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - The softmax reciprocal table

Each SRAM has a single port. The weight SRAM clock-to-output is 6.4 ns at the slow corner, so nothing but a
wire may stand between ``A_DOUT`` and the row registers. The table SRAMs take 5.0 ns and are registered at
their outputs. Every SRAM has ``A_DLY`` tied to 1 and ``A_BIST_CLK`` connected to its functional clock. The
SRAMs are not reset. Their contents survive both resets, and a BIST run leaves them all zero.

Schedule
========

Conventions
-----------

A free-running counter in the core domain divides time into intervals of 32 clocks. Its value is the slot,
and it is 0 in the cycle that follows the second ``clk_core`` edge after ``rst_core_n`` rises. A track enters
the engine at the edge that starts slot 29. Offsets count the clocks after launch: offset 0 is the first slot
0 after entry, so entry is at offset -3, and offset k falls in slot k mod 32.

The following rules give every entry of the schedule its exact meaning:

- A value registered at the end of clock k can be used in clock k+1.
- Each lane has a weight and an activation operand register in front of its multiplier. An operand load at
  offset k selects the operands during clock k, and the registers take them at the end of clock k.
- A MAC at offset k multiplies the operand registers during clock k, so its operands were loaded at k-1.
  The product enters the accumulator at the end of clock k.
- An out at offset k applies the layer-boundary function to the accumulator and registers the result at the
  end of clock k. The same lane can start its next MAC in that clock, and the accumulator then loads the new
  product.
- A row read at slot n presents the row address during clock n, and the SRAM captures it at the edge that
  ends clock n. The row register loads ``A_DOUT`` at the edge that ends clock n+1, and operand loads and
  copies use it from clock n+2 until the register is loaded again.

Layers and lanes
----------------

The array has ``LANES`` = 144 lanes in eight groups of 18. Lane (g, l) is lane l of group g, and group g is
fed by bank g. Lanes 0 to 8 of each group are the token lanes and lanes 9 to 17 the query lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 13 11 6 18 38

   * - Layer
     - Operand loads
     - MACs
     - Out
     - Lanes
     - Operands
   * - Embedding
     - -1 to 2
     - 0 to 2
     - 3
     - (g, t), t = 0 to 8
     - Load c at c-1: R0 (row 0) slot c and ``x[t][c]``. Load at 2: the bias from R0 slot 3+t (t < 5) or
       R1 (row 1) slot t-5, added at the out
   * - Queries and keys
     - 4 to 11
     - 5 to 12
     - 13
     - (g, t)
     - Load c at 4+c: R0 (row 2) slot c and ``e[t][c]``. Query o = g for g < 4, key o = g-4 otherwise
   * - Scores
     - 14 to 17
     - 15 to 18
     - 19
     - pair i = 9t+u in (i mod 8, i div 8)
     - Load o at 14+o: ``q[t][o]`` on the weight operand and ``k[u][o]``
   * - Values
     - 18 to 25
     - 19 to 26
     - 27
     - (g, t)
     - Load c at 18+c: R0 (row 3) slot c and ``e[t][c]``
   * - Attention, query t
     - 27, then 28+t to 36+t
     - 28, then 29+t to 37+t
     - 38+t
     - (g, 9+t)
     - Load at 27: a zero weight, so that MAC 28 starts the sum from ``e[t][g] << 7``. Load u at 28+t+u:
       ``p[t][u]`` on the weight operand and ``v[u][g]``
   * - Hidden
     - 50 to 53, and 54 for m < 4
     - 51 to 54
     - 55
     - (g, 9+m), m = 0 to 7
     - Node 4g + (m mod 4), half m div 4. Load k at 50+k: R1 (row 4+k) slot m and
       ``pooled[4*(m div 4) + k]``. Load at 54: ``Bh`` from R1 (row 8) slot m

At the hidden out, lane (g, 9+m) for m < 4 adds the accumulator of its partner (g, 13+m) with the 25-bit
saturating add and applies ``fin`` with the bias that it loaded at 54. The hidden bias goes from R1 straight
into the weight register, so the head keeps no copy of it.

The token lanes share one operand select, one accumulate mode (first MAC or not) and one bias flag, and each
group has its own boundary shift for them. The query lanes share one set of their own, which also selects the
residual start of the attention. Two layers may use one class of lanes in the same clock only where they need
the same setting. In slot 19, for example, the query lanes 9 and 10 take the scores out with ``S_s`` while
the hidden layer starts its first MAC on lanes 9 to 16.

The other units take one track at a time:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Offsets
     - Work
   * - Softmax
     - 20 to 34
     - Query t enters at 20+t, reads ``recip`` at 23+t, and has ``p[t][*]`` registered by the end of 26+t,
       one clock earlier than the first load of query t needs it
   * - Pool
     - 39 to 49
     - Adds ``a[t]`` at 39+t, takes the product with ``INV[n]`` at 48 and registers ``pooled`` at 49
   * - Output bias register
     - 55 to 76
     - ``Bo`` copied from R1 (row 8) at the end of 54 and held until the result register loads
   * - Head weight buffer
     - 56 to 73
     - Rows 9 and 10 copied from R1 at the ends of 55 and 56, ``Wo`` held until the last head operand load
   * - ``tanh_a``, ``tanh_b``
     - 56 to 71
     - Nodes 2k and 2k+1 read at 56+k. The entries are registered at 57+k, and ``y[2k]`` and ``y[2k+1]`` with
       their six weights at 58+k
   * - Head MACs
     - 59 to 74
     - MAC k: ``A[o]`` takes ``y[2k]`` and ``B[o]`` takes ``y[2k+1]``
   * - Head rounding
     - 75, 76
     - Sum of the half-sums and the shift at 75, then bias, rounding and saturation into the result register
   * - Result register
     - 76
     - Loaded at the end of offset 76, with ``res_valid`` high in the next cycle

Row reads
---------

A track needs 11 row reads, all in its own expert set. Each bank has exactly two row registers, and the
single SRAM port serves one read a slot.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 58

   * - Slot
     - Offset
     - Row
     - Register
     - Used
   * - 29
     - -3
     - 0
     - R0
     - Embedding operand loads -1 to 1 and bias load 2
   * - 30
     - -2
     - 1
     - R1
     - Embedding bias load 2
   * - 2
     - 2
     - 2
     - R0
     - Query and key operand loads 4 to 11
   * - 12
     - 12
     - 3
     - R0
     - Value operand loads 18 to 25
   * - 16 to 19
     - 48 to 51
     - 4 to 7
     - R1
     - Hidden operand loads 50 to 53, one row each
   * - 20
     - 52
     - 8
     - R1
     - Hidden bias load and copy of ``Bo`` at 54
   * - 21, 22
     - 53, 54
     - 9, 10
     - R1
     - Copied into the head weight buffer at 55 and 56

R0 holds row 0 in slots 31 to 2, row 2 in slots 4 to 11 and row 3 in slots 14 to 25. R1 holds row 1 in slots
0 to 2 and rows 4 to 10 in slots 18 to 24, one slot each. The row port is idle in the other 21 slots.
Accesses from the registers reach the weight SRAMs only while the engine is not busy, and never meet a row
read.

Slot table
----------

With a track entering every interval, three tracks share each slot, at offsets o, o+32 and o+64, and the
next track is already reading its first rows at offsets -3 to -1. The table below lists what each slot holds
in that steady state, with the offset of each item in parentheses. "Lanes" counts the lanes that load
operands, multiply or hold a sum in the slot, and "Group" is the largest count in any one group. It is
generated by ``python3 model/schedule.py --rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 7 40 16 24

   * - Slot
     - Lanes
     - Group
     - Lane work (offset)
     - Row read (offset)
     - Units (offset)
   * - 0
     - 144
     - 18
     - embedding operands (0), embedding MAC (0), attention q0-q4 operands (32), attention q0-q3 MAC (32)
     - none
     - tanh_a and tanh_b (64), head MACs (64)
   * - 1
     - 144
     - 18
     - embedding operands (1), embedding MAC (1), attention q0-q5 operands (33), attention q0-q4 MAC (33)
     - none
     - tanh_a and tanh_b (65), head MACs (65)
   * - 2
     - 144
     - 18
     - embedding bias (2), embedding MAC (2), attention q0-q6 operands (34), attention q0-q5 MAC (34)
     - row 2 to R0 (2)
     - tanh_a and tanh_b (66), head MACs (66)
   * - 3
     - 144
     - 18
     - embedding out (3), attention q0-q7 operands (35), attention q0-q6 MAC (35)
     - none
     - tanh_a and tanh_b (67), head MACs (67)
   * - 4
     - 144
     - 18
     - queries/keys operands (4), attention q0-q8 operands (36), attention q0-q7 MAC (36)
     - none
     - tanh_a and tanh_b (68), head MACs (68)
   * - 5
     - 144
     - 18
     - queries/keys operands (5), queries/keys MAC (5), attention q1-q8 operands (37), attention q0-q8 MAC (37)
     - none
     - tanh_a and tanh_b (69), head MACs (69)
   * - 6
     - 144
     - 18
     - queries/keys operands (6), queries/keys MAC (6), attention q2-q8 operands (38), attention q1-q8 MAC (38), attention q0 out (38)
     - none
     - tanh_a and tanh_b (70), head MACs (70)
   * - 7
     - 136
     - 17
     - queries/keys operands (7), queries/keys MAC (7), attention q3-q8 operands (39), attention q2-q8 MAC (39), attention q1 out (39)
     - none
     - pool (39), tanh_a and tanh_b (71), head MACs (71)
   * - 8
     - 128
     - 16
     - queries/keys operands (8), queries/keys MAC (8), attention q4-q8 operands (40), attention q3-q8 MAC (40), attention q2 out (40)
     - none
     - pool (40), head MACs (72)
   * - 9
     - 120
     - 15
     - queries/keys operands (9), queries/keys MAC (9), attention q5-q8 operands (41), attention q4-q8 MAC (41), attention q3 out (41)
     - none
     - pool (41), head MACs (73)
   * - 10
     - 112
     - 14
     - queries/keys operands (10), queries/keys MAC (10), attention q6-q8 operands (42), attention q5-q8 MAC (42), attention q4 out (42)
     - none
     - pool (42), head MACs (74)
   * - 11
     - 104
     - 13
     - queries/keys operands (11), queries/keys MAC (11), attention q7-q8 operands (43), attention q6-q8 MAC (43), attention q5 out (43)
     - none
     - pool (43), head rounding (75)
   * - 12
     - 96
     - 12
     - queries/keys MAC (12), attention q8 operands (44), attention q7-q8 MAC (44), attention q6 out (44)
     - row 3 to R0 (12)
     - pool (44), head rounding (76), result register (76)
   * - 13
     - 88
     - 11
     - queries/keys out (13), attention q8 MAC (45), attention q7 out (45)
     - none
     - pool (45)
   * - 14
     - 89
     - 12
     - scores operands (14), attention q8 out (46)
     - none
     - pool (46)
   * - 15
     - 81
     - 11
     - scores operands (15), scores MAC (15)
     - none
     - pool (47)
   * - 16
     - 81
     - 11
     - scores operands (16), scores MAC (16)
     - row 4 to R1 (48)
     - pool (48)
   * - 17
     - 81
     - 11
     - scores operands (17), scores MAC (17)
     - row 5 to R1 (49)
     - pool (49)
   * - 18
     - 136
     - 17
     - values operands (18), scores MAC (18), hidden operands (50)
     - row 6 to R1 (50)
     - none
   * - 19
     - 136
     - 17
     - values operands (19), values MAC (19), scores out (19), hidden operands (51), hidden MAC (51)
     - row 7 to R1 (51)
     - none
   * - 20
     - 136
     - 17
     - values operands (20), values MAC (20), hidden operands (52), hidden MAC (52)
     - row 8 to R1 (52)
     - softmax (20)
   * - 21
     - 136
     - 17
     - values operands (21), values MAC (21), hidden operands (53), hidden MAC (53)
     - row 9 to R1 (53)
     - softmax (21)
   * - 22
     - 136
     - 17
     - values operands (22), values MAC (22), hidden bias (54), hidden MAC (54)
     - row 10 to R1 (54)
     - softmax (22)
   * - 23
     - 136
     - 17
     - values operands (23), values MAC (23), hidden out (55)
     - none
     - softmax (23), recip (23)
   * - 24
     - 72
     - 9
     - values operands (24), values MAC (24)
     - none
     - softmax (24), recip (24), tanh_a and tanh_b (56)
   * - 25
     - 72
     - 9
     - values operands (25), values MAC (25)
     - none
     - softmax (25), recip (25), tanh_a and tanh_b (57)
   * - 26
     - 72
     - 9
     - values MAC (26)
     - none
     - softmax (26), recip (26), tanh_a and tanh_b (58)
   * - 27
     - 144
     - 18
     - attention q0-q8 zero weight (27), values out (27)
     - none
     - softmax (27), recip (27), tanh_a and tanh_b (59), head MACs (59)
   * - 28
     - 72
     - 9
     - attention q0 operands (28), attention q0-q8 residual (28)
     - none
     - softmax (28), recip (28), tanh_a and tanh_b (60), head MACs (60)
   * - 29
     - 72
     - 9
     - attention q0-q1 operands (29), attention q0 MAC (29)
     - row 0 to R0 (-3)
     - track entry (-3), recip (29), tanh_a and tanh_b (61), head MACs (61)
   * - 30
     - 72
     - 9
     - attention q0-q2 operands (30), attention q0-q1 MAC (30)
     - row 1 to R1 (-2)
     - recip (30), tanh_a and tanh_b (62), head MACs (62)
   * - 31
     - 144
     - 18
     - embedding operands (-1), attention q0-q3 operands (31), attention q0-q2 MAC (31)
     - none
     - recip (31), tanh_a and tanh_b (63), head MACs (63)

Schedule check
--------------

``python3 model/schedule.py`` holds the schedule as data, expands it over three tracks in flight, and exits
with 1 if any of the following rules is broken:

- In no slot are a lane's operand registers, a lane's accumulator, the row port, a row register, the
  softmax unit, a store, the head buffers or MACs, or a table claimed twice. Operand registers are claimed in
  the clock in which they load, an accumulator from the clock after its first MAC to its out, and a row
  register from the clock after it loads to the last use of its row.
- In no slot do two layers need different settings of the operand select, accumulate mode or boundary
  function of one class of lanes.
- Every lane lies inside its group, which has ``LANES``/8 lanes, and ``LANES`` is a multiple of 8 from 48 to
  160.
- Every row is used no earlier than two clocks after its read.
- Every value is registered before the clock that uses it.
- No more than three tracks are in flight.

``--move LAYER=CLOCKS`` shifts one layer before the check, and ``--lanes N`` checks the same table at another
lane count. Each of the following exits with 1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Conflict
   * - ``--move values=-4``
     - The values meet the scores on the token lanes in slots 14 to 19, in 288 operand claims, 288
       accumulator claims and the operand select of slots 14 to 17
   * - ``--move hidden=-4``
     - The hidden layer meets the scores on the operand select of the query lanes, and rows 4 to 8 are used
       before their registers hold them
   * - ``--move softmax=2``
     - ``p[t][*]`` is registered only at the end of 28+t, the clock in which query t loads it
   * - ``--lanes 128``
     - The attention and hidden lanes 16 and 17 fall outside their groups

Lane count
----------

The interval is 32 clocks for every value of ``LANES``, because the trigger frame fixes it. ``LANES`` is the
smallest value at which the schedule closes. Slots 0 to 6, 27 and 31 need all 144 lanes, 18 in every group.
In each of them the token lanes carry the embedding, queries and keys or values, and the query lanes carry
the attention of the same track or of the track before it. So ``LANES`` = 144. Slots 7 and 18 to 23 need
136. The lanes are busy for 3,660 of the 4,608 lane-clocks of an interval.

Input stage and drop rule
=========================

A track sampled at ``clk_core`` edge n is accepted when all of the following hold at that edge:

- ``CTRL.enable`` is 1.
- ``bist_en`` was 0 at edge n-1 (the input stage samples it through a register).
- The capture register is free.

Otherwise the track is dropped and DROP_COUNT counts it. An accepted track holds the capture register in the
four cycles that follow edge n, and the capture register is free again at edge n+4. At edge n+4 the track
moves to the launch register if that register is empty or is emptied at the same edge by an engine entry.
Otherwise it is dropped there and counted. A track that arrives 1 to 3 clocks after an accepted one is
therefore dropped, and so is a track that leaves preprocessing while the launch register still holds one that
has not entered.

At the edge that starts slot 29 a full launch register moves into the engine. The entry does not need the
enable, so clearing ``CTRL.enable`` stops the acceptance of new tracks while every accepted track still runs
to its result.

Tracks that arrive 32 or more clocks apart are never dropped. The launch register is emptied at least once in
every 32 clocks, so a track that reaches it at edge m has left by edge m+32 at the latest, and the next track
cannot reach it before that edge.

The engine is busy while any of these holds:

- ``CTRL.enable`` is 1.
- The capture register is full.
- The launch register is full.
- A track is in the engine, from its entry to the edge that loads its result.

While busy, writes to the weights, tables, THRESH and SHIFTS are refused (design review, R3), so a track
always runs with one set of weights and settings.

Latency and throughput
======================

Latency is counted in ``clk_core`` edges, from the edge that samples the track to the edge that loads its
result register and raises ``res_valid``. It has four parts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Clocks
   * - Capture and preprocessing
     - 4
   * - Wait in the launch register for the edge that starts slot 29
     - 1 to 32
   * - Entry to offset 0 (slots 29 to 31)
     - 3
   * - Offset 0 to the end of offset 76
     - 77
   * - Total
     - 85 to 116 (limit 120)

Let s be the slot of the cycle that follows the sampling edge. The launch register loads at the edge that
starts slot s+4, and the wait is ``w = (25 - s) mod 32``, or 32 where that gives 0. The latency is
``84 + w``, so a track sampled at the edge that starts slot 24 has the shortest latency (85) and one sampled
at the edge that starts slot 25 the longest (116). That leaves a margin of 4 clocks against the limit of 120.

The 77 clocks from offset 0 follow from the schedule. Each step starts in the clock after its input is
registered or its lanes become free: the embedding out at 3, the query and key out at 13, the scores out at
19, the values out at 27, the last attention out at 46, the pooled vector at 49, the hidden out at 55, the
last head MAC at 74 and the result register at 76. Only the softmax has a clock to spare.

One track enters the engine in every interval, so the sustained rate is one track every 32 clocks (eight
trigger frames). Tracks arriving every 32 clocks give one result every 32 clocks at any arrival phase.

Registers
=========

The AHB slave decodes a 64 KB window. Bits, reset values and the response to each access are specified in the
*nnt_slice interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Address
     - Name
     - Content
   * - 0x0000 to 0x7FFF
     - Weights
     - Two 32-bit words for each 64-bit bank word
   * - 0x8000 to 0x8BFF
     - Tables
     - ``tanh_a``, ``tanh_b`` and ``recip``, one entry a word
   * - 0xC000
     - CTRL
     - Enable
   * - 0xC004
     - STATUS
     - Busy and its parts, BIST result
   * - 0xC008
     - THRESH
     - Curvature thresholds T0 to T2
   * - 0xC00C
     - SHIFTS
     - Shift amounts of the seven layer boundaries
   * - 0xC010 to 0xC018
     - TRACK_COUNT, DROP_COUNT, ERROR_COUNT
     - Results produced, tracks dropped, ERROR responses

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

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
     - 20 ns, asynchronous
     - AHB slave and its side of the crossing
   * - ``clk_scan``
     - both clock ports
     - 40 ns
     - Scan shift and capture

All state that the network reads lives in the core domain. The AHB side forwards each access through an
asynchronous FIFO with Gray-coded pointers and takes the response back through a second one.

Both resets are active low, asserted asynchronously and released through ``nnt_reset_sync``, two flops in
the domain of the reset. The logic of a domain leaves reset just after the second edge of its clock that
follows the rise of its reset port, so the third edge is the first at which it acts.

- ``rst_core_n`` clears the core domain: the input stage, the engine and the tracks in it, the slot counter,
  the registers, the counters and the result outputs.
- ``rst_ahb_n`` clears the AHB slave. A transfer in progress is abandoned and ``ahb_hreadyout`` is high.
- Either reset empties both bridge FIFOs. Each side of the bridge takes ``rst_core_n & rst_ahb_n`` through an
  ``nnt_reset_edge`` on its own clock. The request sequencer of the register file belongs to the core side.
- The AHB side sees the core reset through the copy of the bus side of the bridge. While it shows the bridge
  in reset, the AHB side answers every transfer with ERROR itself and pushes nothing into the request FIFO.
- Every flop whose output reaches an SRAM pin without a register takes ``rst_core_n`` through an
  ``nnt_reset_edge`` on ``clk_core``. The table below lists them.

An ``nnt_reset_edge`` is a two-flop chain whose first flop the reset clears at once, while the second has no
clear. Its output asserts just after the first edge of its clock that follows the fall of the reset port and
releases just after the second edge that follows the rise, so the logic behind it never sees a reset between
two edges of its clock. A reset of one domain therefore never changes the other domain's state between its
clock edges, and an SRAM write that has reached the pins always ends whole, in the addressed word only. A
side of the bridge clears its pointers just after an edge, and the other side's pointer synchronizer shows
that two of its own edges later at the earliest, while the other side's copy has asserted one edge after the
reset pin fell. Neither side therefore acts on the pointers of a side in reset. The scan bypass of each copy
is an instance of the kit's ``sg13g2_mux2_1``, so that synthesis keeps the raw reset behind the select.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Flops on the ``clk_core`` reset copy
     - SRAM pins that they drive
   * - ``nnt_mem_port``
     - Request stage (``access1``, ``write1``, ``table1``, ``addr1``, ``wdata1``)
     - Every functional pin of the eleven SRAMs for bus accesses
   * - ``nnt_bist``
     - Address walk (``state``, ``element``, ``phase``, ``address``)
     - Every BIST pin of the eleven SRAMs except ``A_BIST_EN``
   * - ``nnt_sequencer``
     - ``row_read``, ``row_addr``
     - ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the weight SRAMs
   * - ``nnt_sequencer``
     - ``tanh_read``, ``tanh_pair``
     - ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the tanh tables
   * - ``nnt_head``
     - The 32 ``hidden`` registers
     - ``A_ADDR`` of the tanh tables (bits 11 to 4)
   * - ``nnt_softmax``
     - ``valid4``, ``weight4``
     - ``A_MEN``, ``A_REN`` and ``A_ADDR`` of the reciprocal table (through the row sum)

``A_BIST_EN`` is the ``bist_en`` port itself and ``A_DLY`` is tied to 1. Every other SRAM pin is a constant or
a function of these flops alone.

Either reset must stay low for at least 60 ns, three ``clk_ahb`` periods. Every reset reaches a flop either at
its clear pin or through the first flop of an ``nnt_reset_edge``, so no pulse is lost. The length is set by the
memory port. After an AHB reset of 60 ns the core side of the bridge stays in reset for at least seven
``clk_core`` cycles, longer than the four-cycle pipeline of the memory port, so an access that was in flight
has ended before the next request can reach the register file. Both clocks must run while a reset is asserted
and while it is released, because the bridge and the SRAM ports see it only at clock edges. What a port
sees around each reset is specified in the *nnt_slice interface*, section Resets.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Mode
     - Pins
     - Clocks
   * - Functional
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_en`` = 0
     - ``clk_core``, ``clk_ahb``
   * - Scan shift
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``clk_scan`` on both clock ports
   * - Scan capture
     - ``scan_mode`` = 1, ``scan_en`` = 0
     - ``clk_scan`` on both clock ports
   * - SRAM BIST
     - ``bist_en`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     - ``clk_core``, ``clk_ahb``

``scan_mode`` and ``bist_en`` are static. Change ``bist_en`` only while the core is in reset, or while STATUS
shows it idle and no weight or table access is in progress, because the SRAM ports pass to the BIST at once.

Scan
====

The design is full scan with 16 chains, which are inserted by the flow. The RTL declares ``scan_in[15:0]``
and ``scan_out[15:0]`` and ties ``scan_out`` to 0 until the chains are stitched. In ``scan_mode`` the reset
synchronizers and every ``nnt_reset_edge`` are bypassed, so each domain's reset follows its port, and every
clock gate is held open by ``scan_en`` on its test enable. The bridge, and with it the AHB side's view of the
core reset, then follows ``rst_core_n & rst_ahb_n`` straight from the pins.

The chains follow these rules:

- The 16 chains are balanced, so their lengths differ by at most one flop.
- Flops are grouped by clock port. The flops of ``clk_core`` and of ``clk_ahb`` form separate stretches of a
  chain, and a lock-up latch is placed at each change of clock port within a chain, because the two ports
  have their own trees and their skew is not balanced in scan.
- No chain ends on the first stage of a synchronizer.
- The chains are stitched in placement order.

- Each chain ends on a flop with a reset, so that ``scan_out`` is known after reset in functional mode.

The tester shifts at 25 MHz, with one 40 ns clock on both clock ports. It changes its inputs 5 to 10 ns
after the rising edge and strobes ``scan_out`` and the other outputs 10 ns before the next one. In capture
the tester pulses ``clk_core`` and ``clk_ahb`` one after the other, never together, so that no path between
the two domains captures in the same pulse as it launches. The tester changes ``rst_core_n`` and
``rst_ahb_n`` only while the scan clocks stand still. The constraints of the scan modes therefore give
each port its own scan clock and bound the paths between them as crossings.
The scan capture constraints bound the flight of ``scan_en`` to every ``SCE`` pin to one core period.

Clock gating
============

Each lane group has one coarse clock gate at the root of its clock subtree. Inside, one fine gate serves each
register group of a lane (accumulator, operands), and the act store, softmax, head and input stage have fine
gates of their own. No path from the clock port to a flop crosses more than two gates. The coarse gate of a
group is open in the slots where any of its lanes has a MAC or an out. The fine gates follow the lane enables
of the schedule, so lanes of tokens without a hit hold their operands. At least 90% of the flops sit behind a
gate, and the design aims at 95%, because the ungated flops alone come near the idle power limit.

Every gate is an ``nnt_clock_gate``, which instantiates ``sg13g2_slgcp_1`` with ``GATE`` from the enable and
``SCE`` from ``scan_en``.

SRAM BIST
=========

With ``bist_en`` = 1, ``nnt_bist`` takes the BIST ports of all eleven SRAMs (``A_BIST_EN`` = ``bist_en``). A
rising edge of ``bist_start``, which is asynchronous and synchronized by two flops, starts a March C- on all
SRAMs in parallel at ``clk_core``:

.. code-block:: text

   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0

The data backgrounds are all zeros and all ones, with full bit masks. A run makes ten accesses for each word
of the 512-word SRAMs, 5,120 clocks or about 40 us, and ``bist_done`` rises within 6,000 ``clk_core`` cycles
of the edge that samples ``bist_start`` high. ``bist_done`` is low while a run is in progress and high when it
ends. ``bist_fail`` is high at the end if any read did not match. Both hold until the edge at which the next
run begins, and a core reset clears both. A start while ``bist_en`` = 0 or while a run is in progress is
ignored. Both bits also appear in STATUS. A run
leaves every SRAM all zero, so reload the weights and tables after it.

An edge counts only if the synchronizer has sampled ``bist_start`` low at an edge at which the core domain
acts, that is at the third ``clk_core`` edge after ``rst_core_n`` rises or later, and then samples it high.
The synchronizer and the edge detector reset high, so a core reset reads as a high level on ``bist_start``.
Two cases show the rule (release 1.1; in release 1.0 the detector reset low, and the first case started a
run):

- ``bist_en`` = 1 and ``bist_start`` held high while ``rst_core_n`` is pulsed low for its minimum length: no
  run starts. ``bist_start`` must fall and rise again.
- ``bist_start`` low at the third ``clk_core`` edge after ``rst_core_n`` rises and high from the fourth, a
  rising edge in the first cycle after the core reset ends: a run starts.

The run begins at the second ``clk_core`` edge after the edge that samples ``bist_start`` high.

Reference model and vectors
===========================

The model in ``model/`` uses the Python standard library only.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 model/gen_vectors.py``
     - Writes the vector sets into ``tests/cases``
   * - ``python3 model/schedule.py``
     - Checks the schedule and prints the lanes in use in each slot
   * - ``python3 model/test_model.py``
     - Checks the integer functions, the full-scale case, the vector files and the schedule check
   * - ``python3 model/nnt_model.py tests/cases/SET INDEX``
     - Prints every intermediate value of one track, with the SHIFTS value of ``cfg.hex`` (for the sweep
       sets, that of the first group)

Each set is a folder with four files for ``$readmemh``, and the shift sweep sets have a fifth. Each file
starts with a ``//`` comment line.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``mem.hex``
     - One AHB write a line, 12 hex digits ``{addr[15:0], data[31:0]}``, ending with ``FFFFFFFFFFFF``. It loads
       the three tables (768 words) and the expert sets that the set uses (256 words each).
   * - ``cfg.hex``
     - Two lines of 8 hex digits, the THRESH value and the SHIFTS value
   * - ``tracks.hex``
     - One track a line, 42 hex digits, ``trk_data[167:0]``
   * - ``expect.hex``
     - One result a line in track order, 11 hex digits ``{id[6:0], expert[4:0], z[11:0], theta[9:0],
       fake[7:0]}``, with the ID in bits 41 to 35
   * - ``shifts.hex``
     - Sweep sets only. One SHIFTS value a line, 8 hex digits, for the track of the same line. The testbench
       writes it while the slice is idle, before the group of tracks that uses it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 56

   * - Set
     - Tracks
     - Expert sets
     - Content
   * - ``workload``
     - 64
     - 0 to 3
     - Every superlayer hit, segments near the track crossing, default settings
   * - ``partial``
     - 64
     - 16 to 23
     - Each superlayer missing with probability 0.24, kept where an axial one and at most one stereo one is
       missing. 1.98 superlayers are missing on average.
   * - ``edge``
     - 53
     - 0 to 3, 16, 20, 28, 31
     - No-hit and one-hit tracks, 2 to 8 hits, curvature at both sides of each threshold, extreme inputs,
       weights at the ends of their range, and the full-scale output at both signs
   * - ``random``
     - 64
     - 5, 8, 14, 20, 25, 26, 27, 31
     - Mixed hit patterns and inputs, THRESH = 0x00803C0C and SHIFTS = 0x09658785
   * - ``shifts_a``, ``shifts_b``
     - 128 each
     - four sets
     - Together every shift amount 0 to 15 of every layer setting, with sums that fit 13 bits, overflow by
       one bit and overflow further, at both signs, in the token lanes and the hidden lanes. THRESH =
       0x00090502.

Track IDs are unique within a set. The full-scale tracks of ``edge`` use expert set 3, whose embedding
weights are 127, hidden weights -128 and output weights -128. The set's tanh table has its two end entries
set to exactly 2047 (entry 0x7F) and -2048 (entry 0x80) with slope 0. Positive inputs then give every tanh
output -2048, output sums of 2^23, and results z = 2047, theta = 511, fake = 255. Negative inputs give
z = -2048, theta = -512, fake = 0.

Floorplan
=========

Outline
-------

The outline is the die, a rectangle 1.6 times as wide (west to east) as it is high, because chip
integration places the block in a slot of that ratio. Its area is fixed at RTL freeze so that the standard
cells of the scan-inserted netlist, before the clock tree and repair, fill 62% of the core less the macro
footprints, their halos and the blocked channels between them. Every macro has a halo of 20 um on each side,
clipped at the core edge. The core is inset on the row grid by four rows (15.12 um) at the north and south
edges, and by whatever the west and east margins need to bring the die to 1.6:1 on the 0.48 um track grid.
The die area must lie between 6.04 and 6.13 mm2 and its ratio between 1.595 and 1.605.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Each
     - Total
   * - Weight bank, 784.48 x 191.34 um
     - 0.1501 mm2
     - 1.2008 mm2
   * - Table SRAM, 236.80 x 118.78 um
     - 0.0281 mm2
     - 0.0844 mm2
   * - Halos inside the core (20 um, clipped at the core edge)
     -
     - 0.2305 mm2
   * - Blocked channels beyond the halos
     -
     - 0.1426 mm2
   * - Keep-out inside the core
     -
     - 1.6583 mm2

The core area is therefore the standard-cell area divided by 0.62, plus 1.658 mm2. The halos and channels
depend on where the macros land, so the floorplan stage repeats the sum until it settles.

Macros
------

- North row: banks 0 to 2 in orientation R0 (pins facing south) on the north core edge, with channels of at
  least 60 um.
- South row: banks 5 to 7 in orientation MX (pins facing north) on the south core edge, with two windows of
  at least 200 um for the south pins.
- East pair: banks 3 (MX) and 4 (R0) back to back at mid-height on the east edge, pins facing north and
  south.
- Table SRAMs in the middle band, pins toward the softmax and head logic.
- Soft blockages cover every channel narrower than 120 um between macros in a row, and the channels of the
  middle band between the reciprocal table, the tanh pair and the east pair.

Row registers and weight selects sit at the pin edge of their bank, and the lane groups fill the middle band
between the rows. The north row needs 2,473.44 um of width (three banks and two 60 um channels). The south
row needs about 2,834 um, three banks and two pin windows of at least 200 um clear of the halos. The frozen
core is 3,068.16 um wide, so the south windows are 316.96 and 317.44 um wide between the halos, and
595.04 um of the north edge remain east of the north row. The middle band between the halos of the north
and south rows is 1,496.12 um high, and the east pair takes 430.24 um of it at mid-height with its halos.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``trk_valid``, ``trk_data``
     - 169, about 8.9 um apart over the 1,496 um between the north and south rows
   * - East
     - ``res_*``
     - 43
   * - South
     - AHB, clocks, resets, scan and BIST
     - 132, in the two south windows (317 um each) at about 3 um
   * - North
     - none, kept clear for the neighboring slice
     - 0

Power grid
----------

The grid uses Metal1 rails along the rows, Metal5 straps and TopMetal1 straps, with the block's supply pins
on TopMetal1. The Metal5 straps cross the Metal4 supply pins of every SRAM. TopMetal2 carries nothing, and
signals are routed on Metal1 to Metal5. The static drop limit is 3% per rail for this partition, and the
design aims at 2% so that the top-level grid keeps some room.

Clocking budget
===============

The ``clk_core`` insertion delay is at most 3.0 ns (aim 2.7 ns) with a skew of at most 0.6 ns, measured at
every register and at all 22 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``). The clock enters in a south
window.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - Result register to east pin
     - 7.86 - 3.9 (output delay) - 0.24 (uncertainty) = 3.72 ns for insertion, clock-to-output and the output
       buffer. At 3.0 ns of insertion about 0.1 ns remains, so the result registers must see the clock at
       2.7 ns or earlier.
   * - West pin to input register
     - 7.86 - 3.1 - 0.24 = 4.52 ns plus the insertion delay. The input delay can be 0 at the fast corner, so
       the 169 track inputs need hold padding of about the fast-corner insertion delay.
   * - SRAM to row register
     - 6.4 ns clock-to-output leaves about 0.5 ns of slack with balanced clocks, so the tree must not clock
       the row registers earlier than ``A_CLK``.
   * - AHB ports
     - 9 ns of the 20 ns ``clk_ahb`` period
   * - SRAM inputs
     - About 0.6 ns of hold padding at the slow corner on about 1,300 pins, placed on the shared nets ahead of
       their fan-out

Transition limits
-----------------

Every pin of the block must meet the transition limits below, in every mode at both corners. The slew is read
as the timer reports it at the pin. The Liberty models' own limits stay in force where they are tighter.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Pins
     - Limit
     - Reason
   * - Data: every pin outside the clock network, ports included
     - 0.50 ns
     - The SRAM input tables end at 0.5952 ns at the slow corner, and the 0.095 ns between the two leaves room
       for the capacitance that fill and later changes add. The limit also stays under 0.516 ns, the second
       point of the standard cells' setup, hold, recovery and removal tables, so these checks are interpolated
       in the first step of their tables. It is 6.4% of the 7.86 ns period.
   * - Clock: every pin of the clock network, from the port to the register and SRAM clock pins
     - 0.22 ns
     - Sign-off holds clock-pin slew to 150 ps at the typical corner, which the flow does not time. For
       transitions of 0.1 to 0.4 ns at the slow corner, the clock buffers (``sg13g2_buf_2`` to
       ``sg13g2_buf_16``) and the clock gates are 1.50 to 1.65 times slower there than at the typical corner,
       so 150 ps corresponds to 0.225 ns. The limit is rounded down because the wires' share of a slew grows
       by only about 12% from the typical to the slow corner.

The standard-cell models are characterised for input transitions from 0.0186 to 2.5074 ns, and their
``max_transition`` of 2.5074 ns is the end of that range. That is a third of the period and is no design
target. The SRAM models end at 0.5952 ns at the slow corner and at 0.38 ns at the fast corner on every input
but the static ``A_DLY`` and ``A_BIST_EN`` (1 ns), again equal to their ``max_transition``. The 0.38 ns
therefore stays the limit of those inputs at the fast corner. Note that the SRAM models measure a transition
between 30% and 70% of the supply with a slew derate of 0.5, and the standard-cell models between 20% and 80%.
The timer therefore shows a standard-cell edge 4/3 as long at an SRAM pin, and both limits hold at the SRAM
pins in the SRAM's measure.

From release 2.0 the constraints of every mode set these limits as ``set_max_transition`` (0.50 ns on the
design and 0.22 ns with ``-clock_path`` on every clock), so that placement, the clock tree and repair build to
them and sign-off's electrical check holds the layout to them. The flow repairs data slews to 80% of the
limit, which leaves room for what routing, extraction and the metal fill add. ``make slew-report`` also
times the final stage with its extracted parasitics in each mode at both corners, lists the worst data and
clock transition with their pins, and fails on any pin over a limit.

Sizes and margins
=================

The planned size is corrected from the first synthesis at ``LANES`` = 144. The plan expected about 130,000
cells against the earlier estimate of 105,000. Synthesis of the full slice gives 179,746 cells (run place-2 of
the run records, RTL commit 6d60449), of which the 144 lanes take about 115,000, or about 800 each. The
planned size is therefore 180,000 cells, within the 210,000 that the sign-off limits allow. The outline that
62% utilization gives still leaves 1.03 mm2 to the 7 mm2 limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan
     - First synthesis
   * - Cells
     - about 130,000
     - 179,746 (176,158 without buffers and ties)
   * - Standard-cell area
     - about 2.4 mm2
     - 2.352 mm2 (2.617 mm2 with scan flops and the scan-enable tree)
   * - Core, 1.6:1
     - 3,020 x 1,888 um
     - 3,032 x 1,898 um
   * - Die
     - 5.90 mm2
     - 5.97 mm2 (3,072 x 1,943 um)
   * - Margin to the 7 mm2 die limit
     - 1.10 mm2
     - 1.03 mm2
   * - Flops, and flops in a scan chain
     -
     - 15,930, all in the 16 chains (995 or 996 a chain)

Outline at RTL freeze
=====================

The RTL is frozen from commit 8a971c9, the last change to the RTL sources. Later changes to the RTL need a
reason from a sign-off report, a review finding or a failing test, and they are placed into the outline below.

The floorplan stage of the layout flow derives the outline from the synthesized netlist of the frozen RTL,
with the scan flops and the scan-enable tree added. The core width is the square root of 1.6 times the area
that the standard cells need at 62% plus the keep-out, rounded up to the 0.48 um site. The core height is
the width over 1.6, rounded up to the 3.78 um row. The keep-out depends on where the macros land, so the
derivation is repeated until it settles. The core is then inset by four rows at the north and south edges,
and the west and east margins bring the die to 1.6:1 on the 0.48 um track grid. The layout flow keeps the
core fixed from here on and reports the utilization of each later netlist against it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells of the synthesized netlist
     - 180,365 cells, 2,354,968 um2
   * - Scan flop swap (15,931 flops) and scan-enable tree (2,278 buffers)
     - 231,242 um2 and 33,066 um2
   * - Standard-cell area of the scan-inserted netlist
     - 2,619,275 um2
   * - Macros, halos and blocked channels inside the core
     - 1,658,272 um2
   * - Core width x height
     - 3,068.16 x 1,920.24 um (5,891,603 um2, ratio 1.598)
   * - Margins, north and south, west and east
     - 15.12 um, 26.40 um
   * - Die width x height
     - 3,120.96 x 1,950.48 um (6.087 mm2, ratio 1.600)
   * - Utilization over the core less keep-out
     - 2,619,275 / 4,233,331 um2 = 61.9%

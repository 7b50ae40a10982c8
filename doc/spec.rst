========================
Sacele-CSI specification
========================

Sacele-CSI is the Type II precoder search engine of a 5G NR handset modem.
For every report it takes sixteen subbands of channel estimates, each a 4x32
matrix of receive antennas by CSI-RS ports, and finds the two strongest right
singular vectors of each subband with one-sided Hestenes Jacobi rotations. It
projects both vectors onto the 4x oversampled 2D DFT beam grid, accumulates the
wideband beam power, selects an orthogonal beam group and four beams, and
quantizes the subband coefficients on those beams to the Type II codebook
(3-bit wideband amplitude, 1-bit subband amplitude, 8PSK phase). The report of
rank 1 and rank 2 leaves on a 32-bit valid/ready port to the UCI encoder.

The block is built in ASAP7 for 1.0 GHz. One hardened tile, ``csi_tile``,
is placed eight times under the top level ``csi_top``. Each tile owns two
subbands and does the Jacobi sweeps, the normalization and the projection. The
top holds every SRAM, loads the tiles, and does the wideband accumulation,
selection, quantization and report framing. Every result is defined as exact
integer arithmetic in section Arithmetic, and the NumPy reference model
(``model/csi_model.py``) and the RTL match it bit for bit. The ports, registers
and word formats are given in *Sacele-CSI ports and registers*.


Levels and clocks
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top level
     - ``csi_top``
   * - Hardened partition
     - ``csi_tile``, instances ``u_tile_0`` to ``u_tile_7``, all R0, no
       parameter override at the instance
   * - Core clock ``clk``
     - 1.0 ns at both levels
   * - AXI clock ``axi_aclk``
     - 2.0 ns, top only, rising edge on every second ``clk`` rising edge
   * - Core reset ``rst_n``
     - active low, synchronous to ``clk``
   * - AXI reset ``axi_aresetn``
     - active low, synchronous to ``axi_aclk``
   * - Modes
     - ``func``, and ``shift`` (every clock at 10 ns, ``scan_en`` = 1)
   * - Complex multipliers
     - ``CMUL_COUNT`` of ``csi_tile``, 1 by default
       (``csi_tile_pkg::TILE_CMUL_COUNT``), 1 to 3 allowed
   * - Timing corners
     - SS (0.63 V, 100 C) and FF
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Input and output delays
     - 400 ps on ``ch_``, 550 ps on ``rpt_``, 900 ps on ``s_axi_``

Both clocks come from one PLL outside the block, so the constraints time them
together and no crossing is asynchronous. A signal that crosses between the
two domains is either a level or a toggle that holds for at least one
``axi_aclk`` cycle, because a one-cycle core pulse can fall between two AXI
edges. While either reset is asserted, the receiving copy of every toggle
follows the sending one, so a reset of one domain alone creates or loses no
event.

Every flip-flop has a synchronous reset or none, because ASAP7 has no scan
flip-flop with an asynchronous reset. Clock gates are instances of
``csi_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``), and the enable of every
gate is forced on while its domain is in reset (``enable | ~rst_n_q``) so that
the flip-flops behind it see the reset edge. SRAMs are used only through
``csi_sram_rf128x64``, ``csi_sram_256x64`` and ``csi_sram_64x28``. The kit's
behavioural models of the macros do not match their pins, so the project keeps
its own models in ``rtl/`` under the macro names.


Resets
======

The top registers ``rst_n`` once (``core_rst_n_q``) and each tile registers it
once more. The loader at the west end of the band holds its own copy of
``core_rst_n_q``, sampling the pin at the same edges, and the report port's
valid register samples the pin as well as ``core_rst_n_q``, so that no port
path crosses the band on the reset tree; neither adds a cycle. The minimum reset lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles (16 ``clk`` cycles)

The core reset must reach every flip-flop with a reset through both reset
registers and through the latch of its clock gate, and it must also flush any
pipeline whose stages are cleared by the invalid words behind them instead of
their own reset. The longest such pipeline is the chain, with 11 registers
from tile 0 to the accumulator input. The loader bus and the report pipeline
are shorter, and no pipeline that relies on being flushed may be longer than
the chain. Counted in ``clk`` cycles from the first edge that samples
``rst_n`` low:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Top reset register ``core_rst_n_q``
     - 1
   * - Tile reset register
     - 1
   * - Clock gate latch takes the forced enable
     - 1
   * - First gated edge resets the flip-flops
     - 1
   * - Chain registers flushed (tiles 0 to 4, hop, tiles 5 to 7, east edge,
       accumulator input)
     - 11
   * - Total
     - 15

The AXI domain needs at most one reset register, its clock gate latch, one gated edge,
and one ``axi_aclk`` cycle for the core-side copies of the AXI toggles to
follow their senders, which is 4 cycles. The minimum of 8 cycles is twice that
and lasts as long as the core minimum.

The 256-cycle clear of the wideband SRAM that follows every core reset is not
part of the reset length. It runs after the reset ends, while the loader
already fills the tiles, and only the first ``WIDEBAND_FREE`` waits for it.
What each reset clears and keeps is given in *Sacele-CSI ports and registers*,
section Resets.


Data flow
=========

1. **Channel input.** The estimator sends 1024 beats of 64 bits a report, 64
   beats per subband in subband order. Subband ``s`` goes to tile ``s mod 8``,
   slot ``s >> 3``, so every tile starts after its first 64 beats and the last
   beat fills tile 7's second slot. The loader scales each I and Q by 1/4 and
   sends the beat east on a registered 64-bit broadcast bus to the ``ld_``
   port of every tile. A slot is loaded only once the previous report's
   coefficients of that slot have been sent.

2. **Tile memory.** Each tile's two matrices are held in its own two-port
   128x64 SRAM in the top, slot ``k`` at words ``64k`` to ``64k+63``, row
   ``r`` at words ``16r`` to ``16r+15`` of the slot and two complex elements a
   word. The tile drives the whole SRAM port through its ``mem_`` pins and
   arbitrates the write port, with rotation write-back ahead of loader beats.
   Read data is registered beside the macro and reaches the tile two cycles
   after the address, so the tile holds back any read of a word that still has
   a write in flight.

3. **Jacobi sweeps.** For each row pair the tile reads both rows, accumulates
   the complex correlation and both norms in 40-bit single-cycle loops, and
   skips the pair when the correlation is below the programmed fraction of the
   norm product. Otherwise a fixed-iteration CORDIC derives the rotation and
   both rows are rotated back into the SRAM. A subband stops after a sweep in
   which every pair was skipped, or after six sweeps. The sweep count includes
   that last sweep.

4. **Normalization.** The two rows with the largest norms are scaled to unit
   norm and written back over their own rows. They are layer 0 (rank 1) and
   layer 1 (rank 2).

5. **Projection.** Once the tile's wideband window is open, it projects both
   normalized rows onto every beam of the 16x16 grid and sends one chain word
   per beam with the power of both layers, then an end-of-subband word.

6. **Chain.** The chain runs west to east through the tiles with one register
   at each tile's east side. A tile inserts its own word only into an empty
   cycle. A top register below the keep-out carries the word from tile 4 to
   tile 5, and two more registers, at tile 7's east edge and at the
   accumulator input, bring it to the accumulator, so a word from tile 0
   arrives within 11 cycles.

7. **Wideband accumulation.** The top adds each beam word into the 256x64
   SRAM, one word per beam with both layers in 32-bit fields. The SRAM is
   single-port, so a read-modify-write takes two cycles. A queue of 16 words
   absorbs bursts, and words for the same beam in flight are merged.

8. **Selection.** After all sixteen end-of-subband words, the top picks the
   orthogonal group whose four strongest beams have the largest power summed
   over both layers, and those four beams.

9. **Coefficients.** The top sends the four beams to every tile on ``cmd_``.
   Each tile returns, for both slots and both layers, the eight coefficients
   (four beams by two polarizations) on the chain. The top stores them in the
   256x64, which is free by then, and after the last of them sums their power
   per layer and coefficient in one pass over the stored words.

10. **Quantization and report.** The top finds the strongest coefficient of
    each layer and the wideband amplitudes, then quantizes every subband
    coefficient against the strongest one. The 28-bit codes of every subband
    and layer go to one of two report buffers in the 64x28 SRAM. The report
    leaves on ``rpt_`` as 35 words. Afterwards the 256x64 is cleared, and the
    next report's wideband window is opened when a report buffer is free.


Arithmetic
==========

Notation
--------

All values are integers and every sum is exact unless a rounding is written.

``rnd(v, k)``
   Round to nearest of v / 2^k, ties away from zero. ``rnd(v, 0) = v``, and
   for k > 0, ``rnd(v, k) = sign(v) * ((|v| + 2^(k-1)) >> k)``.

``sat16(v)``
   Clamp to [-32768, 32767].

``>>``
   Arithmetic shift, which floors signed values.

``bitlen(m)``
   Number of bits of a non-negative integer, ``bitlen(0) = 0``.

``isqrt(x)``
   Floor of the square root.

A complex value ``a`` has parts ``a.re`` and ``a.im``. A subband is held as
four rows ``a_0`` to ``a_3`` of 32 complex 16-bit elements, indexed by column
``col`` = 0 to 31.

Loader scaling
--------------

Every I and Q of a channel beat is scaled as ``x' = rnd(x, 2)``, which lies in
[-8192, 8192].

Jacobi sweep
------------

The pair order of a sweep is (0,1), (2,3), (0,2), (1,3), (0,3), (1,2). The two
pairs at positions 1 and 2, 3 and 4, and 5 and 6 form a round and share no row.
For pair (i, j), i < j, summed over the 32 columns::

   c.re = sum(a_i.re * a_j.re + a_i.im * a_j.im)
   c.im = sum(a_i.im * a_j.re - a_i.re * a_j.im)          (c = sum a_i conj(a_j))
   N_i  = sum(a_i.re^2 + a_i.im^2)
   N_j  = sum(a_j.re^2 + a_j.im^2)

The pair is skipped if ``N_i == 0`` or ``N_j == 0``. Otherwise::

   m  = max(|c.re|, |c.im|, N_i, N_j)
   sh = max(0, bitlen(m) - 16)
   cr = c.re >> sh      ci = c.im >> sh      ni = N_i >> sh      nj = N_j >> sh
   skip if (cr^2 + ci^2) << 32  <  f^2 * ni * nj

where ``f`` is the skip fraction latched for the report (unsigned Q0.16). The
test is ``|c|^2 < (f / 2^16)^2 N_i N_j``. With f = 0 no pair of non-zero rows is
ever skipped, so a subband runs six sweeps while two of its rows are non-zero.
A subband with fewer than two non-zero rows skips every pair of its first
sweep and stops there. A pair that is not skipped goes through the CORDIC and
the rotation below.

CORDIC
------

Angles are 18-bit two's complement binary angles (full circle 2^18), and all
angle arithmetic is modulo 2^18. The angle table is
``A_i = round(atan(2^-i) * 2^18 / (2 pi))`` for i = 0 to 15::

   32768 19344 10221 5188 2604 1303 652 326 163 81 41 20 10 5 3 1

and ``KINV = 39797`` (the inverse CORDIC gain in Q0.16). Every run has exactly
16 iterations, i = 0 to 15. The values x and y are exact (20 bits signed are
enough)::

   vectoring, drives y to 0:
     y >= 0:  (x, y, z) <- (x + (y >> i), y - (x >> i), z + A_i)
     y <  0:  (x, y, z) <- (x - (y >> i), y + (x >> i), z - A_i)

   rotation, drives z (read as signed 18-bit) to 0:
     z >= 0:  (x, y, z) <- (x - (y >> i), y + (x >> i), z - A_i)
     z <  0:  (x, y, z) <- (x + (y >> i), y - (x >> i), z + A_i)

The rotation of a pair is found in five steps:

1. V1, vectoring from (cr, ci, 0) if cr >= 0, else from (-cr, -ci, 2^17).
   ``phi`` is the final z and ``mag`` the final x.
2. V2, ``y2 = rnd(mag * KINV, 16)``, ``d = ni - nj``, vectoring from
   (d, 2 y2, 0) if d >= 0, else from (2 y2, -d, 2^16).
   ``theta`` is the final z, read as signed 18-bit, shifted right by 1
   (``signed18(z) >> 1``).
3. R1, rotation from (39797, 0, theta). ``cs = rnd(x, 2)``, ``sn = rnd(y, 2)``
   of the final values (Q2.14, 1.0 = 16384).
4. R2, with ``phi_s`` = phi read as signed 18-bit, rotation from
   (-39797, 0, (phi + 2^17) mod 2^18) if ``phi_s >= 2^16`` or
   ``phi_s < -2^16``, else from (39797, 0, phi).
   ``ec = rnd(x, 2)``, ``es = rnd(y, 2)`` of the final values.
5. ``s.re = rnd(sn * ec, 14)``, ``s.im = rnd(sn * es, 14)``.

The shift in step 2 is applied literally. When ``N_i < N_j`` and c is close
to 0, z can wrap past 2^17, so theta gives -90 degrees where +90 would be
expected. Both rotations are valid, and the model and the RTL take the same
one.

The CORDIC runs one iteration a cycle, from a registered one-hot step. V1, V2
and R1 run in turn on one datapath, and R2 runs on a second datapath once V1
has ended, because it depends only on V1. The CORDIC of a pair takes 56
cycles.

Rotation
--------

The rows are rotated in place, column by column, as ``a_i' = cs a_i + s a_j``
and ``a_j' = cs a_j - conj(s) a_i``. The products are exact and each output is
rounded once::

   a_i'.re = sat16(rnd(cs * a_i.re + s.re * a_j.re - s.im * a_j.im, 14))
   a_i'.im = sat16(rnd(cs * a_i.im + s.re * a_j.im + s.im * a_j.re, 14))
   a_j'.re = sat16(rnd(cs * a_j.re - s.re * a_i.re - s.im * a_i.im, 14))
   a_j'.im = sat16(rnd(cs * a_j.im - s.re * a_i.im + s.im * a_i.re, 14))

Normalization
-------------

After the last sweep the exact norm ``N_k`` of all four rows is computed from
the SRAM. ``r1`` is the index of the largest norm and ``r2`` the index of the
largest of the other three, ties going to the lower index in both. Row ``r1``
(layer 0) and row ``r2`` (layer 1) are normalized in place, and the other two
rows are left as they are. A row with N = 0 stays all zero. Otherwise::

   e   = (40 - bitlen(N)) >> 1             (N << 2e lies in [2^38, 2^40), e <= 19)
   q   = isqrt(N << 2e)
   r   = min(2^34 // q, 32767)
   out = sat16(rnd(a * r, 19 - e))         for every I and Q of the row

The result is in Q0.15 (1.0 = 32768), so a normalized row has a squared norm
of about 2^30.

For a rank-deficient subband (rank 1, or a zero row), row ``r2`` holds only
rounding noise, and layer 1 is that noise scaled to unit norm. Such a subband
runs six sweeps, because a pair with a noise row never passes the skip test.

Projection and beam power
-------------------------

The grid has N1 = N2 = 4 and O1 = O2 = 4. Beam ``b = 16 l + m``, with
l, m = 0 to 15, ``l = 4 k1 + q1`` and ``m = 4 k2 + q2``. Column ``col`` has
polarization ``p = col >> 4`` and port ``n = col & 15``, with
``n1 = n >> 2`` and ``n2 = n & 3``. The twiddles are::

   W_k = (round(16384 cos(2 pi k / 16)), round(16384 sin(2 pi k / 16)))    k = 0 to 15
   k(b, n) = (l * n1 + m * n2) mod 16

in Q2.14, rounded with ties away from zero. The cosine magnitudes are 16384,
15137, 11585, 6270 and 0. For a normalized row ``v`` and polarization ``p``::

   t_p   = sum over n = 0 to 15 of W_k(b,n) * v[16 p + n]      (complex product, no conjugate, units 2^-29)
   t15_p = (rnd(t_p.re, 14), rnd(t_p.im, 14))
   pw_p  = t15_p.re^2 + t15_p.im^2
   power = (pw_0 + pw_1 + 64) >> 7                              (units 2^-23)

A layer's power is at most 16 for a unit vector, which is 2^27 in these units.
Beams are projected in groups of ``CMUL_COUNT`` consecutive beam indices, which
share every SRAM word read, and beam words are sent in ascending beam index.

Coefficients
------------

On the ``COEFF`` command with beams ``b_0`` to ``b_3`` (ascending in-group
order), every projected slot computes ``t`` as above for each layer, beam
``b_i`` and polarization ``p``, and for ``j = 4 p + i``::

   c_j.re = sat16( rnd(t.re, 16))
   c_j.im = sat16(-rnd(t.im, 16))                               (units 2^-13)

Wideband accumulation
---------------------

Word ``b`` of the 256x64 holds ``{P1[b], P0[b]}``, layer 1 in the upper 32
bits. Every beam word adds its two powers, each sum saturating at
2^32 - 1. At 2^-23 a sum of sixteen subbands stays below about 2^31, so the
saturation never acts on valid data. The powers are non-negative, so merged
and sequential additions give the same result.

Selection
---------

After the sixteenth end-of-subband word, ``T_b = P0[b] + P1[b]``. Group
``g = 4 q1 + q2`` holds the beams ``b = 16 (4 k1 + q1) + (4 k2 + q2)`` for
k1, k2 = 0 to 3, with in-group order ``n = 4 k1 + k2``. The score of a group is
the sum of its four largest ``T`` (ties going to the lower n). The group with
the largest score is selected, ties going to the lower g. For a channel exactly
on one DFT beam, up to seven groups tie in exact arithmetic, and the twiddle
rounding decides between them. The rule stays as written. Its four beams are
sorted as ``n_0 < n_1 < n_2 < n_3`` and sent as ``COEFF`` with ``b_0`` first.
The report carries their combinatorial index::

   i12 = sum over i = 0 to 3 of C(15 - n_i, 4 - i)      (C(x, y) = 0 if x < y)

Quantization
------------

Once the 128 coefficient words are stored, the top reads them back once and
sums the power of every layer ``l`` and coefficient ``j`` over the sixteen
subbands (exact, 36 bits). The sixteen sums are kept at addresses
128 + 8l + j of the 256x64 and cleared with the rest of it::

   W[l][j] = sum over s of (c.re^2 + c.im^2)

``jstar[l]`` is the ``j`` of the largest ``W[l][j]``, ties going to the lower
j, and ``Pmax = W[l][jstar]``. If ``Pmax == 0``, ``jstar = 0``. For every
``j != jstar`` the wideband amplitude code ``k[l][j]`` is 0 if ``Pmax == 0``.
Otherwise it is the largest k in 1 to 7 with::

   W[l][j] * 2^16 * 2^(7 - k)  >=  Pmax * 46341

and 0 if there is none. 46341 / 2^16 is 1/sqrt(2), so each threshold lies
halfway, in dB, between two amplitude levels. ``jstar`` is implicitly 7 and
is not reported.

For subband ``s``, layer ``l`` and every ``j != jstar`` in ascending j, with
``ref = c_jstar`` and ``c = c_j`` of that subband and layer, the code is 0 if
``k[l][j] == 0``. Otherwise::

   amp  = 1 if (c.re^2 + c.im^2) * 2^16 * 2^(7 - k) >= (ref.re^2 + ref.im^2) * 46341, else 0
   z.re = c.re * ref.re + c.im * ref.im                         (z = c conj(ref))
   z.im = c.im * ref.re - c.re * ref.im
   a    = |z.re|,  b = |z.im|

and the phase is found from the first case that holds (27146 / 2^16 is
tan 22.5 degrees). If a subband's ``c_jstar`` is zero while ``Pmax`` is not,
the rule gives amplitude 1 and phase 0 (code 8) for every ``j`` with a non-zero
``k[l][j]``.

.. list-table::
   :header-rows: 1

   * - Case
     - Phase
   * - z = 0
     - 0
   * - b * 65536 <= a * 27146
     - 0 if z.re > 0, else 4
   * - a * 65536 <= b * 27146
     - 2 if z.im > 0, else 6
   * - z.re > 0 and z.im > 0
     - 1
   * - z.re < 0 and z.im > 0
     - 3
   * - z.re < 0 and z.im < 0
     - 5
   * - z.re > 0 and z.im < 0
     - 7

The code is ``{amp, phase[2:0]}``. The seven codes of a subband and layer form
a 28-bit word with the lowest j at [3:0]. Buffer ``u`` of the 64x28 holds the
word of subband ``s`` and layer ``l`` at address ``32 u + 2 s + l``.


Chain word
==========

Every chain word is 80 bits, qualified by ``chain_out_valid``. The subband is
``s = 8 slot + tile_id``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Bits
     - BEAM
     - EOS
     - COEF
   * - [79:78]
     - 1
     - 2
     - 3
   * - [77:76]
     - 0
     - 0
     - 0
   * - [75:72]
     - subband s
     - subband s
     - subband s
   * - [71:64]
     - beam index b
     - 0
     - layer at [71], w at [70:69], [68:64] = 0
   * - [63:0]
     - power of layer 1 at [63:32], layer 0 at [31:0]
     - 0
     - c_(2w+1) with im at [63:48] and re at [47:32], c_(2w) with im at
       [31:16] and re at [15:0]

For every report a tile inserts slot 0's 256 BEAM words in ascending beam
index and its EOS word, then slot 1's BEAM words and EOS word. On ``COEFF`` it
inserts the COEF words of slot 0 (layer 0 with w = 0 to 3, then layer 1 with
w = 0 to 3) and then those of slot 1. The top stores COEF word w of subband s and layer
l at address ``8 s + 4 layer + w`` of the 256x64.


Cycle budget
============

Two figures are measured by the testbench:

``subband_cycles``
   Cycles for one subband in one tile, from the slot becoming FULL to its EOS
   word being queued.

``report_cycles``
   Cycles from the last accepted channel beat to the first report word
   (``rpt_valid`` first high).

The limits are 12,500 and 28,000 cycles at two complex multipliers. A figure
measured at another multiplier count is judged after scaling it by
CMUL_COUNT / 2. The derivation below is made at two multipliers, with the
32-cycle CORDIC that was planned first. Each
complex multiplier also works as four real multipliers, so a norm term, or a
real coefficient times a complex element, costs half a complex product. A
correlation column then costs two complex products (one for c, half for each
norm) and a rotation column three (half for each ``cs`` term, one for each
``s`` term).

.. list-table:: Subband at two multipliers
   :header-rows: 1

   * - Step
     - Derivation
     - Cycles
   * - Correlation of a pair
     - 32 columns x 2 products / 2
     - 32
   * - Rotation of a pair
     - 32 columns x 3 products / 2
     - 48
   * - Jacobi pairs
     - 6 sweeps x 6 pairs x 80
     - 2,880
   * - Exposed CORDIC
     - 6 sweeps x 3 rounds x 32
     - 576
   * - Normalization
     - norms of four rows, two reciprocal roots, two row scalings
     - 300
   * - Projection
     - 256 beams x 2 layers x 2 polarizations x 16 ports / 2
     - 8,192
   * - Control and pipeline fill
     -
     - 500
   * - Subband, worst case
     -
     - 12,448

The two pairs of a round share no row, so the CORDIC of the second pair
overlaps the rotation of the first, and only the first pair of each round waits
for its CORDIC. The projection reads one word every two cycles at any
multiplier count, because a group of ``CMUL_COUNT`` beams shares every read.

A tile works on one slot at a time. At the full channel rate of one beat a
cycle, tile 7 has its first subband FULL 512 cycles before the last beat and
its second subband waits for the first, so it ends about
2 x 12,448 - 512 = 24,384 cycles after the last beat. The tail after that
(chain and queue drain, selection over 256 words, the coefficient pass of
about 256 cycles per tile and 128 chain words, quantization of 128 words, and
the first report word) is budgeted at 3,000 cycles and is estimated at about
1,000. The report is then ready after about 27,400 cycles.

The correlation reads one word a cycle and is balanced at two multipliers. At
three it is limited by the SRAM read port to 32 cycles, and so is the
rotation, so the Jacobi part does not scale further. The tail and the
normalization do not scale at all.

.. list-table:: Scaling with CMUL_COUNT (estimates)
   :header-rows: 1

   * - CMUL_COUNT
     - 1
     - 2
     - 3
   * - Pair, correlation + rotation
     - 64 + 96
     - 32 + 48
     - 32 + 32 (read port)
   * - Jacobi with exposed CORDIC
     - 6,336
     - 3,456
     - 2,880
   * - Projection
     - 16,384
     - 8,192
     - 5,504 (86 groups of 64)
   * - ``subband_cycles``
     - 23,520
     - 12,448
     - 9,184
   * - ``report_cycles``
     - 49,528
     - 27,384
     - 20,856
   * - Both scaled by CMUL_COUNT / 2
     - 11,760 and 24,764
     - 12,448 and 27,384
     - 13,776 and 31,284

The scaled figures meet the limits at one and two multipliers. At three, the
read port and the fixed tail keep the block from scaling, so you should not
expect the scaled figures to hold there.

Measured cycles
---------------

``CMUL_COUNT`` is 1. The tile was synthesized at one and at two multipliers,
and one multiplier is the count nearest the cell estimate of 26,000 a tile.

.. list-table:: Tile cell counts
   :header-rows: 1

   * - Synthesis
     - CMUL_COUNT 1
     - CMUL_COUNT 2
     - CMUL_COUNT 3
   * - ORFS
     - 40,442 (tile_synth_7, RTL 9b597c1)
     - 55,701 (tile_synth_3, RTL 6978b64)
     - not run
   * - Yosys and ABC, quick count
     - 28,330
     - 38,121
     - 47,626

The 56-cycle CORDIC of a pair is longer than the planned 32 cycles. At one
multiplier the correlation of the other pair of a round takes 64 cycles, so
only the CORDIC of the first pair of each round is exposed, as planned. At two
and three multipliers part of the second pair's CORDIC is exposed as well.

The tile testbench measures one subband of the six-sweep case, from FULL to
its EOS word, on RTL 9b597c1 (run record *Tile setup timing: RTL 9b597c1*).

.. list-table:: Six-sweep subband in the tile testbench
   :header-rows: 1

   * - CMUL_COUNT
     - Cycles
     - Scaled by CMUL_COUNT / 2
   * - 1
     - 22,585
     - 11,293
   * - 2
     - 12,279
     - 12,279
   * - 3
     - 9,325
     - 13,988

The top testbench ran at ``CMUL_COUNT`` 1 on RTL 9b597c1 with the sign-off
bench.

.. list-table:: Top testbench at CMUL_COUNT 1
   :header-rows: 1

   * - Figure
     - Measured
     - Scaled by 1/2
     - Limit
   * - ``report_cycles`` (``workload``)
     - 40,976
     - 20,488
     - 28,000
   * - ``subband_cycles`` (``workload``)
     - 19,719
     - 9,860
     - 12,500
   * - Worst ``report_cycles`` (six-sweep report)
     - 47,073
     - 23,537
     - 28,000

The top testbench cannot see a tile's FULL state or its EOS word, so it derives
``subband_cycles`` at the ports. It sends the workload report once at the full
rate and replays it with subbands 8 to 15 held back until every tile has ended
its first slot. Because tile 7 ends its second subband last in both runs and
the tail is the same, the full-rate latency minus the latency of the replay,
plus the beat time of the second half, leaves one subband.

The chain carries 0.125, 0.25 and about 0.37 words a cycle at one, two and
three multipliers, against the 0.5 of the accumulator.


Floorplan
=========

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Power for IR
   * - Tile matrices
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.60
     - 8
     - 4 mW each
   * - Wideband power, then coefficients
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.00
     - 1
     - 3 mW
   * - Subband codes, two buffers
     - ``fakeram7_64x28`` (1RW)
     - 14.63 x 6.00
     - 1
     - 3 mW

All macro pins are on the west edge on M4, so macros are placed R0 or MY. The
macros' Liberty is typical only, so sign-off derates them by 10% and every
figure that rests on them is an estimate.

Tile
----

The tile is sized from its own netlist. The floorplan stage sums the cell area
of the synthesized tile with every flip-flop counted as its scan version,
divides it by the 58% utilization for the core area, and takes the core width
as sqrt(core area / 1.5) rounded to sites and the height as 1.5 times the width
rounded to rows. A margin of 1.08 um (four rows) is added on every side. The
plan's estimate of 26,000 cells at 0.11 um2 gave a tile of about 58 x 87 um.
The tile at ``CMUL_COUNT`` 1 is larger. The figures below are from the routed
tile (run tile_route_2, RTL 9b597c1, the tile RTL that is frozen) and its
sign-off run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells, synthesized and routed
     - 40,442 and 42,946
   * - Cell area, routed
     - 5,637.8 um2
   * - Utilization, placed and routed (before fill)
     - 58.3% and 61.7%
   * - Core
     - 78.354 x 117.45 um
   * - Tile (``build/csi_tile/csi_tile.lef``)
     - 80.514 x 119.61 um (1.49:1)
   * - Setup and hold slack, extracted, SS and FF
     - +21.0 ps and +7.0 ps
   * - SLVT share
     - 20.4%

The clock tree, its hold buffers on the scan hops (1,686) and timing repair
add 2,800 cells after placement, which takes the utilization from 58.3% to
61.7%. The core is sized before them.

Signal routing uses M1 to M5, and the tile's grid uses M1, M2, M5 and M6. The
chain and scan pins are on M4 on the west and east edges, in the same order and
at the same offsets on both, so the wire between neighbouring tiles runs
straight across the 6 um channel. Each side carries 85 pins (80 chain data, one
valid, four scan). The south edge carries the other 279 pins on M5 (144 SRAM
port, 75 loader, 35 command, 16 configuration, 3 status, 3 position, and
``clk``, ``rst_n`` and ``scan_en``), which is one pin per 0.21 um against the
0.048 um M5 pitch. The SRAM port and the loader FIFO are placed along the south
edge, the multipliers and accumulators above them, and the chain register at
the east side.

Top
---

The tiles sit in one row along the north edge, in order from ``u_tile_0`` at
the west end. The keep-out of the process and temperature monitor sits between
tile 4 and tile 5. It is half a tile wide (40.284 um, rounded to sites) and the
row's full height, with a hard placement blockage and routing blockages on M1
to M5, so top routing on M6 and M7 can cross it. A 6 um channel on each side
of it gives access to the chain and scan pins of tiles 4 and 5.

The top's floorplan derives the die from the tile abstract. The tables give
the derivation for the 80.514 x 119.61 um tile. The top's placement has not
yet been run on this abstract. The earlier trials on a larger tile are in the
run record *Top placement trial: RTL 0e9a672 to 35c006a*.

.. list-table:: Top width
   :header-rows: 1

   * - Item
     - Width (um)
   * - West end
     - 6
   * - Eight tiles, 8 x 80.514
     - 644.112
   * - Six channels between tiles, 6 x 6
     - 36
   * - Channels beside the keep-out, 2 x 6
     - 12
   * - Keep-out
     - 40.284
   * - East end
     - 6
   * - Total, rounded up to sites
     - 744.444

.. list-table:: Top height
   :header-rows: 1

   * - Item
     - Height (um)
   * - Tile row
     - 119.61
   * - Channel under the tile row for the tiles' south pins
     - 8
   * - Halos above and below the 256x64
     - 4
   * - 256x64 macro
     - 42
   * - Margin at the north and south die edges, 2 x 2.16 (eight rows each)
     - 4.32
   * - Total
     - 177.93

The die is 744.444 x 177.93 um (4.2:1). With the plan's tile of
57.996 x 86.94 um the same derivation gives 553.014 x 145.26 um. The channels
between tiles stay within the specification's 10 um. The band below the tiles
holds each tile's ``fakeregfile_128x64`` directly under its tile, with the read
registers of ``csi_mem_port`` beside the macro pins. The loader and the AXI
slave are placed at the west end, near ``ch_`` and ``s_axi_``. Only the
loader's output register, which drives the ``ld_`` bus and ``cfg_`` to all
eight tiles, is placed in the band at the midpoint of the tiles' ``ld_`` pins
(design review, finding T6). The 256x64, the
64x28, the accumulator, selector, quantizer and report are placed at the east
end, where the chain arrives and the ``rpt_`` pins are. East of the keep-out
the band is split into three regions in the order of the data: the selector,
then the quantizer in 76 um of its own, then the accumulator and report beside
the 256x64. The 64x28 is centred in the bump row at y = 25 um, midway between
the VDD bump at x = 575 um and the VSS bump at x = 600 um, with its pins facing
east into the quantizer's region, because sign-off draws its whole power at its
supply pins. The chain hop register sits in the band directly below the
keep-out.

The top pins are ``ch_`` (66), ``s_axi_`` (106) and ``scan_in`` on the west
edge, ``rpt_`` (35) and ``scan_out`` on the east edge, and the clocks, resets
and ``scan_en`` in the middle of the south edge. Top signals route up to M7.


Clock plan
==========

The clock pins sit in the middle of the south edge. On the planned die of
553 um the farthest tile clock pins, of tiles 0 and 7, are about 310 um of
route away, and on the die derived from the measured tile they are farther. On thin wires at about
1 ps/um that alone would use more than the 245 ps given to the top, so the
top's trunk runs on M6 and M7 with a wide non-default rule at about
0.5 ps/um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Aim
   * - Tile insertion delay from its clock pin
     - 350 ps
     - 300 ps
   * - Tile skew
     - 80 ps
     - 50 ps
   * - Top, root to every tile clock pin
     - 245 ps
     -
   * - Insertion delay to any flip-flop across the hierarchy
     - 595 ps
     - 545 ps
   * - Skew across the hierarchy
     - 100 ps
     - 50 ps tile, 50 ps top

With 80 ps in the tile, the top would keep only 20 ps for the spread between
tile pins, its own flip-flops and the corners, at SS and FF alike. The tile
tree therefore aims at 300 ps and 50 ps. The top balances its own flip-flops to
the tiles' flip-flops within the 595 ps and the 100 ps, and the AXI tree is
balanced to the core tree so that the two stay edge-aligned.

The tile tree is built by the clock tree builder from LVT buffers (BUFx12 at
the root, BUFx4 to BUFx12 below), with sink clustering, and its 60 clock gates
each get a tree of their own that the builder balances against the free
registers. A tree of R buffers gave a mean insertion of 306 to 367 ps at SS,
because every R level costs 35 to 50 ps and the free registers are delayed by
three buffers to meet the gated branches. With L buffers the routed tile's
registers see 216 to 268 ps at SS (spread 52 ps) and 125 to 155 ps at FF
(spread 30 ps), each register's mean of early and late arrival, and
sign-off reads a latency of 249 ps, a skew of 52 ps and a clock slew of
27 ps.

The top's trunk is drawn rather than left to the clock tree builder, whose
own tree spread the top's registers over 410 to 746 ps on the long, thin band
(top_cts_1). A root buffer beside the clock pin drives one buffer under the
middle of each group of four tiles, and each of those drives one buffer under
each pair of tiles, all LVT. A pair's buffer drives a buffer at each of the
two tile clock pins, 3 um below the pin, and, for each of the two tiles, a
tap for the clock gates and a tap for the ungated registers in the band below
that tile, so tiles and registers share the trunk up to the pair. Every net
of the trunk then drives only buffers and runs on the wide rule; with the
tile pins on the pair's net, three pairs' nets ran on M2 to M4 and the far
tile pins saw up to 137 ps of slew at TT (top_eco_4). The builder then grows
only the local trees below the taps and below each clock gate. A leaf buffer
of the builder whose nearest register is more than 5 um away moves to its
registers' median: the builder had put some on an SRAM, and legalisation
took them to its far side.

Each clock gate's registers, each slice's ungated registers and each tile's
flip-flops are then lined up with the latest of them by buffers ahead of the
gate, the tap or the tile pin, while a group is more than 15 ps early. A
tile's flip-flops stand at its pin's arrival plus their mean arrival after
the pin, which the tile's views stage tables against the transition at the
pin (238.5 ps at 50 ps and 244.3 ps at 80 ps at SS). The midpoint of the
view's earliest and latest register at an ideal edge, which the clock stage
took before, lay 20 to 26 ps short of that, so the tiles' flip-flops came
about 18 ps after the top's registers in flat timing (top_eco_9). The chains ahead of a slice's
ungated registers stand in the pin channel beside the tile pin, not among the
registers. Every latency here is the mean of
a register's early and late arrival at SS, as the port budgets count it. The
AXI tree is delayed to the core tree in the same way. The placement estimate
reads the core tree about 50 ps earlier than its routed wires do and the AXI
tree right, so the ECO stage delays the AXI tree again on the extracted
wires, by BUFx4 stages at its port, until its registers' mean is within
15 ps of the core registers' mean at SS (top_eco_8 had them 45 ps early, and
the skew across the hierarchy read 110.1 ps).

The loader's bus register takes the channel port's inputs at the tiles'
midpoint, about 500 ps after the port at SS, against a budget of 600 ps that
counts from the registers' mean clock arrival taken late while the register's
own edge is taken early. It is therefore clocked after the mean (useful skew):
the clock stage aims at 20 ps after it on the placement estimate, and the ECO
stage adds a buffer stage ahead of its clock gate, or ahead of its ungated
flops on a leaf, while its inputs' worst setup slack on the extracted wires is
under 20 ps, its outputs keep more than 55 ps and its clock stays within
42 ps of the registers' mean at both corners, 8 ps inside the 50 ps within
which sign-off holds the registers on port paths. Where the clock stage's
stages already put a group past that bound on the extracted wires, the ECO
stage takes them back one at a time (top_eco_10: six ``cfg_skip_fraction``
flops from 50.4 to 26.3 ps after the mean).

On the clock-tree estimate of top_cts_2 the tile pins see the edge 200 to
223 ps after the root, within the 245 ps of the table, and the top's
registers 378 to 460 ps (mean 415 ps, one AXI reset register at 531 ps), so
the tiles' flip-flops (pin plus 187 to 250 ps) and the top's registers lie
within about 100 ps of each other and well inside the 595 ps.

Every SRAM input has a 50 ps hold requirement in the typical-only Liberty,
55 ps with the 10% derate and 63 ps with the hold uncertainty, against about
42 ps clock-to-output of a register at FF. Repairing this with delay cells
would need one or two of them on each of the 1,262 SRAM input pins. The SRAM
clock pins are therefore clocked about 70 ps ahead of the registers around
them, which gives about 49 ps of hold slack and costs 70 ps of the more than
500 ps of setup slack on those paths.


Power plan
==========

The static IR-drop limit is 2% per rail. The drops of the two levels add, so it
is split into 0.5% inside the tile, from its M6 straps, and 1.5% in the top,
from the bumps to the tile straps. M8 and M9 carry the chip's grid, which is
fed from bumps on M9 and joins the tiles' M6 straps and the band's grid
through M7. The analysis assumes 4 mW for every two-port SRAM and 3 mW for each
of the other macros (38 mW in all), and takes the logic activity from the
workload run.


Vt plan
=======

Flip-flops, tie cells and taps use the R flavour, and fill takes the flavour
of its row. The tile's clock tree uses L buffers, which keep its insertion
under 300 ps at SS. Logic uses R, L and SL, with SL (SLVT) on at most 32% of
the cells of each level. The multiply, CORDIC and accumulate paths at SS are
where the SL cells go first. The routed tile has 20.4% SLVT (tile_route_2).


Scan
====

Scan is inserted by the flow, which replaces every ``DFFHQN`` by its scan
version and stitches the chains after placement. In the RTL the tile ties
``scan_out`` to 0 and the top chains the tile scan ports in series.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Path
   * - 0 to 3
     - ``scan_in[c]``, ``u_tile_0`` chain c, ``u_tile_1`` chain c, up to
       ``u_tile_7`` chain c, ``scan_out[c]``
   * - 4 and 5
     - top flip-flops, stitched by the flow (``scan_out[5:4]`` tied to 0 in
       the RTL)

Shift runs every clock at 10 ns with ``scan_en`` high. ``scan_en`` also drives
the test enable of every clock gate, so every gated flip-flop shifts.


Design decisions
================

These decisions change what the block computes or when it acts. Each one
answers a finding in *Sacele-CSI design review*.

Input scaling
   The loader scales every I and Q by 1/4. A unitary mix of four rows can grow
   an element's magnitude by up to 2, and a complex element of full-scale I
   and Q has a magnitude of sqrt(2) times full scale, so one part can need
   2 sqrt(2) times the input range. Two bits of headroom cover that, so the
   in-place rotation does not saturate I and Q separately and shift phases.

Power unit of 2^-23
   A layer's power is at most 16 for a unit vector. At 2^-24, sixteen
   subbands sum to 16 x 2^24 x 16 = 2^32, which overflows 32 bits. The
   rounded normalization can even exceed unit norm slightly, and a
   line-of-sight channel with antenna 0 at (16384, 0) on every port sums to
   4,295,532,672. At 2^-23 the same case gives 2,147,766,336, half the range.

Conjugate in the projection
   The rows of the rotated matrix are sigma times the conjugate of the right
   singular vector. Projecting a row with b^H, as if it were the vector,
   reports the mirror-image beam. The projection is therefore the plain sum
   of ``W_k v`` over the row, which equals the conjugate of b^H w, and the
   coefficient is the conjugate of that sum, so the reported precoder is the
   singular vector itself. For one antenna with h(n1) = exp(-j 2 pi 2 n1 / 16)
   the matched beam has l = 2 (b = 32), where b^H on the row gives l = 14.

Projection hold
   The chain has no back-pressure, and the 256x64 holds the previous report's
   coefficients until they are quantized and the SRAM is cleared. A tile
   therefore starts a new report's projection only once ``WIDEBAND_FREE`` has
   opened its wideband window, and the top sends it only with a free report
   buffer. Jacobi and normalization may run before. Holding only the first
   chain word would let each tile gather six words, which on release sends 48
   words in about 48 cycles into a queue of 16. With the hold on the
   projection, a burst is one group per tile.

Configuration latch
   The loader copies the skip fraction to the core-side configuration register
   at the transfer of a report's first beat on ``ch_``, and it accepts that
   beat only while tile 0 slot 0 is free. The slot is freed only after its
   COEF words, which follow the sixteenth EOS word of the previous report, so
   every Jacobi pair of that report has ended and the copy never changes the
   fraction of a report in progress.

Wideband clear after reset
   After every core reset the top clears all 256 words of the 256x64 before
   the first ``WIDEBAND_FREE``. Otherwise an abandoned sum, or the power-up
   contents, would add into the next report.

Zero rows
   A pair with a zero norm is skipped, a row with a zero norm stays zero
   through the normalization, and every code of a layer whose strongest
   coefficient power is zero is 0, so an all-zero subband never divides by
   zero.

Reset and clock gates
   Every clock gate is enabled while its domain is in reset, and the receiving
   copy of every crossing toggle follows its sender while either reset is
   asserted, so neither reset creates a phantom word, command or count.


Verification plan
=================

The reference model ``model/csi_model.py`` implements section Arithmetic in
NumPy integers and produces the report words and the chain words of every
tile. ``model/test_model.py`` tests it against floating point, and
``model/gen_cases.py`` writes every test case into ``tests/cases/NAME/``,
committed together with the generator.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Content
   * - ``ch.hex``
     - channel beats, 16 hex digits a line, 1024 lines per report, reports
       back to back
   * - ``skip.hex``
     - skip fraction of each report, 4 hex digits a line
   * - ``rpt.hex``
     - expected report words, 9 hex digits a line, ``rpt_last`` at bit 32,
       35 lines per report
   * - ``chain_tT.hex``
     - words that tile T inserts on the chain, in insertion order, 20 hex
       digits a line, for every report of the case
   * - ``info.txt``
     - sweeps of every subband and totals, for debugging
   * - ``README``
     - one line saying what the case is and that ``model/gen_cases.py``
       generated it

The files are read with ``$readmemh``. The self-checking testbench
``tb/csi_top_tb.sv`` is written from this specification and from
*Sacele-CSI ports and registers*, independently of the RTL. It compares every
report word with the case files. It drives only the top's ports, so it cannot
see the chain words. The tile testbench in ``tests/tile`` compares every chain
word that a tile inserts with the model, at ``CMUL_COUNT`` 1, 2 and 3.

The accumulator queue is checked by an immediate assertion in
``rtl/csi_wideband.sv``, which fails whenever a chain word arrives while the
queue is full. The
top developer tests in ``tests/top`` flood the chain once to show that this
check fires.

Sign-off runs the ten testbench runs below at ``CMUL_COUNT`` 1. The testbench
still accepts ``back_to_back`` and ``six_sweeps`` as runs of their own.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - The workload report at the full channel rate, then replayed with
       subbands 8 to 15 held back. Measures ``report_cycles`` and
       ``subband_cycles`` and marks the window for power.
   * - ``report_stall``
     - The two ``back_to_back`` reports (the second converging in one sweep),
       the all-zero report and the six-sweep report at skip fraction 0, with
       ``rpt_ready`` low for 100,000 cycles from the first beat. Exactly three
       reports must be accepted on ``ch_`` and none may end during the stall.
   * - ``resets``
     - Both resets from a random state, a core reset in mid channel and during
       accumulation, an AXI reset in mid channel and during the report words,
       a core reset and an AXI reset at the edge after a report ends, and both
       resets during accumulation. ``ID`` and ``SKIP_FRACTION`` are accessed
       in the first cycle after every reset, and ``STATUS`` is checked after
       the resets that follow a report end.
   * - ``config_writes``
     - A ``SKIP_FRACTION`` change between beat 0 and beat 64, then writes with
       random strobes and an AXI reset at random cycles during the report,
       checked against the model with the fraction latched at the report's
       start.
   * - ``reset_cycles``
     - The core reset, the AXI reset and both together, started at each of
       ``clk`` cycles 0 to 15 of an AXI write of ``SKIP_FRACTION`` and of an
       ``ID`` read, with the other AXI channel used in the first cycle after
       the reset ends.
   * - ``extremes``
     - The full-scale rank-1 and zero-row cases, the first all-zero report and
       the ``small_rows`` case (rows of norm 1 to 3 and the rounding edge at
       skip fraction 0xFFFF), streamed back to back.
   * - ``line_of_sight``
     - One off-broadside beam in all 16 subbands. The matched group and beams
       must be reported.
   * - ``skip_edge``
     - In every subband one pair lies just under and one just over the skip
       threshold of fraction 0xA3D7.
   * - ``single_pair``
     - Subbands at skip fraction 0 whose rows 0 and 1, or rows 0 and 2, are
       zero, so that each of the six sweeps rotates only pair (2,3) or only
       pair (1,3).
   * - ``reset_last_word``
     - A core reset while the word with ``rpt_last`` waits on ``rpt_ready``.
       No transfer may follow edge 0 of the reset, and ``STATUS`` must count
       exactly the transfers with ``rpt_last``.

The model tests compare the normalized rows with ``numpy.linalg.svd`` on rank-1
and random subbands at several input scales, check ``|H w|`` of the reported
precoder on an off-broadside channel, and check the wideband power of the
line-of-sight case against 32 bits.

The project's own scripts add a four-state Icarus simulation from an all-X
start, on RTL and netlist, in which no control output or valid is unknown after
the minimum reset length, a scan shift simulation through every chain, a flat
clock and timing script across the hierarchy at SS and FF, and a CI check of
the placed design against this floorplan (utilization, keep-out, pin sides,
macro orientation, chains and routing layers).

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off bench, seven runs, RTL dff168a
     - design and bench pass at both levels
   * - Sign-off gate simulation of the tile, RTL dff168a
     - passes on the synthesized and the final netlist
   * - Coverage, RTL dff168a
     - tile 100% of lines and branches, top 99.9% and 99.9%
   * - Model tests (``model/test_model.py``)
     - 14 passed
   * - Tile tests (``tests/tile``)
     - 43 of 43 passed
   * - Tile scan shift and four-state checks
     - pass (four chains of 1,064 flops on the final netlist)
   * - Routed tile, full sign-off run
     - passes except tile-level mutants (73.3%) and the RTL-to-netlist
       comparison, see the README
   * - Top clock tree, routing, IR drop, flat timing
     - clock tree and global route run, with setup, hold and clock misses;
       no routed top yet

RTL freeze
----------

The RTL is frozen from commit dff168a. A change to ``rtl/`` from then on needs
a reason from a report, a review or a failing test, and its commit names it.
The tile's RTL has not changed since commit 9b597c1, which the routed tile
was built from.

=========================================
Reference Model and Datapath Arithmetic
=========================================

1 Reference model
=================

The reference model ``model/tfm_model.py`` computes a shot with the same
fixed-point steps as the RTL, so every image pixel, every partial row and
every intermediate value named below can be compared bit for bit. It uses
Python 3.11 with numpy and integer arithmetic only, and a 64-row shot runs in
well under a second. The arithmetic in sections 2 to 8 is normative for the
RTL, and the model is its executable form.

The self-test ``python3 model/test_model.py`` compares the transforms with
floating-point DFTs, restates each step as plain scalar Python and checks the
model against it bit for bit, and checks the helpers on chosen values. With
``--self-check-negative`` it flips the sign of the twiddle sines and passes
only if the comparisons catch the error.

2 Number formats and operators
==============================

Samples, spectral state, rotation factors and twiddles are 16-bit two's
complement. A complex 16-bit word holds Q in bits 31:16 and I in bits 15:0.
Row values and pixels are 32-bit two's complement per component. The
operators used below are defined in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operator
     - Definition
   * - ``rnd(x, n)``
     - ``(x + 2**(n-1)) >> n`` with an arithmetic shift, which rounds half up
   * - ``sat16(x)``
     - ``x`` clamped to -32768 .. 32767
   * - ``wrap32(x)``
     - ``x`` reduced to 32-bit two's complement
   * - ``cmul(a, b)``
     - ``(a.re*b.re - a.im*b.im, a.re*b.im + a.im*b.re)`` at full precision
   * - ``bitrev8(k)``, ``bitrev6(q)``
     - ``k`` or ``q`` with its 8 or 6 bits in reverse order
   * - ``W(k)``
     - Twiddle entry ``k`` (0 .. 255), loaded by the host, I = cos and Q =
       -sin of ``2*pi*k/512`` in Q1.15
   * - ``c(m)``
     - Row transform constant ``m`` (0 .. 31), section 7

An operator applied to a complex value acts on each component. The nominal
twiddle table rounds ``32768*cos`` and ``-32768*sin`` half away from zero and
clamps to 16 bits, so ``W(0) = (32767, 0)``, ``W(64) = (23170, -23170)`` and
``W(128) = (0, -32768)``. The test cases load exactly this table.

3 Time transform
================

The 512 real samples ``x[n]`` of an element are packed into 256 complex words
``z[m] = x[2m] + j*x[2m+1]`` (I from the even sample, Q from the odd sample).
A 256-point radix-2 decimation-in-frequency FFT runs in place on ``z`` in
natural order. Stage ``s`` (0 .. 7) has span ``h = 128 >> s`` and pairs
``a`` at address ``i`` with ``b`` at ``i + h`` for every ``i`` with
``i mod 2h < h``. With ``j = i mod h`` and ``k = j << s``, the butterfly is::

    a' = sat16(rnd(a + b, 1))
    d  = a - b
    b' = sat16(rnd(cmul(d, W(2k)), 16))

After stage 7, ``Z[k] = DFT256(z)[k] / 256`` (to rounding) is held at address
``bitrev8(k)``.

4 Split step and band selection
===============================

The split step forms 128 bins of the 512-point real spectrum from ``Z``,
starting at the programmed start bin. For processed frequency ``f``
(0 .. 127), ``k = (start_bin + f) mod 256`` and ``p = (256 - k) mod 256``::

    A  = Z[k]
    B  = (Z[p].re, -Z[p].im)
    E  = A + B
    O  = A - B
    O2 = (O.im, -O.re)
    T  = cmul(O2, W(k))
    X[f].re = sat16(rnd((E.re << 15) + T.re, 16))
    X[f].im = sat16(rnd((E.im << 15) + T.im, 16))

``X[f]`` is ``DFT512(x)[start_bin + f] / 256`` to rounding. The legal start
bins are 0 to 128, for which ``k`` never exceeds 255 and the reduction
modulo 256 has no effect. The reduction states what an 8-bit bin counter does
with an illegal start bin. It is not verified.

5 Corner turn and element transform
===================================

The corner turn moves ``X_e[f]`` of element ``e`` to slice ``t = f div 16``
without arithmetic, where it is local frequency ``fl = f mod 16``. For each
``fl``, the column ``X_e``, ``e = 0 .. 63``, is transformed by a 64-point
radix-2 decimation-in-frequency FFT with the butterfly of section 3. Stage
``s`` (0 .. 5) has span ``h = 32 >> s``, ``k = (i mod h) << s``, and the
factor is ``W(8k)``. The result stays in place, so slot ``q`` holds
wavenumber ``bitrev6(q)``, scaled by 1/64. This is the initial state
``S0[q][fl]``.

6 Depth stepping
================

Row ``r`` (0 .. rows - 1) uses layer 0 when ``r < layer1_row``, else layer 1
when ``r < layer2_row``, else layer 2. If ``layer2_row`` is not greater than
``layer1_row``, layer 1 is never used. Table entry ``T_l[q][fl]`` has host
index ``i = 16q + fl``. Every bin of the slice is rotated once a row::

    S_{r+1}[q][fl] = sat16(rnd(cmul(S_r[q][fl], T_l[q][fl]), 15))

The product ``S_{r+1}`` is the input of the row output of row ``r``, so row 0
already carries one rotation. The last row of a shot does not write its
product back, which has no effect on the image.

7 Frequency sum and row transform
=================================

Each slice sums the 16 products of a slot exactly,
``P[q] = sum over fl of S_{r+1}[q][fl]``, which fits 20 bits a component.
The partial row is the unscaled inverse transform
``p[n] = sum over k of P_k * exp(+j*2*pi*k*n/64)``, computed by six radix-2
decimation-in-time stages on the slot array ``v = P`` (bit-reversed input,
natural output). Stage ``s`` (0 .. 5) has span ``h = 1 << s`` and pairs ``i``
and ``i + h`` for every ``i`` with ``i mod 2h < h``. With
``m = (i mod h) * (32 >> s)``::

    t      = rnd(cmul(v[i+h], c(m)), 15)
    v[i]   = wrap32(v[i] + t)
    v[i+h] = wrap32(v[i] - t)

Stages 0 and 1 only have ``m = 0`` and ``m = 16``. They are exact, with
``t = v[i+h]`` for ``m = 0`` and ``t = (-v[i+h].im, v[i+h].re)`` for
``m = 16``, and run in the frequency sum on each group of four adjacent
slots. Stages 2 to 5 run as two radix-4 passes in the row buffer, and each
pass must give exactly the result of its two radix-2 stages. In these stages
every factor, including ``m = 0`` and ``m = 16``, goes through the multiplier
and the rounding with the constant of the table below. The constant of
``m + 16`` equals ``j`` times that of ``m``, but applying ``j`` after the
rounding gives a different result on ties, because ``rnd`` is not symmetric
about zero. The pixel ``p[n]`` of the slice is ``v[n]`` after stage 5.

The constants ``c(m) = (cr, ci)`` round ``32768*cos(2*pi*m/64)`` and
``32768*sin(2*pi*m/64)`` half away from zero and clamp to 16 bits. Their
values are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 10 15 15

   * - m
     - cr
     - ci
     - m
     - cr
     - ci
   * - 0
     - 32767
     - 0
     - 16
     - 0
     - 32767
   * - 1
     - 32610
     - 3212
     - 17
     - -3212
     - 32610
   * - 2
     - 32138
     - 6393
     - 18
     - -6393
     - 32138
   * - 3
     - 31357
     - 9512
     - 19
     - -9512
     - 31357
   * - 4
     - 30274
     - 12540
     - 20
     - -12540
     - 30274
   * - 5
     - 28899
     - 15447
     - 21
     - -15447
     - 28899
   * - 6
     - 27246
     - 18205
     - 22
     - -18205
     - 27246
   * - 7
     - 25330
     - 20788
     - 23
     - -20788
     - 25330
   * - 8
     - 23170
     - 23170
     - 24
     - -23170
     - 23170
   * - 9
     - 20788
     - 25330
     - 25
     - -25330
     - 20788
   * - 10
     - 18205
     - 27246
     - 26
     - -27246
     - 18205
   * - 11
     - 15447
     - 28899
     - 27
     - -28899
     - 15447
   * - 12
     - 12540
     - 30274
     - 28
     - -30274
     - 12540
   * - 13
     - 9512
     - 31357
     - 29
     - -31357
     - 9512
   * - 14
     - 6393
     - 32138
     - 30
     - -32138
     - 6393
   * - 15
     - 3212
     - 32610
     - 31
     - -32610
     - 3212

8 Slice reduction
=================

Image pixel ``n`` of row ``r`` is the sum of the eight partial pixels of that
row, ``wrap32`` per component. The image word is ``{Q[31:0], I[31:0]}``, and
the 64 pixels of a row leave in order ``n = 0 .. 63``.

9 Word widths and saturation
============================

The bounds below hold for every input, including full-scale samples,
twiddles and factors. The magnitude of a partial pixel stays below
47,460,000, so ``wrap32`` never changes a value and the row buffer can hold
every intermediate value in 32 bits. The widths are given in the following
table as signed bits.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Value
     - Bits
     - Saturation
   * - Butterfly sum ``a + b``
     - 17
     - Never fires, because ``rnd(a + b, 1)`` is within 16 bits
   * - Butterfly difference ``d``
     - 17
     -
   * - Butterfly product ``cmul(d, W)``, rounding included
     - 33
     - Fires on large ``d`` (time and element transforms)
   * - Split ``E``, ``O``, ``O2``
     - 17
     -
   * - Split sum ``(E << 15) + T``, rounding included
     - 34
     - Fires on strong bins
   * - Rotation ``cmul(S, T)``, rounding included
     - 33
     - Fires on large state with a factor above unit magnitude, and at
       ``(-32768, 0)`` times ``(-32768, 0)``
   * - Frequency sum ``P``
     - 20
     -
   * - After row stages 0 and 1
     - 22
     -
   * - Row product ``cmul(v, c)``
     - 43
     -
   * - Partial pixel
     - 27
     -
   * - Image pixel
     - 30
     -

The scaling of the transforms (1/256 over time, 1/64 over element) keeps
every bin of a shot in range, at the cost of resolution. An echo of 12-bit
amplitude gives initial state values of a few tens of LSBs.

10 Model functions
==================

The model functions used by the testbench and the unit checks are listed in
the following table. A complex value is a tuple ``(re, im)`` of Python
integers, and a packed word is accepted wherever a 16-bit complex value is.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Function
     - Result
   * - ``pack16(re, im)``, ``unpack16(word)``
     - Complex 16-bit word and its components
   * - ``nominal_twiddle()``
     - The 256 packed twiddle words of section 2
   * - ``time_transform(samples, twiddle, start_bin)``
     - 128 bins ``X[f]`` of one element, sections 3 and 4
   * - ``element_transform(column, twiddle)``
     - 64 values in slot order, section 5
   * - ``rotate(state, factor)``
     - One product of section 6
   * - ``freq_sum(products)``
     - ``P[q]`` for products indexed ``[slot][fl]``
   * - ``row_stages01(P)``, ``row_stages25(v)``
     - Row transform stages 0 and 1, and stages 2 to 5
   * - ``row_transform(P)``
     - All six stages, pixels in natural order
   * - ``run_shot(samples, twiddle, tables, setup, rotation_saturate)``
     - Dictionary with ``image`` ``[row][n]``, ``partial``
       ``[slice][row][n]``, ``spectra`` ``[e][f]`` and ``state0``
       ``[slice][q][fl]``. ``rotation_saturate(re, im)``, if given, replaces
       the clamp of the depth step, so that a case can count or alter clamps

``samples`` is ``[e][n]`` (64 by 512). ``tables[s][l]`` holds the 1024
packed factors of slice ``s`` and layer ``l`` by host index, and a layer that
no row uses may be ``None``. ``setup`` holds ``start_bin``, ``rows``,
``layer1_row`` and ``layer2_row``. The module also counts the clamps of each
saturation point in ``saturations``.

11 Test cases
=============

The generator ``tests/cases/generate.py`` writes every case from fixed seeds
with the model, in about 20 seconds, most of it for the checks of ``clamps``. Rerun it after any change to the model and
commit the result with it. Every case loads the nominal twiddle table and
writes only the table layers that its rows use. Samples are point-reflector
echoes (tone bursts on hyperbolic delays) with noise, at most about 4,000 in
magnitude, except in ``edges``. Rotation factors are unit-magnitude phase
steps for propagating wavenumbers and mild decays for evanescent ones. The
cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 11 7 7 9 9 9 12 36

   * - Case
     - Shots
     - Rows
     - Start bin
     - Layer 1 row
     - Layer 2 row
     - Host writes
     - Purpose
   * - ``workload``
     - 3
     - 64
     - 40
     - 20
     - 44
     - 3,332
     - Back-to-back shots through all three layers, tables by TABLE_ALL,
       row rate and fill
   * - ``short``
     - 1
     - 4
     - 24
     - 4
     - 4
     - 1,284
     - Resets, stalls and host runs
   * - ``tables``
     - 1
     - 4
     - 0
     - 4
     - 4
     - 8,452
     - Layer 0 tables written per slice by TABLE, different in every slice
   * - ``framing``
     - 3
     - 4
     - 64
     - 4
     - 4
     - 1,284
     - Short shot (1,000 beats), long shot (2,100 beats), normal shot
   * - ``edges``
     - 1
     - 8
     - 128
     - 3
     - 6
     - 3,332
     - Full-scale samples and factors, highest bins
   * - ``clamps``
     - 1
     - 20
     - 8
     - 20
     - 20
     - 1,284
     - Rotation clamps to both rails in I and Q, in every lane of every slice

In ``framing`` the first shot ends with ``ascan_tlast`` on beat 999 and its
samples 250 to 511 are zero in the expected image. The second shot carries
``ascan_tlast`` on beat 2,099, and its beats 2,048 to 2,099 hold random data
that must be discarded. In ``edges`` most elements carry one full-scale square
wave at a processed bin, in opposite sign on elements ``e`` and ``e + 32``.
Elements 32 to 39 carry one at ``start_bin + 1`` and elements 0 to 5 one at
``start_bin + 3``, bins that slice 0 rotates in lanes 1 and 3, and the others
random full-scale signs and constant and alternating rails. Its factors are
mostly full-scale corner values such as ``(-32768, -32768)`` and
``(32767, -32768)``, with one zero slot a layer. About 70% of them are corners
of gain sqrt(2), so that states of a few thousand reach the rotation clamp
within the eight rows and lanes other than lane 0 clamp as well. The generator fails
unless the case clamps at least once in the butterfly product of both
transforms, the split step and the rotation, the only saturation points that
can fire.

In ``clamps`` every factor is a corner of gain sqrt(2), so that the states of
every lane grow into the rotation clamp. The generator counts the clamps of
each lane of each slice by kind (I or Q, high or low rail) and fails unless
all 128 kinds occur and each changes the image when it is given the wrapped
value or the opposite rail instead. The counts go into ``clamps.mem``, and
the bench fails the run if any of them is zero.

12 Case files
=============

Each case directory holds four files for ``$readmemh``. Each starts with a
``//`` comment line saying that it is generated, and holds one hexadecimal
word a line. The files are described in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - File
     - Word
     - Contents
   * - ``counts.mem``
     - 32 bits
     - Word 0 host writes, 1 shots, 2 rows per shot, 3 lines of
       ``ascan.mem``, 4 lines of ``image.mem``, then for each shot ``k``
       word ``5 + 2k`` its beats as sent and word ``6 + 2k`` the index of
       its ``ascan_tlast`` beat, counted from 0 within the shot
   * - ``host.mem``
     - 64 bits
     - One AHB-Lite write a line, byte address in bits 51:32 and data in
       bits 31:0, in order: START_BIN, ROWS (rows minus one), LAYER1_ROW,
       LAYER2_ROW, the 256 twiddle entries, then the tables by ascending
       layer and index (slice first for TABLE). CTRL is not included
   * - ``ascan.mem``
     - 256 bits
     - One A-scan beat a line as sent, shots in order. Beat ``b`` carries
       sample ``b div 4`` of elements ``16 (b mod 4) + i`` in bits
       ``16i + 15 .. 16i``
   * - ``image.mem``
     - 64 bits
     - Every pixel of every row of every shot in order, ``{Q[31:0], I[31:0]}``

Table words are written as their even index followed by the odd index, so
each pair of halves completes one table word.

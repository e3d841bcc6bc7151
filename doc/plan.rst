Chiffon-VTF plan
================

.. This file is extended section by section; the arithmetic below is binding for the RTL, the reference model and the
   testbench.

Pipe arithmetic
---------------

Every pipe computes one key from one sample and its primitive's record. The arithmetic is defined here bit for bit, and
the reference model (``model/vtf_model.py``) follows it step by step.

Internal numbers
~~~~~~~~~~~~~~~~

Inside the pipe a number is a sign, a signed exponent ``E`` and a 17-bit mantissa ``M`` with its leading one in bit 16,
or zero. Its value is (-1)^sign x M x 2^(E-16). The exponent has no range limit in this definition; the RTL carries it
in 10 bits, which no input can overflow.

A record coefficient with exponent field ``e`` from 1 to 126 and fraction ``f`` becomes ``E = e - 63``, ``M = 2^16 + f``.
A field ``e`` = 0 gives zero. A field ``e`` = 127 marks the sample as rejected.

The integer coordinates x and y (0 to 31) become numbers: zero for 0, and otherwise ``E`` = the position of the leading
one (0 to 4) and ``M = x << (16 - E)``.

Every operation truncates toward zero. Normalizing a nonzero magnitude ``S`` whose leading one is in bit ``p`` gives
``M = S >> (p - 16)`` when ``p`` >= 16 and ``M = S << (16 - p)`` otherwise.

Multiply
  The product of two nonzero numbers has the sign of their signs' difference, and ``P = Ma x Mb`` (33 or 34 bits).
  If bit 33 of ``P`` is set, ``M = P >> 17`` and ``E = Ea + Eb + 1``; otherwise ``M = P >> 16`` and ``E = Ea + Eb``.
  A zero operand gives zero.

Sum
  The sum of two or three numbers aligns each nonzero term to the largest exponent ``Emax`` among them, with 8 guard
  bits: ``T = (M << 8) >> (Emax - E)``, which is 0 when the shift is 25 or more. The signed terms are added exactly. A
  zero total gives zero. Otherwise the magnitude ``S`` is normalized to ``M``, with ``E = Emax + p - 24`` for its leading
  one in bit ``p``, and the total's sign.

Reciprocal
  For a positive ``Q`` with fraction bits ``q = Mq - 2^16``, let ``i = q >> 9`` (7 bits) and ``t = q & 511``. With the
  table ``R[k] = floor((2^24 - 1) / (128 + k))`` for k = 0 to 128, the reciprocal is ``M = R[i] - (((R[i] - R[i+1]) x t)
  >> 9)`` and ``E = -Eq - 1``. ``M`` lies from 2^16 to 2^17 - 1, and its error is below 2^-15 of the value.

log2
  The log2 of a nonzero number, in 1/16 of a unit, is ``L = 16 E + ((M >> 12) & 15)``.

Steps
~~~~~

For a sample at (x, y) with coefficients Au to Cq:

1. ``U = sum(Au x, Bu y, Cu)``, ``V = sum(Av x, Bv y, Cv)``, ``Q = sum(Aq x, Bq y, Cq)``, each product by the multiply
   above.
2. A zero or negative ``Q`` rejects the sample. Otherwise ``W`` is the reciprocal of ``Q``.
3. The derivative numerators are ``Nux = sum(Au Q, -(U Aq))``, ``Nuy = sum(Bu Q, -(U Bq))``, ``Nvx = sum(Av Q, -(V Aq))``
   and ``Nvy = sum(Bv Q, -(V Bq))``. The true derivative is W^2 times each, which the LOD takes in the log domain.
4. Texture scaling adds the texture's log2 width to the exponents of ``Nux`` and ``Nuy``, and its log2 height to those of
   ``Nvx`` and ``Nvy``. The largest of the four scaled numbers by magnitude is the one with the largest exponent, and among
   equal exponents the largest mantissa. Zero is below every nonzero number.
5. If all four are zero, the LOD is -32768. Otherwise ``lod = L(largest) + 2 L(W) + BIAS``, with ``BIAS`` sign-extended
   from 8 bits, computed without overflow and then saturated to the 16-bit signed range.
6. The clamp bounds are ``low = MIN`` and ``high = min(MAX, 16 x last level)``. The clamped LOD is
   ``min(max(lod, low), high)``, and the mip level is that value shifted right by 4 (0 to 15).
7. ``u = U W`` and ``v = V W``, by the multiply above. Each becomes a fixed-point value with 16 fraction bits, ``F =
   trunc(|u| x 2^16)`` saturated at 2^23 - 1, negated for a negative ``u``. With repeat addressing the texture coordinate
   is ``T = F & 0xFFFF``; with clamp addressing it is ``T = 0`` for ``F < 0``, ``0xFFFF`` for ``F > 0xFFFF`` and ``F``
   otherwise.
8. With ``s = log2 width - mip - 7``, page x is ``T >> (16 - s)`` for ``s`` of 1 or more, and 0 otherwise. Page y uses
   ``v``, the log2 height and clamp v alike.
9. The key is ``{texture id, mip, page y, page x}``.

Example
~~~~~~~

A primitive with ``Au = 2^-5``, ``Cu = 0``, ``Bv = 2^-5``, ``Cv = 0``, ``Cq = 1`` and every other coefficient zero maps the
tile once onto the texture. On a 1024 x 1024 texture with 11 levels (last level 10) and ``LOD`` at its reset value, the
sample at (17, 3) has ``U = 17/32``, ``V = 3/32``, ``Q = 1`` and ``W`` = 1 - 2^-17 (the table's value at ``q`` = 0). The
numerators are ``Nux = Nvy = 2^-5`` and the others zero. Scaled by 2^10 the largest is 2^5, with ``L = 80``, and ``L(W) =
16 x (-1) + 15 = -1``, so ``lod = 78``, which is 4.875 levels, and the mip level is 4. At level 4 the texture is 64
texels wide, so ``s`` = 10 - 4 - 7 < 1 and both page numbers are 0. The key is ``{id, 4, 0, 0}``.

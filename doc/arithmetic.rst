Track arithmetic
================

This chapter gives every value that the datapath computes for a track,
from the 2D track record and the hit memory to z and theta. The RTL and
the bit-exact model compute exactly these integers. ``>>>`` is an
arithmetic shift right (floor), ``clamp(v, lo, hi)`` saturates, and all
other operations are exact integer arithmetic.

Weight sets
-----------

The card holds 20 weight sets, one for each sector. A set is the network
and the sector parameters that were trained with it. All words are
18-bit two's complement unless marked unsigned.

==========  =====  =========================================================
Offset      Count  Content
==========  =====  =========================================================
0           540    Hidden weights ``W1[j][i]`` at ``18*j + i``, Q5.12
540         30     Hidden biases ``B1[j]``, Q5.12
570         60     Output weights ``W2[k][j]`` at ``570 + 30*k + j``, Q5.12
630         2      Output biases ``B2[k]``, Q5.12. k = 0 is z, k = 1 is
                   theta.
632         9      Window offset per superlayer, whole segments
641         9      Drift scale ``S[s]`` per superlayer, unsigned 17 bits
650         9      Drift default ``DT[s]`` per superlayer, Q1.16
659         9      Position default ``DP[s]`` per superlayer, Q1.16
668         4      ``ZC``, ``ZH``, ``TC``, ``TH``: centre and half range of
                   z (``2^-8`` cm) and theta (``pi/65536`` rad)
==========  =====  =========================================================

A set is 672 words. The shadow store holds set ``n`` at ``672*n`` and the
card's global tables after the last set, at 13440:

==========  =====  =========================================================
Offset      Count  Content
==========  =====  =========================================================
13440       64     Sector table, 5-bit sector number per entry, 20 or more
                   marks an unused bin
13504       9      Maximum drift ``MD[s]`` per superlayer, 2 ns ticks,
                   at most 255
13513       9      Crossing constant ``K[s]`` per superlayer, unsigned 17 bits
==========  =====  =========================================================

The store image is 13,522 words. A copy moves one word a ``core`` cycle.

Sector selection
----------------

The card serves quadrant ``Q`` (register, 0 to 3), azimuth
``[Q*2048, Q*2048 + 2047]`` in track-record units. A track outside it
gets sector 31 and the quadrant flag. Otherwise

* ``phi_bin = (phi - Q*2048) >> 9`` (0 to 3),
* ``omega_bin = omega[12:9]`` (the top four bits of the signed curvature,
  0 to 15),
* ``sector = table[phi_bin*16 + omega_bin]``.

An entry of 20 or more makes the track invalid with the quadrant flag. The
result's sector field then carries the entry itself.

Crossing segment and window
---------------------------

For each superlayer ``s`` with ``N[s]`` segments and ``M[s] = N[s]/32``:

* ``c = phi * M[s]`` (segments with 8 fraction bits),
* ``d = (omega * K[s]) >>> 14`` (same unit),
* ``p = c - d``,
* ``centre = ((p >>> 8) + offset[s]) mod N[s]``, with the sector's window
  offset.

The window covers the 16 segments ``centre - 8`` to ``centre + 7``,
modulo ``N[s]``. A hit in segment ``g`` of the window has relative
position ``r = g - centre`` (modulo ``N[s]`` into ``[-8, 7]``).

``K[s]`` is ``round(16 * R[s] * N[s] / (4*pi))`` with ``R[s]`` the radius
of superlayer ``s`` in cm, so ``d`` is the azimuth change of the track
between the origin and the superlayer, in segments, for small curvature.

Card-local segments
-------------------

The card holds half of each superlayer: the quadrant and 45 degrees on
each side. Its first segment is ``F[s] = (Q*N[s]/4 - N[s]/8) mod N[s]``,
and segment ``g`` is held at local address ``(g - F[s]) mod N[s]`` when
that is below ``N[s]/2``. Hits outside the half are dropped by the
receiver and counted. Window segments outside the half never hold a hit.

Fastest hit
-----------

The event time ``T`` comes from the event-time word of the track's 2D
frame. A hit with time ``h`` (21 bits) in a window segment is a
candidate when

* ``t = (h - T) mod 2^21`` satisfies ``t <= MD[s]``,
* its 512 ns window number is ``T >> 8`` or ``(T >> 8) + 1`` (modulo
  8192) and matches the stored tag exactly.

The fastest hit is the candidate with the smallest ``t``. Among equal
``t`` the one with the smallest relative position wins. If the event
time word is not valid, the track is flagged and no hit is taken.

Network inputs
--------------

Input ``2s`` is the drift input and ``2s+1`` the position input of
superlayer ``s``. Both are Q1.16 (value ``x * 2^-16``).

* With a hit: ``x[2s] = clamp(((t * S[s]) >> 6) - 65536, -65536, 65536)``
  and ``x[2s+1] = r * 8192``.
* Without a hit: ``x[2s] = DT[s]`` and ``x[2s+1] = DP[s]``.

Network
-------

Hidden node ``j`` (0 to 29):

``a[j] = (B1[j] << 4) + sum over i of ((x[i] * W1[j][i]) >>> 12)``

``a`` is Q16 and fits 28 bits. The activation is ``h[j] = tanh16(a[j])``
with

* ``u = min(|a| >> 8, 1023)``,
* ``tanh16(a) = TANH[u]`` for ``a >= 0`` and ``-TANH[u]`` for ``a < 0``,
* ``TANH[u] = round(65536 * tanh((u + 0.5) / 256))`` (unsigned, at most
  65492). The table is generated, and the generator is committed.

Output ``k``:

``o[k] = (B2[k] << 4) + sum over j of ((h[j] * W2[k][j]) >>> 12)``

``y[k] = tanh16(o[k])``

The sums are order-independent, so the RTL may add in any order.

Range scaling
-------------

* ``z = clamp(ZC + ((y[0] * ZH) >>> 16), -32768, 32767)``
* ``theta = clamp(TC + ((y[1] * TH) >>> 16), 0, 65535)``

Floating-point reference
------------------------

The floating-point network computes the same function in double
precision with ``tanh`` itself, unquantized inputs
``x_t = t * S[s] / 2^22 - 1`` and ``x_p = r / 8``, and ``z = ZC + ZH*y0``,
``theta = TC + TH*y1``. Weights are quantized as
``round(w * 4096)``, clamped to 18 bits.

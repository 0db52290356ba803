Uddevalla-NCS algorithm
=======================

The design tests, for one PSS identity, every cell-ID group and both SSS
sequences of each group against two captured windows, at every lag of a
window, and keeps the eight best groups. This document defines each step
exactly, so that the reference model (``model/``) and the RTL give the same
bits. The sequences and the mapping to subcarriers follow 3GPP TS 36.211, and
the sections cited below are those of that specification. Only the scaling,
the IFFT rounding and the quantizer are the design's own.


Hypotheses
----------

A hypothesis is one cell-ID group and one SSS sequence::

   h = 2 * group + sf        group = 0 .. 167,  h = 0 .. 335

where sf = 0 is the sequence sent in subframe 0 and sf = 1 the sequence sent
in subframe 5. Pass p, slice s and lane j test hypothesis::

   h = p * SLICES * LANES + s * LANES + j

With four lanes that is group = 8p + 2s + (j >> 1) and sf = j & 1, so each
pass covers eight groups and both sequences of each. With five lanes the last
pass (p = 16) has room for hypotheses 336 to 339, which do not exist. Those
lanes read words that are never written, and the top ignores their scores.

Reference store layout
~~~~~~~~~~~~~~~~~~~~~~

A reference is 128 samples in eight 64-bit words, n = 0 to 7. Each slice has
four macros, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Reference
     - Slice
     - Macro
     - Address
   * - hypothesis of pass p, lane j < 4
     - s
     - j
     - 8p + n
   * - hypothesis of pass p, lane 4 (``LANES`` = 5)
     - s
     - n & 3
     - 192 + 2p + (n >> 2)
   * - CRS slot c (0 to 7)
     - 0
     - c & 3
     - ``CRS_BASE`` + 8 (c >> 2) + n

``CRS_BASE`` is 8 x ``PASSES``, 168 at four lanes and 136 at five. The CRS
reference for rank r is written to slot c = r.


SSS sequence
------------

The SSS of group N1 and PSS identity ``nid2`` follows section 6.11.2.1. The
indices are::

   q'  = floor(N1 / 30)
   q   = floor((N1 + q'(q'+1)/2) / 30)
   m'  = N1 + q(q+1)/2
   m0  = m' mod 31
   m1  = (m0 + floor(m' / 31) + 1) mod 31

Three 5-bit m-sequences, each started with x(0..4) = 0, 0, 0, 0, 1::

   x_s(i+5) = x_s(i+2) xor x_s(i)
   x_c(i+5) = x_c(i+3) xor x_c(i)
   x_z(i+5) = x_z(i+4) xor x_z(i+2) xor x_z(i+1) xor x_z(i)

give s~(i) = 1 - 2 x_s(i), c~(i) = 1 - 2 x_c(i) and z~(i) = 1 - 2 x_z(i) for
i = 0 to 30. For n = 0 to 30::

   s0(n) = s~((n + m0) mod 31)         s1(n) = s~((n + m1) mod 31)
   c0(n) = c~((n + nid2) mod 31)       c1(n) = c~((n + nid2 + 3) mod 31)
   z0(n) = z~((n + (m0 mod 8)) mod 31) z1(n) = z~((n + (m1 mod 8)) mod 31)

   subframe 0:  d(2n) = s0(n) c0(n)    d(2n+1) = s1(n) c1(n) z0(n)
   subframe 5:  d(2n) = s1(n) c0(n)    d(2n+1) = s0(n) c1(n) z1(n)

Here z0 and z1 stand for the standard's z1\ :sup:`(m0)` and
z1\ :sup:`(m1)`. Table 6.11.2.1-1 of the standard lists m0 and m1 for every
group and is a convenient check (group 30 gives 0 and 2, group 167 gives 2
and 9).


CRS sequence
------------

The CRS of antenna port 0 follows section 6.10.1.1, with the Gold sequence of
section 7.2::

   x1(0) = 1, x1(1..30) = 0
   x1(n+31) = x1(n+3) xor x1(n)
   x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
   c(n) = x1(n + 1600) xor x2(n + 1600)

x2(0) to x2(30) are bits 0 to 30 of::

   c_init = 2^10 * (7 (ns + 1) + l + 1) * (2 pci + 1) + 2 pci + N_CP

with N_CP = 1 for normal and 0 for extended cyclic prefix, taken modulo
2\ :sup:`31`. For any slot number up to 19 it stays below 151,582,704, so the
modulo never acts. The design uses::

   r(m) = (1 - 2 c(2m)) + j (1 - 2 c(2m+1))     m = 104 .. 115

which are the twelve values that fall in the central six resource blocks of
every bandwidth with an even number of resource blocks. The standard's factor
of 1/sqrt(2) is left out.


Subcarriers and IFFT bins
-------------------------

The reference covers the central six resource blocks, 72 resource elements
k = 0 to 71. Every element not listed here is 0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Resource element
     - Value
   * - SSS (section 6.11.2.2)
     - k = n + 5, n = 0 to 61
     - d(n)
   * - CRS (section 6.10.1.2)
     - k = 6i + (v + pci mod 6) mod 6, i = 0 to 11
     - r(104 + i)

with v = 0 when l = 0 and v = 3 otherwise. Resource element k goes to IFFT
bin::

   bin(k) = (k - 36) mod 128    for k < 36
   bin(k) = k - 35              for k >= 36

so the negative frequencies fill bins 92 to 127, the positive ones bins 1 to
36, and the DC bin 0 stays empty. The IFFT input is X[bin] = 256 x value, which
is +-256 for the SSS and +-256 +-j256 for the CRS.


IFFT arithmetic
---------------

The IFFT is an unscaled 128-point inverse DFT computed in the radix-2\ :sup:`2`
order. The result is defined by this recursion, in which every operation is
exact integer arithmetic except the twiddle products::

   IDFT_N(x), N = 128, 32 or 8, Q = N/4:
     for n3 = 0 .. Q-1:
       p = x[n3]   + x[n3+2Q]        r = x[n3]   - x[n3+2Q]
       q = x[n3+Q] + x[n3+3Q]        s = x[n3+Q] - x[n3+3Q]
       H00 = p + q       H01 = p - q
       H10 = r + j*s     H11 = r - j*s
       y_k1k2[n3] = TW(H_k1k2, N, n3 * (k1 + 2*k2))
     X_out[k1 + 2*k2 + 4*k3] = IDFT_Q(y_k1k2)[k3]

   IDFT_2(x) = (x0 + x1, x0 - x1)

The twiddle product multiplies by e\ :sup:`+j theta`, theta = 2 pi e / N, with
constants rounded to 12 fractional bits and the product rounded half up::

   TW(v, N, 0) = v
   TW(v, N, e) for e > 0:
     C  = floor(4096 cos(theta) + 0.5)
     S  = floor(4096 sin(theta) + 0.5)
     re = v.re * C - v.im * S
     im = v.re * S + v.im * C
     result = ((re + 2048) >> 12, (im + 2048) >> 12)

where ``>>`` is an arithmetic shift right (floor division by 4,096). No value
at any stage exceeds the sum of the input magnitudes plus a few units of
rounding (15,872 for the SSS), so 18-bit signed words never overflow.


Quantizer and packing
---------------------

Each output component v is reduced to two bits with a threshold T of 704
for the SSS and 448 for the CRS. Each threshold lies at about half the RMS
value of its IFFT output (about 1,430 for the SSS and 890 for the CRS), so
about 60% of the reference samples take the outer levels. Against an
unquantized reference this costs about 0.3 dB of correlation gain.

.. list-table::
   :header-rows: 1

   * - Component
     - Level
     - Code (bit 1 sign, bit 0 magnitude)
   * - v >= T
     - +3
     - 01
   * - 0 <= v < T
     - +1
     - 00
   * - -T <= v < 0
     - -1
     - 10
   * - v < -T
     - -3
     - 11

T is half the rms value of one output component, rounded to a multiple of
64. The unscaled IDFT gives a mean output power equal to the summed power of
the input bins, so one component has an rms of 256 x sqrt(31) = 1,425 for the
62 SSS bins and 256 x sqrt(6) x sqrt(2) = 887 for the twelve CRS bins. A
threshold near one rms value would be the best for a Gaussian-like signal with
levels 1 and 3. The lower threshold gives up about 0.3 dB of that gain and
puts more reference samples on the outer levels, so a lane's sum uses more of
the accumulator's range.

Reference sample t (0 to 127) is four bits, the I code in bits 1:0 and the Q
code in bits 3:2. Word n holds samples 16n to 16n + 15, sample t at bits
4 (t mod 16) + 3 down to 4 (t mod 16).


Capture windows and bank layout
-------------------------------

Set s (0 or 1), occurrence o (0 for A, 1 for B) and antenna a use bank
4s + 2o + a. Window sample w (0 to 1,023) is the w-th beat after the start
beat, at position (start + w) mod 38,400 unless the count restarts inside the
window, with start = ``cap_start_a`` or ``cap_start_b``. It is stored in
polyphase order:

* branch b = w & 1 and branch sample m = w >> 1,
* bank word 128b + (m >> 2),
* slot k = m & 3 at bits 16k + 15 down to 16k, as ``{q[7:0], i[7:0]}`` with i
  in the low byte.


Correlation and score
---------------------

A pass at lag L on occurrence o reads branch b = L & 1 of that occurrence's
banks from branch sample m0 = L >> 1. Lane j correlates the 128 branch samples
x_a(m0 + m), m = 0 to 127, of each antenna a with its reference r(m) =
ri(m) + j rq(m)::

   I_a = sum over m of ( xi(m0+m) ri(m) + xq(m0+m) rq(m) )
   Q_a = sum over m of ( xq(m0+m) ri(m) - xi(m0+m) rq(m) )

which is the real and imaginary part of the sum of x times the conjugate of r.
I_a and Q_a are 20-bit signed accumulators cleared at the first beat of the
pass. The score is::

   E     = I_0^2 + Q_0^2 + I_1^2 + Q_1^2          (unsigned)
   score = min(E >> 9, 2^24 - 1)                   (bits 32:9 of E, saturated)

The score saturates at 2\ :sup:`24` - 1 for E of 2\ :sup:`33` and above. The
design as frozen at RTL freeze kept ``(E >> 9) mod 2^24`` instead, so the
score of a strong neighbour wrapped. The late ECO on the slice changed that to
saturation. The widths are derived in the specification.


Pairing and frame timing
------------------------

At each lag the top takes, for every group g, the scores of hypotheses 2g and
2g + 1 from the A passes (s0A and s5A) and from the B passes (s0B and s5B),
and forms two 25-bit sums::

   sum0 = s0A + s5B     timing 0: A is subframe 0
   sum1 = s5A + s0B     timing 1: A is subframe 5

The lag's candidate for group g is (g, max(sum0, sum1), timing, lag), with
timing 0 when the sums are equal. The A scores are kept in the score store
between the A and B passes, at address g, with s0A in bits 23:0 and s5A in
bits 47:24.


Sorter
------

The sorter keeps a list of at most eight entries (group, sum, timing, lag) in
descending order of sum. It is cleared at the start of every sweep. The
candidates are offered in order of lag and, within a lag, of group, and each
is handled as follows:

* If its group is in the list and its sum is greater than that entry's sum,
  the old entry is removed and the new one is inserted after every entry whose
  sum is greater than or equal to the new sum.
* If its group is in the list and its sum is not greater, the list does not
  change.
* If its group is not in the list, it is inserted after every entry whose sum
  is greater than or equal to its sum, and a ninth entry, if any, is dropped.

A full list therefore drops a new group whose sum does not exceed the last
entry's sum, and among equal sums the entry offered first ranks first. The rank
of a cell is its position in the list after the last lag, 0 to 7. Every lag
offers 168 candidates, so the list is always full at the end of a sweep.


CRS confirmation
----------------

After the sweep, each of the eight cells is checked on the nearest symbol that
carries CRS for antenna port 0 (section 6.10.1.2) in occurrence A. The CRS
reference is generated for pci = 3g + ``nid2`` with the slot, symbol and
cyclic prefix of the table, and one pass runs at lag Lc = lag + d.

.. list-table::
   :header-rows: 1

   * - Configuration
     - SSS symbol
     - CRS symbol l
     - Slot ns, timing 0
     - Slot ns, timing 1
     - ``gen_cp``
     - Offset d
   * - FDD, normal CP
     - slot 0 or 10, l = 5
     - 4, same slot
     - 0
     - 10
     - 1
     - -274
   * - FDD, extended CP
     - slot 0 or 10, l = 4
     - 3, same slot
     - 0
     - 10
     - 0
     - -320
   * - TDD, normal CP
     - slot 1 or 11, l = 6
     - 0, next slot
     - 2
     - 12
     - 1
     - +276
   * - TDD, extended CP
     - slot 1 or 11, l = 5
     - 0, next slot
     - 2
     - 12
     - 0
     - +320

In FDD the CRS symbol is the symbol before the SSS, so d is minus one symbol
length (18 + 256 or 64 + 256). In TDD it is the first symbol of the next slot,
so d is the SSS useful part plus that symbol's cyclic prefix (256 + 20 or
256 + 64). The lag ranges of the specification keep Lc inside 0 to 769.

The CRS score of rank r is lane r & 3 of slice 0 in a pass with base address
``CRS_BASE`` + 8 (r >> 2). The cell is confirmed when its CRS score, as an
unsigned 24-bit number, is greater than or equal to the 24-bit threshold in
``CRS_THR2``, ``CRS_THR1`` and ``CRS_THR0``.

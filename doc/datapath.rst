..
   ----------------------------------------------------------------------------
   datapath.rst : front end, IF estimator and frequency shifter arithmetic
   ----------------------------------------------------------------------------

=============================================
Conegliano-BRX acquisition datapath
=============================================

1 Design
========

The acquisition datapath of a port turns the real ADC samples into complex
T/2 samples, estimates the burst's IF offset on the first half of the
preamble, and removes that offset from the replayed samples. It consists of
three units, each a pipeline that accepts one word in every cycle:
``brx_frontend``, ``brx_ifest`` and ``brx_shifter``. All arithmetic is fixed
point in two's complement. Rounding is half up (add half an LSB, then shift
right), and every narrowing to 8 bits saturates. The bit-accurate model in
``model/acquisition.py`` is the reference for every value given here.

A sample word holds the two T/2 samples of one symbol, ``{s1_q, s1_i, s0_q,
s0_i}``, each 8 bits, with ``s0`` the earlier. A phase or frequency of 1 LSB
in the 16-bit offset format is 2\ :sup:`-16` cycles per symbol, which is
15.26 kHz at 1 GBd.

.. table:: Unit summary

   ================  ====================================  ===================
   Module            Function                              Latency, cycles
   ================  ====================================  ===================
   ``brx_frontend``  Hilbert filter, mix by (-j)^k,        7
                     decimation by 2
   ``brx_ifest``     lag-4 data-aided correlation,         15 after symbol 127
                     CORDIC angle, seed
   ``brx_shifter``   NCO and two complex rotators          4
   ================  ====================================  ===================

2 Front end
===========

2.1 Ports
---------

The front end has no valid signal and runs in every cycle.

.. table:: ``brx_frontend`` ports

   ==================  =====  ====================================================
   Port                Dir    Function
   ==================  =====  ====================================================
   ``clk``             in     core clock
   ``rst_n``           in     synchronous reset, clears ``fe_data``
   ``adc_data[31:0]``  in     samples x(4t) to x(4t+3), x(4t) in bits 7:0
   ``fe_data[31:0]``   out    sample word of the samples centred in cycle t - 7
   ==================  =====  ====================================================

2.2 Image rejection and mix
---------------------------

The real signal x(k) carries the burst at the IF of fs/4. The analytic signal
is formed as x(k) + j y(k), where y is the output of a 15-tap antisymmetric
Hilbert filter. Its even taps are zero, so y at sample c is

   y(c) = sum over m = 1, 3, 5, 7 of h(m) (x(c - m) - x(c + m))

with the coefficients below in units of 2\ :sup:`-8`. They are a minimax fit
of unit gain over 0.15 to 0.85 of the Nyquist band (0.3 to 1.7 GHz), which
holds the burst's spectrum at any offset up to 150 MHz.

.. table:: Hilbert coefficients

   ======  =======  =================  ===============
   Tap     h(m)     Shift-add          Value
   ======  =======  =================  ===============
   1       159      128 + 32 - 1       0.62109
   3       44       32 + 8 + 4         0.17188
   5       17       16 + 1             0.06641
   7       6        4 + 2              0.02344
   ======  =======  =================  ===============

Over 0.3 to 1.7 GHz the filter's gain lies between 0.984 and 1.014, so the
image is rejected by at least 42 dB.

The analytic signal is mixed down by (-j)^k and decimated by 2. Only the even
samples of word t are kept, and there the mix is +1 for x(4t) and -1 for
x(4t+2):

   s0 = x(4t) + j y(4t)

   s1 = -(x(4t+2) + j y(4t+2))

The negation of ``s1_q`` is made by reversing the differences of its filter,
so it is exact before rounding.

2.3 Widths and scaling
----------------------

The gain from the real input to the complex output is 1, so a sine of
amplitude A at the IF gives complex samples of magnitude A. The table below
lists the widths of the arithmetic.

.. table:: Front end arithmetic

   =========================  ===========  ============================================
   Value                      Width        Rule
   =========================  ===========  ============================================
   difference d(m)            9 signed     exact
   product h(m) d(m)          17 signed    exact, shift-add
   sum of the four products   17 signed    exact, plus 128 for rounding
   ``s0_q``, ``s1_q``         8 signed     sum shifted right by 8, saturated
   ``s0_i``                   8 signed     x(4t), exact
   ``s1_i``                   8 signed     -x(4t+2), saturated (-128 gives 127)
   =========================  ===========  ============================================

2.4 Pipeline and alignment
--------------------------

The filter reaches 7 samples ahead of x(4t+2), to x(4t+9), which arrives in
cycle t + 2. Two of the seven cycles of latency are therefore the filter's
look-ahead, and the rest are pipeline stages. The word of cycle t leaves the
front end in cycle t + 7, and its centre samples are x(4t) and x(4t+2), so the
word on ``fe_data`` in cycle t + 7 is the symbol whose samples were on
``adc_data`` in cycle t. The partition's input register adds one cycle, which
gives ``FE_LATENCY`` = 8 from the pins.

.. table:: Front end pipeline, for the word of input cycle t

   ======  ================================================================
   Cycle   Stage
   ======  ================================================================
   t + 1   input register holds word t
   t + 3   input register holds word t + 2, the last one the filter needs
   t + 4   differences d(m) of both filters, real parts
   t + 5   tap products
   t + 6   sums with the rounding constant
   t + 7   ``fe_data``, rounded and saturated
   ======  ================================================================

The history holds the odd samples of words t - 2 to t + 2 and the even samples
of word t. ``rst_n`` clears only the output register. The pipeline refills
from ``adc_data`` during a reset, so ``fe_data`` is valid from the first cycle
after a reset of at least 7 cycles.

3 IF estimator
==============

3.1 Ports
---------

The estimator runs once per burst, started by ``est_start``.

.. table:: ``brx_ifest`` ports

   ======================  =====  =================================================
   Port                    Dir    Function
   ======================  =====  =================================================
   ``clk``                 in     core clock
   ``rst_n``               in     synchronous reset
   ``fe_data[31:0]``       in     sample word, symbol n in cycle T0 + n
   ``est_start``           in     symbol 0 on ``fe_data`` (cycle T0)
   ``est_seed[15:0]``      in     stored offset, held until ``est_done``
   ``est_done``            out    one cycle, ``est_offset`` valid
   ``est_offset[15:0]``    out    estimated offset, held until the next ``est_done``
   ======================  =====  =================================================

``est_start`` during an estimate restarts it. ``rst_n`` clears ``est_done``
and sets ``est_offset`` to 0.

3.2 Principle
-------------

Only ``s0`` of each word is used. With the known preamble symbol p(n) removed,
r(n) = s0(n) conj(p(n)) turns at the burst's offset f, in cycles per symbol.
The estimator forms the lag-4 correlation

   C = sum over n = 4 to 127 of r(n) conj(r(n - 4))

whose angle is 4f turns. Derotating every r(n) by the seed phase step
2 pi ``est_seed`` / 2\ :sup:`16` would turn C by exactly -4 ``est_seed``
units, so the derotation is applied to the angle instead of to the samples. A
lag of 4 gives four times the precision of a lag of 1. Its angle is
ambiguous modulo one turn, so the estimate is correct while the true offset
lies within 2\ :sup:`13` LSB (1/8 cycle per symbol, 125 MHz) of the seed.

3.3 Correlation
---------------

A preamble symbol is (1 - 2 ``neg_i``) + j(1 - 2 ``neg_q``). Its quadrant is
q = 2 ``neg_q`` + (``neg_i`` xor ``neg_q``), and conj(p(n)) p(n - 4) equals 2
j^k with k = (q(n - 4) - q(n)) mod 4. Each term is therefore computed as

   u(n) = s0(n) conj(s0(n - 4)) j^k

in which the factor 2 is dropped, because it does not change the angle. The
real products are 8 by 8 bits and take two stages. The products of s0(n) with
the upper and the lower nibble of s0(n - 4) are registered, then added.

.. table:: Estimator arithmetic

   =========================  ===========  ============================================
   Value                      Width        Rule
   =========================  ===========  ============================================
   real product               16 signed    exact, two stages
   Re, Im of s0(n) s0*(n-4)   17 signed    exact
   accumulator C, x and y     24 signed    exact, 124 terms, never overflows
   shift amount               4 unsigned   see 3.4
   CORDIC x, y                16 signed    truncating arithmetic shifts
   CORDIC angle z             16 unsigned  2\ :sup:`-16` turn, modulo 1 turn
   residual                   14 signed    (z / 4) - seed, modulo 2\ :sup:`14`
   ``est_offset``             16 signed    seed + residual, modulo 2\ :sup:`16`
   =========================  ===========  ============================================

3.4 Normalization
-----------------

C is scaled so that the CORDIC sees 14 significant bits whatever the signal
level. Let b be the position of the highest set bit of (x xor sx) or (y xor
sy), where sx and sy are the sign bits of x and y spread over the word. The
shift amount is max(0, b - 12), and x and y are shifted right arithmetically
by it, which leaves both in -8192 to 8191. If x is then negative, x and y are
negated and the angle starts at half a turn. Otherwise it starts at 0. The
start angle also carries 2 (half an LSB of the 14-bit angle) for rounding.

3.5 CORDIC
----------

Fourteen vectoring iterations follow, two a cycle. In iteration i (0 to 13),
when y is 0 or more, x becomes x + (y >> i), y becomes y - (x >> i), and a(i)
is added to z. Otherwise the signs are reversed. The shifts are arithmetic and
use the x and y of the iteration's start. The angles a(i) are atan(2^-i) in
units of 2\ :sup:`-16` turn, rounded.

.. table:: CORDIC angles

   ==========  ======================================================
   i           a(i)
   ==========  ======================================================
   0 to 6      8192, 4836, 2555, 1297, 651, 326, 163
   7 to 13     81, 41, 20, 10, 5, 3, 1
   ==========  ======================================================

3.6 Result
----------

The angle in units of 2\ :sup:`-14` turn is z shifted right by 2, and it
equals 4f in units of 2\ :sup:`-16` cycle per symbol. The residual is that
value less the seed, taken modulo 2\ :sup:`14` as a signed number, and
``est_offset`` is the seed plus the residual, modulo 2\ :sup:`16`.
``est_seed`` is read in cycles T0 + 140 and T0 + 141, which the seed's hold
until ``est_done`` covers.

3.7 Timing
----------

The table below gives the cycles of one estimate. ``est_done`` is high in cycle
T0 + 142, 15 cycles after symbol 127 was on ``fe_data``. An assertion in the RTL
checks that every ``est_done`` follows its ``est_start`` by exactly 142 cycles
and that this is within ``EST_LATENCY`` (24) of symbol 127.

.. table:: Estimator timing, T0 is the cycle of ``est_start``

   ===============  ============================================================
   Cycle            Registered value
   ===============  ============================================================
   T0 + 1 + n       ``s0`` of symbol n, preamble symbol n
   T0 + 2 + n       nibble products of s0(n) and s0(n - 4)
   T0 + 3 + n       Re and Im of the product, rotation k
   T0 + 4 + n       C including term n, for n = 4 to 127
   T0 + 132         shift amount
   T0 + 133         normalized and folded x, y, start angle
   T0 + 134 + s     after CORDIC iterations 2s and 2s + 1, s = 0 to 6
   T0 + 141         residual
   T0 + 142         ``est_done``, ``est_offset``
   ===============  ============================================================

4 Frequency shifter
===================

4.1 Ports
---------

The shifter runs in every cycle, inside and outside bursts.

.. table:: ``brx_shifter`` ports

   =====================  =====  ==================================================
   Port                   Dir    Function
   =====================  =====  ==================================================
   ``clk``                in     core clock
   ``rst_n``              in     synchronous reset
   ``pb_data[31:0]``      in     replayed sample word
   ``pb_tag``             in     tag of ``pb_data`` (``brx_tag_t``)
   ``sh_offset[15:0]``    in     offset, loaded at ``pb_tag.first``
   ``sh_data[31:0]``      out    rotated sample word, 4 cycles after ``pb_data``
   ``sh_tag``             out    ``pb_tag`` delayed by 4 cycles
   =====================  =====  ==================================================

4.2 Oscillator
--------------

The oscillator keeps two 17-bit phases in units of 2\ :sup:`-17` turn, one
for each T/2 sample. In the cycle in which ``pb_tag.first`` is high the offset
register takes ``sh_offset``, the ``s0`` phase is 256 and the ``s1`` phase is
256 - ``sh_offset``. In every cycle both phases then step by -2 times the
offset, so symbol n sees

   phase0(n) = 256 - 2 n offset

   phase1(n) = 256 - (2 n + 1) offset

modulo 2\ :sup:`17`. The 256 is half a table step, so the table index
phase[16:9] is the phase rounded to the nearest step of 1/256 turn, and
``s0`` of symbol 0 is rotated by exactly 0. The ``s1`` start phase is
registered from ``sh_offset`` in every cycle, which burst control holds
steady for 8 cycles before ``pb_tag.first``. Outside bursts the phases go on
stepping with the last offset. ``rst_n`` clears the offset and both phases.

4.3 Sine and cosine
-------------------

A 65-entry quarter-wave table S(a) = round(256 sin(2 pi a / 256)) gives the
magnitudes, with S(64) = 256. For index p with quadrant Q = p[7:6] and a =
p[5:0], the magnitudes and signs are chosen as listed below.

.. table:: Quadrant selection

   ===  ===========  ===========  ==========  ==========
   Q    abs(cos)     abs(sin)     cos sign    sin sign
   ===  ===========  ===========  ==========  ==========
   0    S(64 - a)    S(a)         +           +
   1    S(a)         S(64 - a)    -           +
   2    S(64 - a)    S(a)         -           -
   3    S(a)         S(64 - a)    +           -
   ===  ===========  ===========  ==========  ==========

4.4 Rotators
------------

Each T/2 sample s = s_i + j s_q is multiplied by cos + j sin of its phase:

   re = s_i cos - s_q sin

   im = s_i sin + s_q cos

The four products are 8-bit signed samples by 9-bit magnitudes, made in two
stages from the magnitude's upper five and lower four bits. The signs enter
in the next stage as inversion and carry of the summed operands, with 128
added for rounding. ``sh_data`` takes each sum shifted right by 8 and
saturated to 8 bits. The sum is exact in 18 bits. A sample of magnitude
above 127 saturates when it is rotated toward an axis (for example -128 - 128j
by 45 degrees).

.. table:: Shifter pipeline, for ``pb_data`` in cycle t

   ======  ================================================================
   Cycle   Stage
   ======  ================================================================
   t       phase select, table index, quadrant
   t + 1   magnitudes, signs and the sample word registered
   t + 2   nibble products registered
   t + 3   signed sums with the rounding constant registered
   t + 4   ``sh_data`` and ``sh_tag``
   ======  ================================================================

5 Reset
=======

Only control registers and the oscillator are reset. The table below lists the
state that ``rst_n`` sets.

.. table:: Reset values

   ============  ===========================================  ============
   Unit          Registers                                    Value
   ============  ===========================================  ============
   front end     ``fe_data``                                  0
   estimator     cycle count, busy flag, ``est_done``,        0
                 ``est_offset``
   estimator     preamble generator                           all ones
   shifter       offset, both phases, tag pipeline            0
   ============  ===========================================  ============

The other datapath registers are not reset. Their values reach the outputs
only through the first 7 cycles of the front end after power-up, the first 4
cycles of the shifter, and an estimate, which the next ``est_start`` replaces.

6 Verification
==============

Each unit has a testbench that drives the RTL with the model's inputs and
compares every output bit in every cycle after reset with the model's
outputs. The vectors are written by a script from the model. The cases are
listed below.

.. table:: Unit test cases

   ================  ==========================================================
   Unit              Cases
   ================  ==========================================================
   ``brx_frontend``  heterodyne QPSK at a 40 MHz offset, random words, full-scale
                     tones at 0.08, 0.25 and 0.42 fs, saturating extremes, a
                     reset in mid-stream
   ``brx_ifest``     31 estimates: through the front end model, offsets up to
                     half a cycle per symbol, seeds near the wrap, amplitudes
                     from 2 to 127, zero input, a restart by ``est_start``, a
                     reset during an estimate
   ``brx_shifter``   13 bursts with offsets 0, 1, -1, 32767, -32768 and random,
                     offset changes outside bursts, -128 samples, random tags,
                     a reset between bursts
   ================  ==========================================================

The model's own test builds a heterodyne QPSK burst (4 GS/s, IF at fs/4 plus
an offset, raised-cosine pulses with roll-off 0.2, noise), runs the
front end and the estimator, and prints the true and estimated offsets. The
estimate is within 0.2 MHz for offsets from -170 to 80 MHz.

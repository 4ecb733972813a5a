..
   ----------------------------------------------------------------------------
   equalizer.rst : equalizer and carrier loop arithmetic
   ----------------------------------------------------------------------------

==============================================
Conegliano-BRX equalizer and carrier loop
==============================================

1 Design
========

The equalizer and the carrier loop of a port turn the shifted T/2 samples into
QPSK soft decisions, one symbol a cycle. ``brx_equalizer`` is a T/2-spaced
complex FIR filter with ``TAPS`` taps whose coefficients adapt by delayed LMS.
``brx_carrier`` rotates the filter output by the loop's phase estimate, decides
the symbol, and closes a second-order phase loop. The carrier also forms the
equalizer's error, rotated back into the equalizer's frame, so that one
decision serves both loops. Both units train on the known preamble and run
decision-directed on the payload.

All arithmetic is fixed point in two's complement. Every narrowing that can
overflow saturates. A right shift is arithmetic and truncates unless the
rounding is stated. The bit-accurate model in ``model/eq_carrier.py`` is the
reference for every value given here, for every ``TAPS`` from 3 to 7.

The two units are connected as shown in the table below. Cycle n is the cycle
in which symbol n is on ``sh_data``.

.. table:: Unit summary

   ==================  =====================================  ===================
   Module              Function                               Output, cycle
   ==================  =====================================  ===================
   ``brx_equalizer``   FIR filter and tap update              ``eq_data`` n + 6
   ``brx_carrier``     rotator, decision, loop, soft bits     ``cr_soft`` n + 9
   ``brx_carrier``     equalizer error                        ``cr_error`` n + 9
   ``brx_equalizer``   tap registers after the update         n + 13
   ==================  =====================================  ===================

2 Formats
=========

The values that cross the two units' ports have the formats below.

.. table:: Formats

   ==================  ==========  ===================================================
   Value               Width       Meaning
   ==================  ==========  ===================================================
   input sample        8 signed    ``sh_data``, one LSB is one ADC step
   tap                 11 signed   t / 2\ :sup:`9`, so 512 is 1.0
   tap accumulator     20 signed   the tap is its upper 11 bits
   ``eq_data``         10 signed   I in bits 9:0, Q in bits 19:10
   reference symbol    ..          (+-128, +-128) on the ``eq_data`` scale
   ``cr_error``        8 signed    I in bits 7:0, Q in bits 15:8
   phase               22 bits     one LSB is 2 pi / 2\ :sup:`22`
   drift               16 signed   phase step per symbol, 2 pi drift / 2\ :sup:`22`
   integrator          24 signed   drift times 2\ :sup:`8`
   cosine, sine        10 signed   odd values, one LSB is 1/512
   soft bit            4 signed    -7 to 7, positive for a transmitted +1
   ==================  ==========  ===================================================

A drift LSB is 238.4 Hz at 1 GBd, so the drift covers offsets up to 7.8 MHz.
The drift is the residual left after the frequency shifter, which the IF
estimate places within a few hundred kHz.

The reference symbols lie at +-128 on ``eq_data``. With the seed's center tap
at 1.0 the filter has a gain of 2, so its input is at unit gain when the
symbols on ``sh_data`` lie at +-64. The taps reach +-2.0, which lets the
equalizer meet the reference for input symbols from about +-32 to +-120.

3 Equalizer
===========

3.1 Ports
---------

The equalizer takes one sample word and one tag in every cycle.

.. table:: ``brx_equalizer`` ports

   =========================  =====  ==================================================
   Port                       Dir    Function
   =========================  =====  ==================================================
   ``clk``                    in     core clock
   ``rst_n``                  in     synchronous reset
   ``sh_data[31:0]``          in     sample word ``{s1_q, s1_i, s0_q, s0_i}``
   ``sh_tag``                 in     tag of ``sh_data`` (``brx_tag_t``)
   ``seed_taps[153:0]``       in     taps loaded at ``sh_tag.first``
   ``cfg_mu_train[3:0]``      in     step exponent on training symbols
   ``cfg_mu_track[3:0]``      in     step exponent on payload symbols
   ``cfg_adapt``              in     tap update enabled
   ``cr_error[15:0]``         in     error of the symbol on ``eq_data`` 3 cycles before
   ``eq_data[19:0]``          out    filter output, 6 cycles after ``sh_data``
   ``eq_tag``                 out    ``sh_tag`` delayed by 6 cycles
   ``eq_taps[153:0]``         out    current taps, zero above ``TAPS``
   ``eq_done``                out    one cycle, the final taps of a burst stand
   =========================  =====  ==================================================

Tap k of ``seed_taps`` and ``eq_taps`` has its I part in bits 22k+10:22k and
its Q part in bits 22k+21:22k+11. Seed bits above tap ``TAPS`` - 1 are
ignored.

3.2 Filter
----------

The T/2 samples are numbered so that ``s0`` of symbol n is x(2n) and ``s1`` is
x(2n + 1). With the center tap c = (``TAPS`` - 1) / 2, the output of symbol n
is

   Y(n) = sum over k = 0 to TAPS - 1 of w(k) x(2n + c - k)

   y(n) = sat10((Y(n) + 128) >> 8)

where w(k) x is the complex product of the 11-bit tap and the 8-bit sample.
The center tap is therefore aligned with ``s0``, and the filter reaches one
symbol ahead, to x(2n + 3) at most. The products are exact, Y(n) is exact in
22 bits, and y(n) is rounded half up and saturated to 10 bits.

3.3 Adaptation
--------------

The error e(n) of symbol n arrives on ``cr_error`` in cycle n + 9. The update
of tap k is

   g(k) = e(n) conj(x(2n + c - k))

   a(k) <- sat20(a(k) + round(g(k) 2\ :sup:`5` / 2\ :sup:`mu`))

where a(k) is the tap's 20-bit accumulator, g(k) is exact in 17 bits, and the
rounding adds the bit below the result (half up). mu is ``cfg_mu_train`` when
the symbol's tag has ``train`` set and ``cfg_mu_track`` otherwise. The
accumulator is written when the symbol's tag has ``valid`` set and
``cfg_adapt`` is 1, and holds otherwise, so the taps hold outside bursts.

In normalized units, where an input symbol at unit gain and the reference have
magnitude 1 a rail, the step is 2\ :sup:`-mu` e conj(x). The update of symbol n
reaches the filter for symbol n + 11, so the LMS is delayed by 11 symbols.

In the cycle in which ``sh_tag.first`` is high, every accumulator takes its
seed tap in its upper 11 bits and zero below. The load takes precedence over
an update, which cannot fall in the same cycle because bursts are at least 64
symbols apart.

3.4 Pipeline
------------

The table below gives the cycles of symbol n. Sample words are kept in a
shift register of 11 words, so that the update finds the samples of symbol n
when its error arrives.

.. table:: Equalizer pipeline

   ========  =====================================================================
   Cycle     Registered value
   ========  =====================================================================
   n + 1     sample word n
   n + 2     sample word n + 1, the last one of symbol n
   n + 3     tap by nibble products, each tap times the upper and lower four
             bits of a sample
   n + 4     each tap's complex product
   n + 5     sums of up to three taps, with 128 in the first
   n + 6     ``eq_data``, ``eq_tag``
   n + 10    error by nibble products, e(n) times the upper and lower four bits
             of each sample
   n + 11    g(k)
   n + 12    shifted increment and its rounding bit
   n + 13    accumulators, ``eq_done`` after the last symbol
   ========  =====================================================================

The filter reads the taps in cycle n + 2, and the accumulator written at the
end of cycle n + 12 is first read for symbol n + 11.

4 Carrier loop
==============

4.1 Ports
---------

The carrier loop takes one symbol and one tag in every cycle.

.. table:: ``brx_carrier`` ports

   ========================  =====  ===================================================
   Port                      Dir    Function
   ========================  =====  ===================================================
   ``clk``                   in     core clock
   ``rst_n``                 in     synchronous reset
   ``eq_data[19:0]``         in     equalizer output
   ``eq_tag``                in     tag of ``eq_data``
   ``seed_drift[15:0]``      in     drift loaded at ``eq_tag.first``
   ``cfg_kp[3:0]``           in     proportional gain exponent
   ``cfg_ki[3:0]``           in     integral gain exponent
   ``cfg_pass_limit[6:0]``   in     most decision errors for a pass
   ``cr_soft[7:0]``          out    soft bits, Q in 7:4, I in 3:0, 3 cycles after
                                    ``eq_data``
   ``cr_tag``                out    ``eq_tag`` delayed by 3 cycles
   ``cr_lock``               out    preamble test passed so far, final from the first
                                    payload symbol to the end of the burst
   ``cr_drift[15:0]``        out    current drift
   ``cr_done``               out    one cycle, the final drift of a burst stands
   ``cr_error[15:0]``        out    equalizer error, aligned with ``cr_soft``
   ========================  =====  ===================================================

4.2 Rotator
-----------

Symbol y on ``eq_data`` is rotated by the loop phase theta:

   z = sat10((y (c - j s) + 256) >> 9)

for each rail, where c + j s is the table's value for theta. The products are
10 by 10 bits and exact, and the sums are exact in 21 bits.

4.3 Sine and cosine
-------------------

The table uses the upper 9 bits of the phase: quadrant q = theta[21:20] and
index i = theta[19:13]. A 128-entry quarter-wave table holds

   u(i) = round((511 cos((i + 0.5) pi / 256) - 1) / 2)

from 255 down to 1, and the magnitudes are C(i) = 2 u(i) + 1 and S(i) = 2
u(127 - i) + 1. Each value is therefore odd, and taken at the middle of its
step, which rounds the phase to the nearest of 512 steps. The quadrant selects
swap and signs as listed below.

.. table:: Quadrant selection

   ===  ========  ========
   q    c         s
   ===  ========  ========
   0    C(i)      S(i)
   1    -S(i)     C(i)
   2    -C(i)     -S(i)
   3    S(i)      -C(i)
   ===  ========  ========

The negative of an odd value v is v with bits 9:1 inverted, so the signs cost
no adder. The magnitude of c + j s lies within 0.3% of 511/512.

4.4 Decision and errors
-----------------------

The reference of a training symbol (``train`` set) is the known preamble
symbol from ``brx_preamble``, restarted by ``first`` and stepped once a
symbol. Otherwise it is the hard decision, whose bit is the sign of z on each
rail (0 gives +1). With the reference signs r_i and r_q (+1 or -1), the
carrier computes

   p = r_i z_q - r_q z_i

   E = r_i c - r_q s - 4 y_i + j (r_i s + r_q c - 4 y_q)

   e = sat8(E >> 2) on each rail

p is the phase detector's output, exact in 11 bits. It equals 256 sin(phi)
for a symbol on the reference circle turned by phi. e is the equalizer's error
d exp(j theta) - y on the ``eq_data`` scale, where d is the reference symbol at
+-128, so the equalizer adapts toward the phase that the loop tracks.

Each soft bit is z >> 5 on its rail, saturated to -7 and +7, so a symbol on
the reference gives +-4, and its sign bit is the hard decision bit. -8 is never
sent, because the FEC decoder reads a soft bit as a symmetric log-likelihood
ratio.

4.5 Loop filter and phase
-------------------------

The loop is a proportional and integral filter on p. For a symbol with
``valid`` set:

   P = (p 2\ :sup:`11`) >> kp

   D <- sat24(D + p 2\ :sup:`19 - ki`)

   v <- ((D >> 8) + P) modulo 2\ :sup:`22`

   theta <- (theta + v) modulo 2\ :sup:`22`

where D is the integrator and v the phase step of the next cycle. ``cr_drift``
is D >> 8. For other symbols P and the increment of D are zero, so the drift
holds outside bursts while the phase keeps turning. The step v uses D before
the symbol's increment, as in the usual discrete PI filter. For kp above 11 the
shift truncates.

A phase error of phi radians gives p = 256 phi, which changes the phase by
(pi / 4) 2\ :sup:`-kp` phi and the drift by (pi / 4) 2\ :sup:`-ki` phi. The
effective gains are therefore pi / 4 times the nominal 2\ :sup:`-kp` and
2\ :sup:`-ki`. With the defaults (kp 3, ki 8) the natural frequency is 0.055
rad a symbol and the damping 0.9.

4.6 Burst start
---------------

In the cycle in which ``eq_tag.first`` is high, symbol 0 is rotated by the
table's value for phase 0, and the loop registers are loaded as below, so that
symbol n is rotated by n times the seed drift until its own phase errors
arrive at symbol 6.

.. table:: Loads at ``eq_tag.first``

   ===============  ====================================================
   Register         Value
   ===============  ====================================================
   integrator D     ``seed_drift`` 2\ :sup:`8`
   phase step v     ``seed_drift``, sign-extended
   phase theta      2 ``seed_drift``, for symbol 2
   table output     the value for ``seed_drift``, for symbol 1
   ===============  ====================================================

The symbols before a burst are outside it, so their phase errors do not reach
the loaded registers.

4.7 Preamble test
-----------------

A 7-bit count is cleared by the decision of symbol 0 and counts the
``check`` symbols (preamble 192 to 255) whose hard decision differs from the
known symbol in either rail. ``cr_lock`` is high while the count, including
the symbol on ``cr_soft``, is at most ``cfg_pass_limit``. It is final from
the first payload symbol to the end of the burst.

4.8 Pipeline and loop latency
-----------------------------

The table below gives the cycles of the symbol that is on ``eq_data`` in cycle
m. Each row is one register stage.

.. table:: Carrier pipeline

   ========  =====================================================================
   Cycle     Registered value
   ========  =====================================================================
   m + 1     products of y by the upper five and the lower five bits of c and s
   m + 2     z, rounded and saturated
   m + 3     p, e, soft bits, preamble count, ``cr_soft``, ``cr_tag``, ``cr_lock``
   m + 4     phase step v and integrator D, ``cr_done`` after the last symbol
   m + 5     phase theta
   m + 6     table output c, s, used for the symbol on ``eq_data`` in m + 6
   ========  =====================================================================

The loop from the rotator input to the next rotation therefore closes in
exactly 6 cycles: two for the complex multiply, one for decision and phase
error, one for the loop filter, one for the phase accumulator and one for the
table. Each of these is a single register with no path around it, and the RTL
asserts that the table output of cycle m + 6 carries a mark set by the symbol
on ``eq_data`` in cycle m. The integral path passes the integrator first and
closes in 7 cycles.

5 Reset
=======

Only control registers are reset. The table below lists them.

.. table:: Reset values

   ============  ===============================================  ============
   Unit          Registers                                        Value
   ============  ===============================================  ============
   equalizer     tag pipeline, ``eq_done``                        0
   carrier       tag pipeline, count, ``cr_lock``, ``cr_done``    0
   carrier       preamble generator                               all ones
   ============  ===============================================  ============

The taps, the loop's integrator, step and phase are not reset. A burst loads
them at its first symbol, and burst control reads ``eq_taps`` and ``cr_drift``
only at ``eq_done`` and ``cr_done``.

..
   ----------------------------------------------------------------------------
   interface.rst : ports, streams and registers of Conegliano-BRX
   ----------------------------------------------------------------------------

===========================================
Conegliano-BRX interface specification
===========================================

1 Overview
==========

Conegliano-BRX receives the upstream bursts of eight PON ports. Each port takes
the real samples of one ADC and delivers QPSK soft decisions, which the block
merges into one AXI4-Stream for the FEC decoder. Bursts are started by
descriptors from the MAC. Registers are reached over the chip's register ring.
Everything here is seen at the block's pins. All data ports are synchronous to
``clk`` except the register ring, which is synchronous to ``ring_clk``.

2 Ports
=======

The block's ports are listed below by interface. Directions are those of the
block.

.. table:: Block ports

   ========================  =====  ========  ====================================================
   Port                      Dir    Clock     Function
   ========================  =====  ========  ====================================================
   ``clk``                   in     ..        core clock, 1.0 GHz, from the ADC rate
   ``rst_n``                 in     async     core reset, active low
   ``adc0_data[31:0]``       in     clk       port 0 samples, four a cycle, earliest in bits 7:0
   ...                       ..     ..        ..
   ``adc7_data[31:0]``       in     clk       port 7 samples
   ``grant_valid``           in     clk       descriptor valid
   ``grant_data[63:0]``      in     clk       descriptor
   ``grant_ready``           out    clk       descriptor accepted when high with ``grant_valid``
   ``fec_tvalid``            out    clk       FEC stream, AXI4-Stream
   ``fec_tdata[127:0]``      out    clk       header or sixteen soft decisions, soft bits -7 to +7
   ``fec_tkeep[15:0]``       out    clk       valid bytes of a payload beat
   ``fec_tlast``             out    clk       last beat of a burst
   ``fec_tid[2:0]``          out    clk       port number
   ``fec_tuser``             out    clk       header beat, or with ``fec_tlast`` a cut burst or one
                                                without lock
   ``fec_tready``            in     clk       FEC decoder ready
   ``ring_clk``              in     ..        register ring clock, 100 MHz, asynchronous to ``clk``
   ``ring_rst_n``            in     async     register ring reset, active low
   ``ring_in_valid``         in     ring_clk  ring byte from the west neighbour
   ``ring_in_first``         in     ring_clk  first byte of a message
   ``ring_in_data[7:0]``     in     ring_clk  ring byte
   ``ring_in_ready``         out    ring_clk  byte accepted when high with ``ring_in_valid``
   ``ring_out_valid``        out    ring_clk  ring byte to the east neighbour
   ``ring_out_first``        out    ring_clk  first byte of a message
   ``ring_out_data[7:0]``    out    ring_clk  ring byte
   ``ring_out_ready``        in     ring_clk  neighbour ready
   ``scan_en``               in     ..        scan shift enable
   ``scan_mode``             in     ..        scan test mode, reset and clock control
   ``scan_in[42:0]``         in     ..        scan chain inputs
   ``scan_out[42:0]``        out    ..        scan chain outputs
   ========================  =====  ========  ====================================================

Every input lands in a register and every output leaves one. No combinational
path joins two ports. In functional use ``scan_en`` and ``scan_mode`` are held
low.

3 ADC buses
===========

Each ``adc<k>_data`` bus carries four consecutive real samples of 4 GS/s in
every cycle. Sample *m* of the cycle (0 the earliest) is in bits ``8m+7:8m`` as
an 8-bit two's complement number. The IF lies at a quarter of the sample rate.
The bus has no valid signal, so the samples must be continuous. Symbol *n* of a
burst occupies exactly one cycle of the bus. The cycle in which preamble symbol
0 is on the bus is set by the burst's start time (section 4).

4 Grant stream
==============

4.1 Transfer
------------

A descriptor is transferred in a cycle in which ``grant_valid`` and
``grant_ready`` are both high. ``grant_ready`` comes from a register, so a
descriptor offered while it is high is taken. Transferred descriptors are
handled in order. A descriptor transferred while the input register is empty
enters it, and one transferred while it is full enters the skid register, which
then holds ``grant_ready`` low. A descriptor transferred in the cycle in which
the input register's descriptor leaves enters the input register, and
``grant_ready`` stays high. Every descriptor spends at least two cycles in the
input register, so the block takes two descriptors in a row at most, and one
every two cycles on average.

A grant for a port whose queue is full waits in the input register, before it
is checked, until that queue has room. The skid register still takes the next
descriptor and then holds ``grant_ready`` low, which holds the stream for every
port.

4.2 Descriptor format
---------------------

Bits 63:62 give the type. The fields of the two defined types are listed below.

.. table:: Descriptor fields

   ==========  ========  ===================================================
   Type        Bits      Field
   ==========  ========  ===================================================
   grant, 00   31:0      start time, the counter value of preamble symbol 0
   grant, 00   47:32     burst length in symbols, preamble included
   grant, 00   55:48     ONU
   grant, 00   58:56     port
   grant, 00   61:59     ignored
   set, 01     31:0      time T
   set, 01     61:32     ignored
   ==========  ========  ===================================================

Types 10 and 11 are dropped and counted in ``DROP_TYPE``.

4.3 Time base
-------------

The block keeps a 32-bit cycle counter that advances by one in every cycle of
``clk``. After ``rst_n`` the counter has no meaning (``TIME_SET`` is 0). A set
descriptor loads it: the counter reads T in the cycle in which that descriptor
was transferred at the pins, and T + 1 in the next, however long the descriptor
waited inside the block. The MAC aligns its own time base to that handshake.
Loading the time also drops every queued grant that has not started, on every
port, and counts each in ``DROP_FLUSH``. A burst that has started runs to its
length.

4.4 Grant rules
---------------

A grant is checked in the cycle in which it leaves the input register for its
port's queue, against the counter value *now* of that cycle. That is two cycles
after its transfer at the pins, or three when it entered through the skid
register, unless it waits for a full queue. A grant that waited for a full
queue is checked in the cycle after the head of that queue leaves it, one cycle
before that burst's start time. The checks are made
in the order below, and the first that fails drops the grant and increments its
counter. Differences are taken modulo 2\ :sup:`32`.

.. table:: Grant checks

   =====  ================================================  ================
   Order  Condition for a drop                              Counter
   =====  ================================================  ================
   1      ``TIME_SET`` is 0                                 ``DROP_NOTIME``
   2      length below 512                                  ``DROP_LENGTH``
   3      d = start - now is below ``LEAD_MIN``, or d is    ``DROP_LATE``
          2\ :sup:`31` or more
   4      d is ``WINDOW`` or more                           ``DROP_WINDOW``
   5      start is earlier than the end of the port's       ``DROP_OVERLAP``
          previous accepted grant plus 64
   =====  ================================================  ================

A lead below 4 cycles is late whatever ``LEAD_MIN`` holds: a grant enters its
queue in the cycle after its checks, and must still be ahead of the counter
in the cycle after that. The overlap check
fails when start - end, taken as a signed number, is below 64. The end of a
grant is its start plus its length. The previous accepted grant is
the last grant of the port that entered its queue since the time was last
loaded. A grant that passes every check enters the queue, four entries a port.
A port starts the burst at the head of its queue when the counter reads the
start time. In that cycle preamble symbol 0 must be on ``adc<k>_data``. A
burst leaves its queue two cycles before its start time, and a set descriptor
loads the counter two cycles after its transfer, so a queued grant whose start
time is at most four cycles after that transfer has already left its queue and
runs, and one that starts later is dropped.

After a time load the MAC must not grant a port a burst that starts less than
64 cycles after the end of the burst still running on it, since the overlap
check no longer sees that burst. The block's behaviour for such a grant is
free.

5 FEC stream
============

5.1 Beats
---------

The stream follows AXI4-Stream. A beat is transferred when ``fec_tvalid`` and
``fec_tready`` are high, and the outputs hold while ``fec_tready`` is low. Each
burst that passed its preamble test gives one header beat followed by its
payload beats, all with ``fec_tid`` set to the port. Only payload decisions
(symbols 256 and up) are sent. The beats of one port are in order. Beats of
different ports interleave.

A burst that failed its preamble test (lock, header bit 24, at 0) is sent as
its header beat alone, marked as a cut burst is, with ``fec_tlast`` = 1,
``fec_tuser`` = 1 and ``fec_tkeep`` all ones. Its header fields are those of
any header. The test fails when the ONU did not answer its grant, when the
carrier loop lost lock, or when the preamble held too many decision errors,
and in each case the burst's decisions carry nothing for the FEC decoder. None
of its payload beats enters the port's FIFO, and ``FEC_DROP<k>`` does not count
it. ``FAILS`` and the burst records count it as before. Bit 24 tells such a
header from a header that ends a burst cut by a full FIFO, which has lock and
is counted by ``FEC_DROP<k>``.

.. table:: Header beat, ``fec_tuser`` = 1, ``fec_tkeep`` all ones, ``fec_tlast`` = 0 (1 for a burst without lock)

   =========  ============================================
   Bits       Field
   =========  ============================================
   7:0        ONU
   23:8       burst length, preamble included
   24         lock, the burst passed the preamble test
   27:25      port
   127:28     zero
   =========  ============================================

The header beat enters the port's FIFO together with the first payload
decision. A payload beat holds sixteen decisions, the earliest in bits 7:0.
Decision *j* is in bits ``8j+7:8j``, with the I soft bit in the low four bits
and the Q soft bit in the high four. A soft bit is a 4-bit two's complement
number from -7 to +7, which the FEC decoder reads as the decision's
log-likelihood ratio, a positive value for a transmitted +1 (bit 0) and a
negative one for -1 (bit 1). Its sign bit is the hard decision, so a soft bit
of 0 decides bit 0. The code 1000 (-8) is never sent, and both signs saturate
at a magnitude of 7. Below saturation a soft bit is the rotated sample's bits
9:5, which round it down to a multiple of 32, so a value leans half a step
towards a one (0 is sent for 0 to 31, -1 for -32 to -1). ``fec_tkeep`` bit *j*
is set for each decision present. Only
the last payload beat of a burst can be partial, and it carries ``fec_tlast``.
The bytes of a partial beat outside ``fec_tkeep`` are zero. A partial beat is
sent in the cycle in which a full beat would have been, so the latency stays
constant.

5.2 Slots and latency
---------------------

The packer's output is a registered bus that runs along the north channel from
port 0 at the west end to the FEC pins at the east end, with one stage beside
each port. The bus carries slots, numbered 0 to 15. Port 0's stage counts
cycles modulo 16 from 0 in the first cycle after the reset is released inside
the block, and in every cycle in which the bus moves it issues the slot of that
count. The slots of the cycles in which the bus stands are skipped, so the
slots keep their phase through a stall. Each slot travels east with the bus,
one stage a move. Port *k* owns slot 2k. When that
slot reaches its stage empty, the port puts in the beat at the head of its FIFO.
A beat can be put into a slot from the cycle after it is written into its FIFO.
A port with two or more beats waiting, counting a beat that is written into its
FIFO in the same cycle, also takes an empty odd slot, and an empty even slot
that has already passed its owner, so the first such port on the slot's way
east takes it. A beat that stands in port *k*'s stage in one cycle
is on ``fec_tdata`` exactly 8 - *k* cycles later while the bus moves.

While ``fec_tready`` stays high the bus moves in every cycle and every payload
beat of a burst is sent in its port's own slot. The payload beats of one burst
therefore leave 16 cycles apart, in cycles of one phase modulo 16. The header is
sent in the same slot, or in the odd slot just ahead of it when the first
payload beat is written into the FIFO as that odd slot passes the port's stage.
The latency of a beat runs from the cycle in which its decision 0 was on
``adc<k>_data`` to the cycle in which the beat is on ``fec_tdata``. It is the
same for every beat of the burst and at most 300 cycles. A beat of port *k* sent in its own slot is on
``fec_tdata`` in a cycle 9 + 2k after a multiple of 16 cycles from that first
cycle, which is the cycle that ends with the fifth ``clk`` edge after ``rst_n``
rises at the pin, the last cycle before ``grant_ready`` reads high. A low
``fec_tready`` stops the bus, and a short output queue at the east end takes
the beats that are in flight when it stops.

The bus moves on one enable, which is computed at the east end from the
queue's fill and registered beside every stage. The bus therefore answers the
queue one cycle late, and the queue holds two beats besides the output
registers. The enable is set for the next cycle while the queue is empty, or
holds one beat and the bus stood still in the present cycle. A beat that
finds the queue empty and the output registers free goes straight to them.

The slots that a burst without lock would have taken with its payload stay
empty, so a port with a backlog takes them by the rules above. The latency of
every other beat is as stated here.

A low ``fec_tready`` holds the beats in their FIFOs, six beats a port, and adds
the stall to their latency. A backlog then drains through the spare slots. The
FIFOs hold a stall of 64 cycles in any 1,024 without loss. After a stall, until
every FIFO and the output queue have drained, the cycle of each beat and the
order of different ports' beats are free. Each port's beats stay in order.
When a beat finds its
FIFO full, the rest of that burst is dropped, the last beat already in the FIFO
gets ``fec_tlast`` = 1 and ``fec_tuser`` = 1, and ``FEC_DROP<k>`` counts the
burst. That beat can be the header. When the header itself finds the FIFO full,
the whole burst is dropped without a mark and counted once, whether it has
lock or not.

6 Register ring
===============

6.1 Bytes and messages
----------------------

The chip's register ring passes bytes from west to east. A byte is transferred
when ``*_valid`` and ``*_ready`` are both high, and ``*_first`` marks the first
byte of a message. Every message is seven bytes long.

.. table:: Message format

   =====  ======  ==========================================================
   Byte   Bits    Field
   =====  ======  ==========================================================
   0      7:6     type: 00 read request, 01 write request, 10 read response,
                  11 write response
   0      5:0     hop count
   1      3:0     unit: 0 to 7 port, 8 the top
   1      7       error, in a response
   2      7:0     register address
   3 - 6  ..      data, least significant byte first
   =====  ======  ==========================================================

The block stores each message whole and forwards it only after its last byte
has arrived. A request whose hop count is not zero is forwarded with the count
less one. A request with a zero hop count is executed by the block, which
forwards in its place a response of the matching type with the same hop count,
unit and address, and byte 1 bits 6:4 copied. A read response carries the
register's value and a write response the data written. The error bit is set
when the unit is above 8, or when ``rst_n`` was asserted at any time while the
request was executed, unless its response had been given by then (section 8).
A read that ends in an error returns data 0. A request
that is still pending when the core leaves reset is answered with the error
bit and not executed. A response is forwarded unchanged.

``ring_in_ready`` is low while the block holds a message. A byte that arrives
without ``ring_in_first`` after seven bytes, or before any first byte, is
discarded. A first byte that arrives before seven bytes of a message discards
the partial message, which is therefore never forwarded.

6.2 Access time
---------------

A request is executed on ``clk`` through a four-phase handshake. It takes about
9 cycles of ``ring_clk`` from the last byte in to the first byte out. At most
one request is executed at a time, and a second waits in the ring.

7 Registers
===========

Registers are 32 bits wide. A write to a read-only register is ignored, and an
unmapped address reads zero. Counters are 16 bits, saturate at 0xFFFF, and are
cleared by a write of any value. An event in the cycle of the clearing write is
kept, so the counter then reads 1. Every register is cleared or set to its reset
value by ``rst_n``.

7.1 Top, unit 8
---------------

The top's registers are listed below.

.. table:: Top registers

   =======  ================  ====  ==========  ======================================
   Address  Name              Type  Reset       Function
   =======  ================  ====  ==========  ======================================
   0x00     ``TOP_ID``        RO    0x42525801  block identifier
   0x01     ``TIME``          RO    0           counter value when read
   0x02     ``LEAD_MIN``      RW    0x20        minimum lead of a start time, cycles
   0x03     ``WINDOW``        RW    0x01000000  look-ahead window, cycles
   0x04     ``TIME_SET``      RO    0           bit 0: the time was loaded since ``rst_n``
   0x08     ``DROP_LATE``     CNT   0           grants dropped as late
   0x09     ``DROP_WINDOW``   CNT   0           grants outside the window
   0x0a     ``DROP_OVERLAP``  CNT   0           grants that overlap the port's previous one
   0x0b     ``DROP_LENGTH``   CNT   0           grants shorter than 512 symbols
   0x0c     ``DROP_NOTIME``   CNT   0           grants before the time was loaded
   0x0d     ``DROP_FLUSH``    CNT   0           queued grants dropped by a set descriptor
   0x0e     ``DROP_TYPE``     CNT   0           descriptors of an unknown type
   0x10+k   ``FEC_DROP<k>``   CNT   0           bursts of port k cut by a full FIFO
   =======  ================  ====  ==========  ======================================

7.2 Port k, unit k
------------------

Each port has the registers listed below.

.. table:: Port registers

   =======  ===============  ====  ==========  ======================================
   Address  Name             Type  Reset       Function
   =======  ===============  ====  ==========  ======================================
   0x00     ``PORT_ID``      RO    0x42525850  port identifier
   0x01     ``CTRL``         RW    see below   loop settings
   0x02     ``BURSTS``       CNT   0           bursts started
   0x03     ``PASSES``       CNT   0           bursts that passed the preamble test
   0x04     ``FAILS``        CNT   0           bursts that failed it
   0x05     ``LAST``         RO    0           bits 15:0 IF offset, 31:16 drift, of the last burst
   0x08     ``REC_CMD``      RW    0           record command, see 7.3
   0x10+i   ``REC_DATA<i>``  RW    0           record bits 32i+31:32i, i from 0 to 5
   =======  ===============  ====  ==========  ======================================

.. table:: ``CTRL`` fields

   ======  ===============  =====  ===================================================
   Bits    Field            Reset  Function
   ======  ===============  =====  ===================================================
   3:0     ``mu_train``     6      equalizer step exponent on the preamble
   7:4     ``mu_track``     8      equalizer step exponent on the payload
   11:8    ``kp``           3      carrier loop proportional gain exponent
   15:12   ``ki``           8      carrier loop integral gain exponent
   22:16   ``pass_limit``   8      most decision errors in preamble symbols 192 to 255
   24      ``adapt``        1      equalizer adaptation enabled
   ======  ===============  =====  ===================================================

``CTRL`` must not be written while a burst of the port runs, from its start
time until ``PASSES`` or ``FAILS`` has counted it. A write at any other time
applies to every later burst.

7.3 ONU records
---------------

A write to ``REC_CMD`` with bits 9:8 set to 1 reads the record of the ONU in
bits 7:0 into ``REC_DATA0`` to ``REC_DATA5``. With 2 it writes those registers
to the record and sets the ONU's valid bit, and with 3 it clears the valid bit.
A read of ``REC_CMD`` returns the ONU in bits 7:0, busy in bit 16 while the
command is pending, and in bit 17 the valid bit found by the last read command.
Commands written while busy is set are ignored, ONU included. A command with
bits 9:8 at 0 stores the ONU and starts nothing. A write command stores all 192
bits as written, the zero fields of the map included. When a read command's
result and a ring write to a ``REC_DATA`` register land in the same cycle, the
read result stands.

``BURSTS`` counts the bursts that started. ``PASSES`` and ``FAILS`` count a burst
once its final taps and drift stand, and ``LAST`` is updated then, for a burst
that failed too.

The record of an ONU is read when its burst is granted and written back when a
burst that passed the preamble test ends. A burst that fails writes nothing and
leaves the valid bit as it was. The record memories serve, in order of priority,
the grant read, a pending write-back, and a record command. A record command
and a write-back to the same ONU land in the order in which they reach the
memory, and the later one stands. When a burst's ONU equals that of the
previous burst on its port, however long ago that was, the seeds come from the
previous burst and not from the memory, so a record command written between the
two bursts is not seen by the second. The block never reads the memories as valid
after power-up or scan test, because the valid bits are cleared by ``rst_n``.

.. table:: ONU record map

   =========  ============================================
   Bits       Field
   =========  ============================================
   109:0      taps 0 to 4, 22 bits each, I in the low 11
   125:110    IF offset
   127:126    zero
   171:128    taps 5 and 6, zero when the equalizer is shorter
   187:172    phase drift
   191:188    zero
   =========  ============================================

8 Resets
========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously inside the block. Each must be held low for its minimum length
with its clock running, alone or together with the other.

.. table:: Reset lengths

   ===============  ===============  ====================================================
   Reset            Minimum length   Domain cleared
   ===============  ===============  ====================================================
   ``rst_n``        64 ``clk``       every register on ``clk``, ports, time base, records'
                                     valid bits, FIFOs and counters
   ``ring_rst_n``   8 ``ring_clk``   the ring node's message buffer and its side of the
                                     crossing
   ===============  ===============  ====================================================

The length of ``rst_n`` is set by the case of both resets together, as at
power-up. The ring side of the crossing takes four ``ring_clk`` cycles, 40 ns,
to reach its reset, and the core must not leave reset and sample that side's
request before then. 64 cycles of ``clk`` cover it with margin. The ring
response needs the full length too: a response given just before the fall
stands until the ring node has taken it only if the core leaves reset after
the node has dropped that request.

``grant_ready`` is low from the second ``clk`` edge after ``rst_n`` falls and
``fec_tvalid`` from the third, until the release. A descriptor transferred
before then reaches logic that the reset then clears, and is lost, and a burst
whose beats were leaving is cut short without ``fec_tlast``. After it,
``TIME_SET`` is 0, every record is invalid, and ``grant_ready`` rises after the
fifth ``clk`` edge after the release. A request that reaches the ring node
while ``rst_n`` acts, or during whose execution it was asserted, gets a response
with the error bit set, so the ring does not hang. One whose response is given
before the third ``clk`` edge after the fall gets that response or the error
answer.

``ring_in_ready`` is low from the second ``ring_clk`` edge after ``ring_rst_n``
falls and ``ring_out_valid`` from the third, until the release, and the grant
and FEC streams run on. A byte transferred before then reaches the message
buffer, which the reset then clears, and is lost, and a message that was
leaving is cut short. A request that was being executed on ``clk``
completes there, and its response is discarded. ``ring_in_ready`` rises after
the fifth ``ring_clk`` edge after the release, and the node then discards
bytes until a first byte.

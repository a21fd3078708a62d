=====================
Kinsale-SIC interface
=====================

Kinsale-SIC takes ADC samples in on the south and west sides and talks to
the host over a byte-wide valid/credit link on the north and east sides. The
host sends configuration packets and gets back in-band answers and one
message per decoded packet. This document gives what is seen at the ports.
The burst format and the decoding rules behind the messages are in the
specification (Kinsale-SIC receiver specification, sections Signal and
burst format, Window, steps and rounds, and Units and their arithmetic).


Ports
=====

``kinsale_chip`` has 51 signal ports, each behind a pad. All are
scalars or packed vectors.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 18 46

   * - name
     - dir
     - side
     - clock
     - function
   * - ``core_clk``
     - in
     - S
     - (clock)
     - core clock, 115.2 MHz. In ``test_mode`` it clocks all three domains,
       at 20 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - S
     - asynchronous
     - core reset, active low
   * - ``adc_clk``
     - in
     - S
     - (clock)
     - ADC sample clock, 7.68 MHz
   * - ``adc_i[9:0]``
     - in
     - S
     - ``adc_clk``
     - I sample, two's complement. In ``test_mode`` bits 7 to 0 are the
       inputs of scan chains 7 to 0.
   * - ``test_mode``
     - in
     - S
     - static
     - 1 for scan: clock muxes, reset bypass and scan outputs
   * - ``adc_q[9:0]``
     - in
     - W
     - ``adc_clk``
     - Q sample, two's complement
   * - ``adc_rst_n``
     - in
     - W
     - asynchronous
     - ADC domain reset, active low
   * - ``scan_en``
     - in
     - W
     - static (``core_clk`` in scan)
     - scan shift enable and clock-gate test enable
   * - ``bist_mode``
     - in
     - W
     - static
     - 1 runs memory BIST after the core reset
   * - ``host_clk``
     - in
     - N
     - (clock)
     - host link clock, 25 MHz
   * - ``host_rst_n``
     - in
     - N
     - asynchronous
     - host domain reset, active low
   * - ``host_in_data[7:0]``
     - in
     - N
     - ``host_clk``
     - input byte
   * - ``host_in_valid``
     - in
     - N
     - ``host_clk``
     - input byte present, one byte per cycle
   * - ``host_in_credit``
     - out
     - N
     - ``host_clk``
     - one cycle high gives the host one input credit
   * - ``host_out_data[7:0]``
     - out
     - E
     - ``host_clk``
     - output byte. In ``test_mode`` bits 7 to 0 are the outputs of scan
       chains 7 to 0.
   * - ``host_out_valid``
     - out
     - E
     - ``host_clk``
     - output byte present, one byte per cycle
   * - ``host_out_credit``
     - in
     - E
     - ``host_clk``
     - one cycle high gives the chip one output credit
   * - ``bist_done``
     - out
     - E
     - ``core_clk``
     - memory BIST finished, high until the next core reset
   * - ``bist_fail``
     - out
     - E
     - ``core_clk``
     - memory BIST found a mismatch, sticky until the next core reset

``test_mode``, ``scan_en`` and ``bist_mode`` are static in functional
operation and may change only while ``core_rst_n`` is low. ``bist_done`` and
``bist_fail`` are low while ``bist_mode`` is 0.

.. list-table:: Timing at the pins
   :header-rows: 1
   :widths: 38 18 22 22

   * - ports
     - reference
     - delay
     - note
   * - ``adc_i``, ``adc_q``
     - ``adc_clk`` rising
     - input 0 to 58 ns
     - sampled at the next rising edge
   * - ``host_in_data``, ``host_in_valid``, ``host_out_credit``
     - ``host_clk`` rising
     - input 0 to 16 ns
     - sampled at the next rising edge
   * - ``host_in_credit``, ``host_out_data``, ``host_out_valid``
     - ``host_clk`` rising
     - output 0 to 16 ns
     - 10 pF board load
   * - all signal ports in scan shift
     - ``core_clk`` rising
     - 0 to 20 ns in and out
     - 50 ns period

All outputs are driven from registers on the rising edge of their clock.


ADC samples
===========

At each rising edge of ``adc_clk`` the chip takes ``adc_i`` and ``adc_q`` as
one sample. Samples are numbered from 0, the first sample stored after the
core reset, and a burst's start S in a message is this number. Which sample
is sample 0 is given under Resets.


Host link
=========

Both directions use the same valid/credit scheme on ``host_clk``. A sender
may send a byte only while it holds a credit. Each cycle in which the credit
line is high gives the sender one credit, and each cycle in which the valid
line is high carries one byte and uses one credit. Credit and valid may be
high in consecutive cycles.

Input
-----

The chip has an 8-byte input buffer. After a host reset it grants eight
credits, with ``host_in_credit`` high for eight consecutive cycles starting
within four host cycles after ``host_rst_n`` rises. After that it returns
one credit for each byte that the parser takes from the buffer, so the host
never holds more than eight credits. The host must not send a byte without a
credit.

Output
------

The chip sends the 32-bit FIFO words as four bytes each, bits [31:24] first,
in FIFO order. A message is 16 bytes and an answer 8 bytes. After a host
reset the chip holds no output credit and waits for the host to grant some.
The chip counts up to 255 credits, and the host must not grant more than 255
beyond the bytes it has received. Once the first byte of a message or answer
has left, the chip sends its remaining bytes in consecutive host cycles for as
long as it holds credit. A credit takes effect three host cycles after the
cycle in which ``host_out_credit`` is high, so a host that keeps four or more
credits outstanding sees no gap inside a message or answer.

An answer waits for room in the FIFO. Up to five more packets are parsed
meanwhile, four into the configuration crossing and one held in the parser.
Then the input buffer fills and input credits stop until the host takes
bytes. The host must therefore grant output credits whether or not its input
bytes make progress.

Credits across resets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - input credits (held by the host)
     - output credits (held by the chip)
   * - ``host_rst_n``
     - void. The host sets its count to 0 when it asserts the reset, and the
       chip grants eight new credits after it.
     - set to 0. The host grants new ones after the reset.
   * - ``core_rst_n``
     - kept. Bytes sent within credit are kept in the buffer.
     - kept
   * - ``adc_rst_n``
     - kept
     - kept


Configuration packets
=====================

The first byte of a packet is its command. The parser waits for the rest of
a packet for as long as it takes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - packet
     - bytes
     - content
   * - write
     - 6
     - ``8'h57``, address, data[31:24], data[23:16], data[15:8], data[7:0]
   * - read
     - 2
     - ``8'h52``, address
   * - other
     - 1
     - any other first byte gets an answer with status 2 and is dropped, and
       the next byte is taken as a new command

Packets are executed one at a time in arrival order, and their answers come
in the same order. A read that follows a write to the same register returns
the value written.


Registers
=========

Registers are 32 bits wide and take their reset values at a core reset. A
host reset leaves them as they are. Bits outside the fields read as 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4B530001
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000002
     - [0] receiver enable, read at the start of each step. [1] round-2
       enable, read when the sequencer decides whether to run round 2.
   * - 0x02
     - DET_SHIFT
     - RW
     - 0x00000005
     - [3:0] quantizer shift, read at the start of each detection pass
   * - 0x03
     - DET_THRESHOLD
     - RW
     - 0x00004000
     - [23:0] detection threshold on the correlation power, read at the
       start of each detection pass
   * - 0x04
     - STATUS
     - RO
     - 0x00000000
     - [15:0] steps begun since the core reset, modulo 65,536. [16] busy, a
       step that began with the receiver enabled is being worked on. [17]
       that step is in round 2.
   * - 0x05
     - PACKETS_OK
     - RO
     - 0
     - CRC-passing packets, whether or not their message fitted in the FIFO.
       Repeats (see Messages and answers) are not counted.
   * - 0x06
     - CRC_FAIL
     - RO
     - 0
     - lane results that failed their CRC
   * - 0x07
     - MSG_DROPPED
     - RO
     - 0
     - messages dropped for lack of FIFO room
   * - 0x08
     - DEADLINE_MISS
     - RO
     - 0
     - steps cut at the deadline
   * - 0x09
     - LANES
     - RO
     - ``LANES``
     - number of despread lanes (4 by default)

A step begins when its round-1 detection is due, whether or not the receiver
is enabled, and a step that begins while it is disabled does no work. The
counters at 0x05 to 0x08 are 32 bits and wrap. After reset the receiver is
disabled, so the host writes CONTROL to start it.


Messages and answers
====================

The chip writes 32-bit words into the FIFO. A packet message has four words
and an answer two.

.. list-table:: Packet message
   :header-rows: 1
   :widths: 10 18 72

   * - word
     - bits
     - content
   * - 0
     - [31:28]
     - ``4'h1``
   * -
     - [27]
     - round, 0 for round 1 and 1 for round 2
   * -
     - [26:24]
     - lane that decoded the packet, 0 the strongest of its group
   * -
     - [23:12]
     - step k, bits [11:0]
   * -
     - [11:0]
     - start offset S - S_k (0 to 4,095)
   * - 1
     - [31:0]
     - payload[47:16]
   * - 2
     - [31:16]
     - payload[15:0]
   * -
     - [15:0]
     - CRC field ``b[48..63]``
   * - 3
     - [31:24]
     - ``8'h00``
   * -
     - [23:0]
     - detector power of the sorter entry

.. list-table:: Answer
   :header-rows: 1
   :widths: 10 18 72

   * - word
     - bits
     - content
   * - 0
     - [31:28]
     - ``4'h2``
   * -
     - [27:24]
     - status: 0 ok, 1 unknown register or write to a read-only register,
       2 bad command
   * -
     - [23:16]
     - command byte
   * -
     - [15:8]
     - register address (0 for a bad command)
   * -
     - [7:0]
     - ``8'h00``
   * - 1
     - [31:0]
     - read: the register value. Write: the value now in the register.
       Status 1 or 2: 0.

A write to a read-only register has no effect. The messages of one group are
written after its cancellation, in lane order. A passing lane at an offset
already reported in the same step is a repeat. It is cancelled but gives no
message. How many packets a step can deliver follows from the packet limit
(specification, section Deadline rule).

For example, a packet with payload 0x123456789ABC (CRC 0xA840) that starts
at sample 12,345 lies in step 3 at offset 57. Decoded by lane 0 in round 1
with a detector power of 123,456, it arrives as the bytes::

   10 00 30 39  12 34 56 78  9A BC A8 40  00 01 E2 40

.. list-table:: Answer examples
   :header-rows: 1
   :widths: 32 30 38

   * - request
     - bytes in
     - bytes out
   * - read ID
     - ``52 00``
     - ``20 52 00 00 4B 53 00 01``
   * - write CONTROL = 3
     - ``57 01 00 00 00 03``
     - ``20 57 01 00 00 00 00 03``
   * - write DET_SHIFT = 0x25
     - ``57 02 00 00 00 25``
     - ``20 57 02 00 00 00 00 05``
   * - read address 0x0C
     - ``52 0C``
     - ``21 52 0C 00 00 00 00 00``
   * - write ID
     - ``57 00 00 00 00 01``
     - ``21 57 00 00 00 00 00 00``
   * - bad command 0x41
     - ``41``
     - ``22 41 00 00 00 00 00 00``


Resets
======

The three resets are active low and asynchronous. They can be asserted and
released in any order, and each must stay low for at least its minimum
length. After power-up all three resets must be low together once, as in
the bring-up of the integration notes (Kinsale-SIC integration notes, section
Bring-up). Every later reset of one domain is a reset of that domain alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 100 ns
   * - ``adc_rst_n``
     - 1.1 us
   * - ``host_rst_n``
     - 330 ns

The specification derives these lengths (section Resets). In a zero-delay
simulation each reset synchronizer releases its domain at the second rising
edge of the domain clock after the pad rises, and each cross-domain flag
follows the other domain's synchronized reset two edges later. The edge
counts below are exact in such a simulation, and in silicon each
synchronizer can take one cycle more.

A reset of one domain alone has these effects at the ports:

* **Core reset.** Registers and counters return to their reset values and
  the sample count restarts, so the next sample stored is sample 0 of step
  0. Messages and answers not yet sent are lost. Bytes of the old output may
  still appear up to the host cycle that begins at the third ``host_clk``
  rising edge after ``core_rst_n`` falls, never later, so the host discards
  the message or answer in progress together with those bytes. The next byte
  after them starts a new message or answer. Input bytes sent within credit
  are kept and credits stay valid. A packet whose last byte is sent in that
  cycle or later is executed after the reset, on the reset values. An
  earlier packet that has had no answer may be lost and get none.
* **ADC reset.** No sample is stored while the ADC domain is in reset. The
  sample count continues, so the first sample after the reset takes the
  next index and a burst that spans the gap is normally lost. A sample taken
  at an ``adc_clk`` edge at least 70 ns before ``adc_rst_n`` falls is stored.
  One taken less than 70 ns before may be stored or lost. The host link is
  not affected.
* **Host reset.** The input buffer is emptied and credits restart as in the
  table under Host link. Messages and answers in the FIFO are lost. While the
  host domain is in reset, the core drops the messages it decodes and counts
  them in MSG_DROPPED. A packet that the core had already taken before the
  reset is executed, and its answer is sent after the reset once the host
  grants output credit. So at most one answer to a packet sent before the
  reset can arrive after it, and other packets sent before the reset get no
  answer. Registers and the datapath are not affected.

The ADC domain takes a sample at each ``adc_clk`` rising edge from the
third one after ``adc_rst_n`` rises. The core stores a sample only if the
sample reaches it after it has left reset and waited 16 core cycles. The core
leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises, and
a sample reaches it at the second ``core_clk`` edge after its ``adc_clk``
edge. Sample 0 is the first sample taken after both. In a zero-delay
simulation this is the later of two edges:

* the third ``adc_clk`` rising edge after ``adc_rst_n`` rises
* the first ``adc_clk`` rising edge after the 16th ``core_clk`` rising edge
  after ``core_rst_n`` rises

After a core reset alone only the second edge counts. After an ADC reset
alone, the sample at the third ``adc_clk`` rising edge after ``adc_rst_n``
rises is the first one stored after the gap, and it takes the next index.

The first transfer after a reset is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - transfer in the first cycle after the pad rises
     - outcome
   * - host byte after ``host_rst_n``
     - refused, since the host holds no credit and the host domain is still
       in reset
   * - host byte within credit after ``core_rst_n``
     - kept, and parsed once the core is out of reset
   * - ``host_out_credit`` after ``host_rst_n``
     - ignored while the host domain is in reset, counted from the first
       cycle after it
   * - ADC sample after ``adc_rst_n`` or ``core_rst_n``
     - not stored (sample 0 comes later, as above)


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - write to DET_SHIFT or DET_THRESHOLD during a detection pass
     - The pass in progress keeps the old value. The new value applies
       from the next pass, which can be the odd pass of the same round.
   * - write to CONTROL.enable during a step
     - The step in progress runs to its end. The new value applies from the
       next step.
   * - write to CONTROL round-2 enable during a step
     - applies if the write comes before the step's round-2 decision
   * - read of STATUS or a counter while the datapath changes it
     - returns the value before or after the change, and the order is free
   * - answer and message at the FIFO
     - An answer waits for the end of a message being written and then goes
       before the next message. Words of a message or an answer are not
       interleaved with others. Whether an answer comes before or after a
       given message depends on timing and is free.
   * - message and a FIFO with fewer than four free words
     - The message is dropped and counted in MSG_DROPPED. The burst is still
       cancelled and counted in PACKETS_OK. Each message of a group is
       checked for room separately.
   * - answer and a FIFO with fewer than four free words
     - The answer waits. Up to five more packets are parsed meanwhile, four
       into the configuration crossing and one held in the parser. Then the
       input buffer fills and input credits stop until the host takes bytes.
   * - ADC writer and a lane on one bank
     - The ADC writer wins and the lane retries four cycles later. Only the
       despread time shows it.
   * - ADC writer and the detector or canceller on one bank
     - The ADC writer waits, at most three cycles. Nothing shows at the
       ports.
   * - two lanes, or a lane and the detector or canceller
     - never meet, because lanes of one parity have separate slots and the
       phases do not overlap
   * - host byte while the host domain is in reset
     - refused, and no credit is granted during the reset
   * - host byte within credit while the core is in reset
     - kept in the buffer. A packet completed in the host cycle that begins
       at the third ``host_clk`` rising edge after ``core_rst_n`` falls, or
       later, waits and is executed after the core reset, and further bytes
       fill the buffer until credits stop.
   * - ``host_out_credit`` while the host domain is in reset
     - ignored
   * - ADC sample while the ADC domain or the core is in reset
     - not stored
   * - decoded packet while the host domain is in reset
     - message dropped and counted in MSG_DROPPED
   * - detection near sample 0
     - In step 0 the samples before sample 0 are taken as zero, so a burst
       at sample 0 is delivered in step 0 at offset 0.
   * - burst starting at S_k-1
     - delivered once, by step k-1 at offset 4,095. Step k drops its
       detection at offset 0 when the power at offset -1 is at least as
       high.
   * - detections at two offsets one sample apart
     - one burst, delivered at the earlier offset with the larger power

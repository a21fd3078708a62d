==================================
Kinsale-SIC receiver specification
==================================

Kinsale-SIC receives one spread-ALOHA carrier at 3.84 Mchip/s. Vehicle
terminals send short bursts at random times on one common spreading code, and
many of these bursts overlap. The chip keeps the latest 8,192 residual samples
in eight SRAM banks, searches them for burst preambles, decodes the strongest
bursts a group at a time and subtracts each burst that passes its CRC from
the stored samples. Bursts that were hidden under stronger ones can then be
found in a second round. Decoded packets leave over a byte-wide host link,
which also carries configuration packets in and their answers out.

The chip is built in IHP SG13G2 and is signed off as one flat level together
with its pad ring. The core clock runs at 115.2 MHz, which is fifteen cycles
per ADC sample. The ports, registers and host formats are given in the
interface specification (Kinsale-SIC interface).

.. note::

   The delays and power figures in this document are planned figures. The
   runs of ``make place`` and ``make signoff`` replace them with measured
   ones, and the README carries those against the targets. The cell counts
   and the floorplan sizes are measured on the synthesized netlist (see Size).


Data flow
=========

Samples arrive at 7.68 Msps as 10-bit I and Q, two per chip. The ADC capture
moves each sample to the core clock, widens it to 16 bits and packs four
samples into two 64-bit words, which the ADC writer stores in the banks.

Each 4,096 samples the sequencer begins a step. The detector sweeps all
half-chip start offsets of the step and reports the local power peaks above a
threshold to the sorter. The sorter keeps up to 16 of them, ranked by power,
and removes the ones that are only echoes, sidelobes or duplicates of a
stronger peak.
The sequencer then takes the entries a group at a time, strongest first, and
gives each to a despread lane. A lane estimates the channel from the
preamble, decides the 64 data bits, checks the CRC and computes the
amplitude and phase needed to regenerate the burst. The canceller regenerates
the lanes of the group that passed their CRC and subtracts them all from the
stored samples in one read-modify-write sweep. One message per passing lane
goes to the message FIFO and from there to the host.

A burst that fails its CRC is not cancelled. After the first round has
cancelled what it could, a second detection round runs on the residual and
the groups continue from its results.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 70

   * - module
     - clock
     - function
   * - ``clk_rst``
     - all
     - scan clock muxes, unit clock gates, reset synchronizers, cross-domain
       reset flags
   * - ``adc_capture``
     - adc, core
     - ADC pad registers, toggle handshake to the core, packing of four
       samples into two words
   * - ``bank_array``
     - core
     - eight ``sram_512x64`` banks, the bank rotation, strip registers and a
       clock gate at each bank
   * - ``detector``
     - core
     - 4-bit quantizer, chip matched filter, preamble correlator, power,
       threshold and local-maximum test
   * - ``sorter``
     - core
     - list of 16 entries ranked by power with the merge, pair, echo,
       sidelobe and boundary rules
   * - ``lane`` (``LANES`` of them)
     - core
     - symbol sums, preamble channel estimate, bit decisions, CRC-16,
       regeneration amplitude
   * - ``canceller``
     - core
     - regeneration and saturating subtraction of all passing lanes, four
       samples a cycle
   * - ``sequencer``
     - core
     - steps, rounds, groups, packet limit, repeat rule, deadline, FIFO
       arbitration, status counters
   * - ``msg_fifo``
     - core, host
     - ``sram_256x32_2p`` used as a dual-clock FIFO with Gray-coded pointers
   * - ``host_link``
     - host
     - valid/credit link both ways, input buffer, configuration parser,
       configuration crossing to the core
   * - ``config_regs``
     - core
     - registers and answers
   * - ``mbist``, ``bist_collar``
     - core
     - March C- controller and a comparison collar beside each of the nine
       SRAMs

``LANES`` is a parameter of ``kinsale_core`` with a range of 4 to 6, and the
chip is built with 4, the smallest value that carries 16 packets a step.
Three lanes cannot carry 16 bursts in a step, so the range starts at four.
Four lanes already give far more cells than the 32,000 planned, so the
planned size was corrected rather than the function cut (see Size).


Signal and burst format
=======================

The chip code has 16 chips, ``CODE = 16'h0EA4``. Chip j (0 to 15) is bit
15-j, and a 0 bit means +1::

   c = [+1 +1 +1 +1 -1 -1 -1 +1 -1 +1 -1 +1 +1 -1 +1 +1]

The preamble has 16 symbols with the sign pattern ``PREAMBLE = 16'h2983``.
Symbol i is bit 15-i, and again a 0 bit means +1::

   p = [+1 +1 -1 +1 -1 +1 +1 -1 -1 +1 +1 +1 +1 +1 -1 -1]

Both sequences have a peak aperiodic autocorrelation sidelobe of 2, so the
preamble gives one clean correlation peak.

A burst has 80 symbols, the 16 preamble symbols followed by 64 data symbols,
so it is 1,280 chips long. Chip n (0 to 1279) is the sign of symbol n/16
times ``c[n mod 16]``. Data symbol m (0 to 63) carries bit ``b[m]`` with
sign +1 for a 0 and -1 for a 1. Bits ``b[0..47]`` are the payload, most
significant bit first (payload bit 47 is ``b[0]``), and ``b[48..63]`` are
the CRC, also most significant bit first.

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the 48 payload bits, most significant bit
first. For example the payload 0x123456789ABC has the CRC 0xA840.

Each chip fills two samples. A burst that starts at sample S occupies samples
S to S+2559, and chip n lies on samples S+2n and S+2n+1. The reference model
is specified for an integer-sample delay, a complex gain and white complex
Gaussian noise, followed by the ADC, which saturates I and Q to 10-bit signed
values (-512 to 511).

Two properties of this format shape the detection rules. A burst at S
correlates fully at S and at S+1, since both samples of a chip carry it, and
we take the earlier one as its start. The data symbols use the same code as
the preamble, so a strong burst also correlates on its own symbol grid
(S+32m and S+32m+1) at about 12 dB below its peak on average. These echoes
are removed by the sorter.

Samples and words
-----------------

A stored residual sample has 16-bit signed I and Q. On capture the ADC value
is multiplied by 16 (``{adc_i[9], adc_i[9], adc_i, 4'b0}``, and the same for
Q), which leaves headroom for the subtraction.

.. list-table:: Word format (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [15:0]
     - I of the first sample
   * - [31:16]
     - Q of the first sample
   * - [47:32]
     - I of the second sample
   * - [63:48]
     - Q of the second sample

Word 2q holds samples 4q (first) and 4q+2 (second), and word 2q+1 holds
samples 4q+1 and 4q+3. A word therefore holds two samples of the same parity
that lie two apart, so a detector pass or a lane, which needs alternate
samples, uses both samples of each word it reads.

The banks form a ring of 8,192 samples (4,096 words). Sample s, counted from
0 at the first sample stored after the core reset, lives in word
``w = ((s/4)*2 + s mod 2) mod 4096``, in half ``(s mod 4)/2``. Word w sits in
bank ``w mod 8`` at row ``(w/8) mod 512``. For example, sample 12,345 is the
first half of word 2,077, in bank 5 at row 259.


Window, steps and rounds
========================

N is the number of samples stored since the core reset, so samples 0 to N-1
are present. N grows by four each time the ADC writer stores a word pair.
Step k handles the bursts that start in ``[S_k, S_k + 4096)`` with
``S_k = 4096k``. The step timeline follows from the burst length and the
ring size:

* The last start of step k is S_k+4095. The detector also needs the
  neighbour at S_k+4097, and the last sample it reads for that offset is
  S_k+4607, so round-1 detection begins when ``N >= S_k + 4608``.
* The last burst of the step ends at S_k+6654, and the canceller works in
  whole word pairs, so groups begin when ``N >= S_k + 6656`` and round-1
  detection is finished.
* Sample S_k+8192 overwrites sample S_k in the ring, so all accesses of
  step k must be finished while ``N <= S_k + 8192``.

.. list-table:: Step timeline (one step is 61,440 cycles)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - phase
     - from N
     - to N
     - cycles available
     - planned use
   * - round-1 detection
     - S_k+4608
     - S_k+6656
     - 30,720
     - 4,700
   * - round-1 groups, round-2 detection, round-2 groups
     - S_k+6656
     - S_k+8192
     - 23,040
     - up to the deadline
   * - idle
     - S_k+8192
     - S_k+8704
     - 7,680
     - 0

Step k-1 ends by S_k+4096, before step k starts its detection, so steps do not
overlap. N and S_k are kept modulo 2^32 and compared by their difference, so
the wrap of N after about 9.3 minutes is seamless.

A detection round sweeps the offsets S_k-1 to S_k+4095 in two passes, the
even offsets first and then the odd ones. A pass streams the samples of its
parity at one a cycle. It covers 2,048 offsets and needs 256 more samples to
fill the correlator (16 symbols of 16 chips), about 2,304 samples. The round
streams for about 4,608 cycles and makes 2,304 word reads, and with the end
neighbours and the hand-off we budget 4,700 cycles. The detector holds up to
two candidates for the sorter and stops when it finds another one before the
sorter has taken one, so a round lasts longer the more candidates it has.
With DET_THRESHOLD at 0 or 1 a round has about 1,400 candidates, and a
round-two detection and one group can take 9,000 to 12,000 cycles against the
``4700 + GROUP_MAX_CYCLES`` of the round-two test (see Deadline rule).

A group of four lanes takes about 2,400 cycles:

* despread, about 700 cycles, since a lane reads 640 or 641 words at one a
  cycle and loses four cycles each time the ADC writer takes its bank
* cancel, at most 1,664 cycles, since the span is at most 4,096 + 2,560 =
  6,656 samples at four a cycle
* hand-off between the units, about 40 cycles

With five or six lanes a group can hold more than four bursts of one parity.
The extra lanes wait for a slot of their parity (see Bank rotation), and the
despread can take 1,400 cycles, about 3,100 in all.

Deadline rule
-------------

There is no fixed number of groups per step. The sequencer starts a new group
only if::

   (S_k + 8192 - N) * 15 >= GROUP_MAX_CYCLES + 240

``(S_k + 8192 - N) * 15`` is the time in which the samples up to S_k+8192
arrive, and the 240 cycles (16 samples) cover the samples already on their
way through the ADC capture and the packer. ``GROUP_MAX_CYCLES`` is 3,100
for ``LANES`` up to 4 and 3,800 for 5 or 6, which bounds the group lengths
above with about 700 cycles to spare. Round 2 runs only if round 1
cancelled at least one burst, the round-2 bit of CONTROL is set, the packet
limit has not been reached, and the same test passes for a detection round
plus one group (``4700 + GROUP_MAX_CYCLES + 240``). A round with many
candidates takes longer than 4,700 cycles. Each group of round two still
starts only if it passes the deadline test, so round two may then start
none.

With four lanes and groups of 2,400 cycles, the 23,040 cycles leave 18,340
after the round-2 detection. A group may still start while 3,340 cycles
remain, so seven groups fit. A fixed cap of five groups would lose
decodable packets (Kinsale-SIC design review, second review, case 4). For
example, with 16 bursts detected in round one, 11 passing and 5 failing,
round one takes four groups, and round two needs two more to retry all
five.

The packet limit is 4 x ``LANES`` CRC-passing packets per step. It is tested
before each group, and no group starts once it is reached. A group still
takes up to ``LANES`` entries, so the last group can go past the limit, and
a step delivers at most 4 x ``LANES`` + ``LANES`` - 1 packets (19 with four
lanes). Failed attempts and repeats do not count, which lets a burst that
failed in round one pass in round two.

Groups
------

A group takes up to ``LANES`` entries from the sorter in power order and
gives them to the lanes, lane 0 the strongest. All lanes start together and
the sequencer waits for all of them. If any lane passed its CRC, the
canceller sweeps the span from the smallest start of the passing lanes to the
largest start plus 2,560, rounded outwards to whole word pairs (four-sample
boundaries). When the canceller is done, one message per passing lane goes
to the FIFO in lane order. A failed lane is not cancelled.

A passing lane whose offset equals that of a packet already reported in the
same step is a repeat. It is cancelled again with the group, but it gives no
message and is not counted in PACKETS_OK or toward the packet limit. Two
bursts despread in one group bias each other's amplitude estimates, and at
high power the residual of a delivered burst can pass its CRC again in round
two. A packet whose message is dropped for lack of FIFO room counts as
reported.

The sorter is cleared between the rounds, so a burst that fails in round one
is detected again in round two. Round two runs its groups the same way. The
step ends when the last list is used up, or when the packet limit or the
deadline stops it.

A step that is still running when the next step's round-1 detection is due
has missed its deadline. The sequencer stops it after the unit in flight has
finished (a lane or canceller sweep is not cut short), counts it in
DEADLINE_MISS and starts the next step. With the deadline rule
this does not happen, and the worst-case bench run checks it.

CONTROL.enable is read at the start of each step. A step that begins while
the receiver is disabled does no work, and the samples are still stored.


Units and their arithmetic
==========================

The arithmetic below is bit-true, and the reference model and the RTL
follow it to the bit. ``>>>`` is an arithmetic shift.

Detector
--------

Each detection round has an even pass and an odd pass. At the start of each
pass the detector samples DET_SHIFT (``sh``) and DET_THRESHOLD. The pass
streams the samples of its parity, ``x[n]`` = sample ``o0 + 2n``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - quantity
     - definition
     - width
   * - quantized sample
     - ``xq = clamp(x >>> sh, -8, 7)``, I and Q separately
     - 4 bits each part
   * - chip filter
     - ``y[n] = sum over j = 0..15 of c[j] * xq[n+j]``
     - 8 bits signed (-122 to 118)
   * - preamble correlation
     - ``z[n] = sum over i = 0..15 of p[i] * y[n+16i]``
     - 12 bits signed
   * - power
     - ``P[n] = zI^2 + zQ^2``, the power at offset ``o = o0 + 2n``
     - 24 bits unsigned

There is a candidate at offset o if ``P(o) >= DET_THRESHOLD``,
``P(o) > P(o-2)`` and ``P(o) >= P(o+2)``, with both neighbours taken from the
same pass. The detector also computes the two neighbours beyond each end
(offsets -3, -2, 4096 and 4097 of the step) for this test. It sends the
candidates of offsets -1 to 4095 to the sorter as a 13-bit signed offset
within the step and the 24-bit power, and it holds a candidate until the
sorter takes it.

The detector reads the words of its parity through slot 0 in the even pass
and slot 1 in the odd pass. Each pass starts at the word pair before S_k. In
step 0 after a core reset, that pair (words 4,094 and 4,095) holds samples -4
to -1, which no write has reached since the reset. The bank array returns
zeros for the detector's reads of these two words until the ADC writer has
stored that pair, so stale or power-up contents never reach the correlator.

Sorter
------

Within a round the sorter holds at most 16 entries (offset, power), ordered
by power with ties broken by the smaller offset. Each new candidate (o, P)
goes through the rules below in arrival order, and the rules compare only
against entries already in the list.

1. Boundary. A candidate at offset -1 does not become an entry. It only
   records its power as Pm1 and takes no part in the other rules. Pm1 is 0
   at the start of each round.
2. Merge. If an entry lies at o-1 or o+1, the candidate and the entry are one
   burst. The entry leaves the list, and the candidate goes on with the
   smaller offset and the larger power, marked as merged. If entries lie on
   both sides, the candidate merges with the stronger one.
3. Pair. A candidate at an odd offset other than 4,095 that merged with no
   entry is dropped. Offset 4,095 is exempt because its partner 4,096
   belongs to the next step.
4. Echo and sidelobe bounds. Let d be the weaker offset minus the stronger
   one and ``m = floor(d/32)`` (floor division, so ``d mod 32`` lies in 0 to
   31 also for a negative d). With m in -15 to 79, the weaker one is dropped
   if ``P_weak <= P_strong >> e(m)`` when ``d mod 32`` is 0 or 1 and m is not
   0 (the echo bound), or if ``P_weak <= P_strong >> (e(m) + 3)`` when
   ``d mod 32`` is 2 to 31 (the sidelobe bound, which includes m = 0). The
   rules run both ways, so a new strong candidate also removes the weaker
   entries. A candidate that a stronger entry drops removes no entry by these
   bounds. With equal powers the one with the larger offset counts as the
   weaker.
5. Capacity. If the list is full, the weakest is dropped, which is the new
   candidate if it is the weakest.

When the round is finished, an entry at offset 0 whose power is at most Pm1
is dropped, because step k-1 owns that burst, and so is every entry that
never merged, except one at offset 4,095. With Pm1 at 0, an entry at offset
0 with power 0 is dropped as well.

The shift ``e(m)`` follows from ``ov(m)``, the number of symbols of the
strong burst that lie inside the preamble window of the weak one. ``ov(m)``
is 16+m for m below 0, 16 for m from 0 to 64, and 80-m for m of 65 and
above.

.. list-table:: Echo power bound
   :header-rows: 1

   * - ov(m)
     - 12 to 16
     - 8 to 11
     - 6, 7
     - 4, 5
     - 3
     - 2
     - 1
   * - e(m)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7

An echo from ov overlapping symbols can reach at most ``(ov/16)^2`` of the
strong peak, when the data signs happen to match the preamble pattern.
``P_strong >> e(m)`` lies at or above that bound, so an echo is dropped even
in the worst alignment of the data signs, while a burst that overlaps the
strong one by only a few symbols is kept. For example, with ov = 1 the
largest echo is 24 dB below the peak, and the rule drops only candidates at
least 21 dB below it. A true burst that is dropped as an echo is found in
round two once the strong burst is cancelled.

Off the grid, the preamble's chip-shift sidelobes lie 13 to 19 dB below the
peak (d = ±4, ±8, ±12, ±20, ±24 and ±28), and the echoes have sidelobes of
their own. The sidelobe bound lies 9 dB below the echo bound and removes
them. A real burst correlates at two neighbouring offsets, one from each
pass, so the pair rule keeps only detections whose two copies met, and a
lone odd copy, one sample late, never becomes an entry. Without these two
rules a burst above about 3 dB brings three to eight false detections, and
about 1% of the bursts are listed one sample late (Kinsale-SIC reference
model, section False detections).

Lane
----

A lane is given a start S (the ring index of the first sample, 13 bits) and
reads the 640 or 641 words that hold samples S, S+2, up to S+2558, which is
the first sample of each chip.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - quantity
     - definition
     - width
   * - symbol sum
     - ``Y_m = sum over j of c[j] * x[S + 2*(16m + j)]``, m = 0 to 79
     - 20 bits each part
   * - preamble estimate
     - ``H_p = sum over i of p[i] * Y_i``
     - 24 bits each part
   * - decision
     - ``D = Yq_I*Hq_I + Yq_Q*Hq_Q`` with ``Hq = H_p >>> 12`` and
       ``Yq = Y_(16+m) >>> 4``, and ``b[m] = 1`` if D is negative
     - Hq 12 bits, Yq 16 bits
   * - regeneration sum
     - ``A = H_p + sum over m = 0..63 of s_m * Y_(16+m)``, s_m = +1 for a 0
       and -1 for a 1
     - 28 bits each part
   * - amplitude
     - ``h = (A * 205) >>> 18``, saturated to 16 bits each part
     - 16 bits each part

The factor 205/2^18 is close to 1/1280, so h is the mean received chip
value. The CRC over ``b[0..47]`` is compared with ``b[48..63]`` to give
crc_ok. The lane hands h, the 80 symbol signs (16 preamble and 64 decided)
and S to the canceller, and S, the payload and the CRC field to the message.
Its outputs hold until the next start.

Canceller
---------

The canceller sweeps the word pairs (2q, 2q+1) of the span, one pair a
cycle. For each of the four samples s = 4q to 4q+3 and each passing lane l
with ``S_l <= s < S_l + 2560`` it forms ``n = (s - S_l) >> 1`` and the
regenerated value ``r_l = symbol_sign_l(n/16) * c[n mod 16] * h_l``. The new
residual is ``sat16(x - sum of r_l)`` for I and Q. The sum of the
regenerated values is formed ahead of the subtract cycle, and the
subtraction with its saturation takes one cycle. Each pair is written back
five cycles after its read (see Bank rotation).

Configuration and messages
--------------------------

``host_link`` parses configuration packets in the host domain and passes
each complete packet to ``config_regs`` through a 4-entry flop FIFO with Gray
pointers. ``config_regs`` answers through the sequencer's FIFO arbitration.
Messages are written four words at a time and not interleaved. An answer
waits for the end of a message in progress and then goes before the next
message. A message is written only if the FIFO has room for all four words,
and otherwise it is dropped and counted. An answer waits for room. The
formats, registers and outcomes are in the interface specification.


Bank rotation
=============

A 2-bit rotation counter t counts core cycles while the core is out of
reset. In cycle t, slot j owns bank ``(j + 2t) mod 8``. Slots 0, 2, 4 and 6
own the even banks and slots 1, 3, 5 and 7 the odd banks. A stream of
consecutive even (or odd) words therefore stays on one slot and meets no
other stream. A request on slot j for word w is granted in cycle t when
``w mod 8 = (j + 2t) mod 8`` and no requester of higher priority takes that
bank.

.. list-table:: Slot plan
   :header-rows: 1
   :widths: 20 80

   * - requester
     - slots
   * - ADC writer
     - writes the pair (2q, 2q+1) in one cycle on whichever two slots own
       its banks
   * - detector
     - slot 0 for even words, slot 1 for odd words
   * - lanes
     - lanes with an even start on slots 0, 2, 4, 6 and lanes with an odd
       start on 1, 3, 5, 7, in lane order. With more than four lanes of one
       parity the extra lanes wait until a lane of that parity finishes and
       take its slot.
   * - canceller
     - reads the pair on slots 0 and 1, writes it back five cycles later on
       slots 6 and 7

The detector, the lanes and the canceller work in separate phases, so only
the ADC writer competes with the current phase. The ADC writer issues its
pair in the first cycle in which neither of its two banks is used by the
detector or the canceller. The canceller holds a given bank pair in two of
every four cycles and the detector one bank in one of four, so the writer
waits at most three cycles. A pair arrives once in 60 cycles, so the writer
keeps up easily. Against a lane the ADC writer always wins, and the lane
retries four cycles later when its slot owns that bank again.

.. list-table:: Bank pipeline (grant in cycle t)
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - action
   * - t
     - request granted, loaded into the bank's address and data registers
   * - t+1
     - SRAM clocked
   * - t+2
     - read data captured in the register at the bank
   * - t+3
     - read data moved to the spine register
   * - t+4
     - read data valid at the requester (``rd_data_valid``), canceller
       subtracts
   * - t+5
     - canceller write request presented and loaded into the bank registers
   * - t+6
     - SRAM written

A word read on slot j in cycle t lies in bank ``j + 2t``. If it is written
back k cycles later, the slot that owns that bank is ``j - 2k mod 8``.
With k = 4 this is j itself, the canceller's read slot, which is busy with
the next read, so k = 4 is impossible. The read data is not back before
t+4, and the requirements allow the SRAM write at most six cycles after the
read is issued. That leaves k = 5, with the write on slot j-2 (slots 6 and 7)
and the SRAM written at t+6. A span has at most 1,664 of the 2,048 pairs, so
no pair is read again before its write-back.

The SRAM read data leaves the macro about 6.5 ns after its clock at the slow
corner, so it is captured right below the bank's output pins. That leaves
8.68 - 0.26 - 6.5 = 1.9 ns for the wire, the setup time and the clock
variation. Each bank has a separate clock gate for its address, write-data and
capture registers and its SRAM clock, enabled only in cycles in which the
bank is accessed or captures. The strip and spine registers hold their value
when idle.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
   * - ``core_clk``
     - 115.2 MHz (20 MHz in scan shift)
     - 8.68 ns
     - board oscillator, pad at the south-west corner
   * - ``adc_clk``
     - 7.68 MHz
     - 130.2 ns
     - ADC
   * - ``host_clk``
     - 25 MHz
     - 40 ns
     - host

The three clocks are asynchronous to each other. Timing is checked at the
slow corner (1.08 V, 125 C) with OCV, and hold also at the fast corner, with
a setup uncertainty of 0.26 ns and a hold uncertainty of 50 ps. A pipeline
stage has about 8.68 - 0.26 - 0.6 = 7.8 ns of logic, which is five 16-bit
adders at the slow corner.

.. list-table:: Modes and case analysis
   :header-rows: 1
   :widths: 14 20 30 36

   * - mode
     - ``core_clk``
     - adc and host domains
     - held by case analysis
   * - ``func``
     - 115.2 MHz
     - own clocks
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
   * - ``scan_shift``
     - 20 MHz
     - clocked from ``core_clk`` through the clock muxes
     - ``test_mode`` = 1, ``scan_en`` = 1, ``bist_mode`` = 0,
       ``core_rst_n`` = ``adc_rst_n`` = ``host_rst_n`` = 1
   * - ``mbist``
     - 115.2 MHz
     - idle
     - ``bist_mode`` = 1, ``test_mode`` = 0, ``scan_en`` = 0

The clock muxes ``u_adc_clk_mux`` and ``u_host_clk_mux`` in ``clk_rst``
select ``core_clk`` when ``test_mode`` is 1. In ``test_mode`` each domain
also takes its reset straight from its pad, bypassing its synchronizer, and
``scan_shift`` holds the reset pads inactive, so a shift cannot reset a
domain.

The crossings are the ADC sample handshake (a synchronized toggle), the
message FIFO pointers (Gray code), the configuration FIFO from host to core
(Gray code), the reset synchronizers and the three cross-domain reset flags.


Resets
======

Each domain has an active-low reset pad with asynchronous assertion. A
``reset_sync`` in each domain releases the reset two cycles after the pad
rises (``rst_core_n``, ``rst_adc_n``, ``rst_host_n``).

While the core is in reset, the unit clock gates in ``clk_rst`` are held
open. The registers behind them then also take their reset values at a clock
edge, which matters in simulation, where a reset that is low from the start
has no falling edge.

Each domain also learns through a ``sync_cell`` that another domain is in
reset. The flags are ``host_in_reset_core``, ``adc_in_reset_core`` and
``core_in_reset_host``. Each samples the inverted synchronized reset of the
other domain and is cleared by the reset of the domain it sits in.

A reset of either domain empties every crossing between them. The side in
reset clears its pointers asynchronously. The side that keeps running is
cleared synchronously, in each cycle in which its flag is high, and not by
the other domain's reset directly. Storage that the other side reads in
place has no reset (the four entries of the configuration crossing and the
message FIFO's SRAM), so the pointers alone decide which words are valid,
and a reset never changes a word while the running side takes it. If the running side were cleared
asynchronously, the reset would reach its two pointers at slightly
different times. For example, with the configuration FIFO empty and both
pointers at 5, a reset of the host domain alone clears the core side's
pointers about 0.3 ns apart, and a core clock edge that falls between them
sees one entry. About 3% of such resets (0.3 ns of 8.68 ns) would let
``config_regs`` take a stale entry.

The flag can rise a cycle later than the first changed pointer bit arrives,
because the two pass through different synchronizers. The receiving side of
each crossing (the core for samples and configuration packets, the host
domain for FIFO words) therefore holds each received entry for four cycles of
its clock before acting on it, and drops it if the flag rises meanwhile.
No port accepts a transfer while the logic behind it is in reset.

After its own reset the core waits 16 cycles (139 ns) before it reads any
crossing (``core_ready``). The host domain needs up to three host cycles
(120 ns) to see a core reset and clear its side, and the wait covers that.
The ADC side needs no flag for a core reset, because it holds nothing that
can go stale. Its pad register always holds the latest sample and
``req_toggle`` flips once per sample, and the core takes only a flip that
reaches it after the wait. The release takes two core cycles and the flip
two more through its synchronizer, so in a zero-delay simulation the first
sample stored is that of the first ``adc_clk`` edge after the 16th
``core_clk`` edge after the pad rises (sample 0 in the interface
specification).

A reset of one domain alone has these effects:

* **Core reset.** The core registers return to their reset values, so the
  receiver is disabled and the counters are zero. N restarts at 0, and
  step 0 comes next. The ADC side runs on, and the first sample stored is
  the first one whose toggle flip reaches the core after its wait. The FIFO
  and the configuration crossing are emptied on both sides, and messages,
  answers and packets inside them are lost. ``host_link`` sends nothing and
  drops the word it holds while ``core_in_reset_host`` is high. Its input
  buffer, its parser state and both credit counts are kept, and the parser
  stops at a complete packet until the core is out of reset.
* **ADC reset.** The ADC side is cleared and the core side clears its toggle
  reference while ``adc_in_reset_core`` is high. A sample that the core side
  received in the four cycles before the flag rose is dropped. The core
  keeps N and its steps. Storage resumes at index N with the first sample
  after the reset, so the two parts of the stream are joined and a burst
  that spans the gap is damaged.
* **Host reset.** ``host_link`` is cleared, including its input buffer, and
  its output credit count becomes 0. The FIFO and the configuration crossing
  are emptied on both sides. While ``host_in_reset_core`` is high the FIFO
  shows no room to the core, so messages are dropped and counted and an
  answer waits. The datapath runs on, and bursts are still cancelled.

What the host sees at the ports during and after each reset, including the
credits and sample 0, is given in the interface specification.

Minimum reset lengths
---------------------

A reset must clear its own domain and reach each domain that has to clear
its side of a crossing. We require each reset to last at least eight cycles
of its own clock and at least eight core cycles.

* A host or ADC reset must be seen by the core. Its flag needs up to three
  core cycles to rise (one sample that can go metastable and two flops), the
  pointer synchronizers settle in the same time, and the core then holds a
  received entry for four cycles. Eight core cycles cover this, and both
  resets are far longer than that anyway.
* A core reset must be seen by the host domain. The synchronized core reset
  stays low for the 100 ns of the pad plus one or two core cycles of
  release, at least 108 ns. Any window that long contains at least two clean
  ``host_clk`` rising edges, so the flag rises for at least one host cycle
  and clears the host side. The 16-cycle wait keeps the core away from the
  crossings until then.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - reset
     - own clock
     - 8 own cycles
     - 8 core cycles
     - minimum length
   * - ``core_rst_n``
     - 8.68 ns
     - 69 ns
     - 69 ns
     - 100 ns
   * - ``adc_rst_n``
     - 130.2 ns
     - 1,042 ns
     - 69 ns
     - 1.1 us
   * - ``host_rst_n``
     - 40 ns
     - 320 ns
     - 69 ns
     - 330 ns

The resets can be asserted and released in any order.


Pads
====

The die has 68 pads, 17 on each side, in IHP pad cells of 80 by 180 um with
corner cells. Each input uses ``sg13g2_IOPadIn`` (instance ``u_pad_NAME``,
for example ``u_pad_adc_i_3``) and each output ``sg13g2_IOPadOut16mA``. The
core supply has six VDD and six VSS pads spread over all four sides, and the
pad ring has two IOVDD and three IOVSS pads. The order within a side is set
by the floorplan, with ``core_clk`` at the south-west end.

.. list-table:: South side (ADC I)
   :header-rows: 1
   :widths: 40 10 50

   * - pads
     - count
     - cell
   * - ``core_clk`` (south-west end), ``core_rst_n``, ``adc_clk``
     - 3
     - ``sg13g2_IOPadIn``
   * - ``adc_i[9:0]``
     - 10
     - ``sg13g2_IOPadIn``
   * - ``test_mode``
     - 1
     - ``sg13g2_IOPadIn``
   * - ``u_pad_vdd_s0``, ``u_pad_vss_s0``, ``u_pad_iovdd_s0``
     - 3
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``

.. list-table:: West side (ADC Q and test)
   :header-rows: 1
   :widths: 40 10 50

   * - pads
     - count
     - cell
   * - ``adc_q[9:0]``
     - 10
     - ``sg13g2_IOPadIn``
   * - ``adc_rst_n``, ``scan_en``, ``bist_mode``
     - 3
     - ``sg13g2_IOPadIn``
   * - ``u_pad_vdd_w0``, ``u_pad_vdd_w1``
     - 2
     - ``sg13g2_IOPadVdd``
   * - ``u_pad_vss_w0``, ``u_pad_iovss_w0``
     - 2
     - ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVss``

.. list-table:: North side (host input)
   :header-rows: 1
   :widths: 40 10 50

   * - pads
     - count
     - cell
   * - ``host_clk``, ``host_rst_n``, ``host_in_valid``
     - 3
     - ``sg13g2_IOPadIn``
   * - ``host_in_data[7:0]``
     - 8
     - ``sg13g2_IOPadIn``
   * - ``host_in_credit``
     - 1
     - ``sg13g2_IOPadOut16mA``
   * - ``u_pad_vdd_n0``, ``u_pad_vss_n0``, ``u_pad_vss_n1``
     - 3
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - ``u_pad_iovdd_n0``, ``u_pad_iovss_n0``
     - 2
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

.. list-table:: East side (host output and BIST)
   :header-rows: 1
   :widths: 40 10 50

   * - pads
     - count
     - cell
   * - ``host_out_data[7:0]``
     - 8
     - ``sg13g2_IOPadOut16mA``
   * - ``host_out_valid``, ``bist_done``, ``bist_fail``
     - 3
     - ``sg13g2_IOPadOut16mA``
   * - ``host_out_credit``
     - 1
     - ``sg13g2_IOPadIn``
   * - ``u_pad_vdd_e0``, ``u_pad_vdd_e1``
     - 2
     - ``sg13g2_IOPadVdd``
   * - ``u_pad_vss_e0``, ``u_pad_vss_e1``, ``u_pad_iovss_e0``
     - 3
     - ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVss``

Each side has 17 pads, 51 signal pads and 17 supply pads in all. The supply
pads carry ``(* keep *)``.


Size
====

The plan was about 31,000 cells with four lanes, against a target of 32,000.
The synthesized netlist is almost twice that, and most of the growth is in
the detector, the canceller, the sorter and the bank array. The plan allows
the planned size to be corrected rather than the function cut, so ``LANES``
stays at 4 and the table below replaces the plan.

.. list-table:: Cells per unit, ``LANES`` = 4
   :header-rows: 1
   :widths: 26 11 11 52

   * - unit
     - planned
     - measured
     - reason for the difference
   * - pads, clocks, resets, ADC capture, scan muxes
     - 1,000
     - 606
     -
   * - bank array (rotation, bank registers, spines)
     - 4,500
     - 8,854
     - a 64-bit write-data and capture register at each bank with the
       multiplexers from all requesters, the spine return multiplexers, and
       the eight 64-bit bank collars, which the plan counted under BIST
   * - detector
     - 6,000
     - 18,028
     - the bit-true 8-bit matched-filter history of 240 x 16 bits (16 rows of
       fifteen outputs, 8 bits each for I and Q)
   * - sorter and sequencer
     - 2,300
     - 6,707 + 2,952
     - the sorter's rank scan and neighbour compare, and in the sequencer the
       four 32-bit counters and the reported offsets of the repeat rule
   * - lanes (4 of them)
     - 10,000
     - 12,316
     - close to the plan, 3,073 to 3,085 each
   * - canceller
     - 3,000
     - 7,244
     - eight 4-term sums and saturating subtracts (I and Q of four samples
       a cycle)
   * - FIFO control, host link, configuration
     - 2,000
     - 2,834
     - the configuration crossing, four packets in flops, inside
       ``host_link``
   * - memory BIST
     - 2,000
     - 208
     - the collars are counted with the bank array and the FIFO
   * - total
     - 31,000
     - 59,749
     - 10,025 flops, 0.991 mm^2 before scan

The measured figures are from the synthesized netlist of the last ``make
synth`` run, as its cell-count report gives them, without the 2,058 buffers
that ABC inserts. The next synthesis replaces them.


Floorplan
=========

The die follows from the area of the core and the depth of the pad ring. The
floorplan takes the cell area from the synthesized netlist, with every flop
counted as a scan flop, where that is larger than the planned 0.90 mm^2. The
figures below are those of the netlist under Size. The plan had a core of
2.08 x 2.00 mm and a die of 2.80 x 2.72 mm.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 45 55

   * - item
     - figure
   * - eight banks, 784.48 x 191.34 um each
     - 1.201 mm^2
   * - FIFO, 702.83 x 136.97 um
     - 0.096 mm^2
   * - standard cells after scan (``LANES`` = 4)
     - 1.155 mm^2
   * - core area at 53% utilization, (1.155 + 1.297) / 0.53
     - 4.63 mm^2
   * - core
     - 2.20 x 2.10 mm (4.63 mm^2)
   * - ring depth per side, core ring 40 + pad cell 180 + bond pad 70 +
       seal-ring offset 70, rounded up to the 3.36 um grid
     - 362.88 um
   * - die
     - 2.93 x 2.83 mm, aspect 1.04 (limit 1.2)
   * - pad row between the corner cells (die side - 2 x 320 um)
     - 2,290 um north and south, 2,187 um east and west
   * - 17 pads of 80 um in that row
     - 1,360 um, a pitch of about 135 and 129 um

The SRAM pins are all on the bottom edge in Metal2, so the banks are not
rotated. They stand in two columns against the west and east core edges,
banks 0 to 3 in the west column and banks 4 to 7 in the east. In a column,
banks 0 (mirrored, MX) and 1 (R0) face each other across a channel, and
banks 2 (MX) and 3 (R0) across a second channel, and the two pairs are
stacked back to back. The east column repeats this for banks 4 to 7. A word
pair (2q, 2q+1) always lies in one facing pair, so the canceller's pair read
and write stay within one channel. The channels (110 um each) hold the
address, write-data and capture registers, the bank clock gates and the BIST
collars. The two pairs stand 10 um apart on their pinless edges, so a column
is 4 x 191.34 + 2 x 110 + 10 = 995 um tall, and it stands in the middle of
the 2.10 mm core height. The outline is fixed from the first full layout.

The two columns take 1,569 um of the 2,204 um core width, which leaves a
spine of about 635 um. The spine holds the rotation, the canceller, the
lanes, the detector and the sorter, so that the four-sample sweep and the
lane reads reach all eight banks over the shortest distance, and the rest of
the logic spreads into the free core north and south of the columns. The
FIFO stands at the north edge of the spine near the host pads with its pins
facing the spine (R0), and ``host_link`` sits beside it. ``adc_capture`` sits
at the south-west near the ADC pads, next to the clock cluster in the
south-west corner.


Clock tree
==========

The root is the core-side output of the ``core_clk`` pad at the south-west
corner. The unit clock gates (detector, sorter, each lane, canceller,
sequencer, configuration registers, ADC packer, FIFO write side and BIST)
sit in a cluster just inside the south-west corner of the core, so an idle
unit stops its whole branch. The ungated clock runs to the bank channels,
where each bank has a gate, and to the small always-clocked logic
(gate enables, rotation and step counters, synchronizers). Each branch
leaves the cluster as a buffered trunk on Metal4 and Metal5, and the tree
builder builds the local tree at its end. Clock nets are routed on Metal4
and Metal5 only, so the estimate before routing uses those layers' wire
resistance and capacitance.

Each leaf buffer drives at most eight sinks within 60 um. It is an
``sg13g2_buf_4``: the builder's own choice there was ``sg13g2_buf_16``, whose
input capacitance is four and a half times larger, and a leaf toggles with
every edge of its branch.

The SRAMs block Metal1 to Metal4, and Metal4 is the only vertical clock
layer, so no clock wire crosses a bank column upright. Each bank column
divides the core into bands: the band below it, the channels between its
SRAMs and the band above it. Before the tree builder runs, a clock net whose
pins lie in two or more bands of one column gets a buffer (a tap) for each
of those bands that holds its sinks, at the band's mouth on the spine side
of the column, and that band's sinks move behind it; a channel whose sinks
are fed from outside it gets one as well. The tree builder then grows each
band's tree from its mouth, and the tree above the taps stands in the spine.
Without the taps, the builder placed its branch points by geometry, and an
upper wire of the detector's pipeline clock between two channels of the
west column was routed round the column through the spine: 1,445 um for a
612 um hop, with a 0.41 ns edge at its load against 0.15 ns in the
estimate.

The tree builder balances the branches behind different gates only
coarsely. After it, the flow aligns each clock on its own: the latest sink
of the clock sets a window of 0.3 ns (estimated, slow corner), and every
local tree, then every leaf buffer, whose earliest sink lies before the
window gets a chain of buffers ahead of it, as long as its latest sink stays
within the clock's latest. A tree buffer that drives more than eight others
gets one more level, split by location, to stay within the kit's fanout
limit of 8.

A clock ECO on the routed database then corrects the tree on its extracted
routes. The tree builder gives the pad's output net a single tree for the
cluster and the ungated registers across the die, so the cluster's gates,
all within 130 um of the pad, came four buffer levels behind it (about 0.6
ns at the slow corner). The ECO drives the cluster's gate and mux pins in
groups of at most eight from a buffer beside each group on the pad's output
net, and removes the tree buffers left without loads. The enable paths of
the gates lose nothing by it, since the registers that launch the enables
move earlier with them. A local tree whose chain of delay buffers makes it
later than the latest that any tree could be without its chain then loses
buffers from that chain, the ungated registers' tree among them, and the
early trees are delayed up to a window of 0.45 ns below the latest.

The spine pipes of ``bank_array``, which carry a read's grant, parity and
blanking to its spine register four cycles later, run on the gated clock of
the requesting unit (``gclk_detector``, ``gclk_lane`` or ``gclk_canceller``).
That gate is open from the unit's first request until its last word has
arrived, so the pipes stop with the unit, and the rotation counter is left
as the only per-cycle register of the bank array besides ``ring_full``.

The host clock has two gates of its own, behind ``u_host_clk_mux``. The mux
and both gates stand beside the ``host_clk`` pad at the north end of the
west side, since in the south-west cluster the host tree crossed the die
twice. ``u_cg_host_rx`` clocks the input buffer, the packet
parser and the four entries of the configuration FIFO, and opens only in a
cycle in which a byte enters the buffer, a byte is taken from it or a
packet is handed to the FIFO. ``u_cg_host_tx`` clocks the output shift
register, and opens only in a cycle that sends a byte or while
``core_in_reset_host`` is high. The pad registers, the credit counters,
``host_out_valid`` and the FIFO pointers stay on the ungated host clock.
Both gates are held open during a host reset, like the core gates during a
core reset.

The budget is an insertion delay of at most 3.5 ns from the pad and a skew
of at most 0.6 ns at the slow corner, over all core register and SRAM
clock pins. The insertion delay counts from the edge at the pad cell's pad
pin: the board driver that the constraints put on the clock port (about
0.28 ns into the pad's input capacitance at the slow corner) lies ahead of
the pad.

.. list-table:: Insertion delay estimate (slow corner)
   :header-rows: 1

   * - part
     - delay
   * - pad
     - 0.30 ns
   * - clock gate
     - 0.35 ns
   * - longest trunk, about 4 mm to the north-east corner
     - 1.40 ns
   * - local tree
     - 0.90 ns
   * - total
     - 2.95 ns, 0.55 ns under the budget

The ADC and host clocks enter at their own pads. Their muxes for scan sit
near the logic they clock, so the functional branch is short and the branch
from ``core_clk`` is used only at 20 MHz.


Power grid
==========

The six VDD and six VSS pads feed a core ring and a mesh on TopMetal1
(vertical) and TopMetal2 (horizontal), with Metal1 followpins along the rows
and via stacks between them. The ring's VDD and VSS sides are 10 um wide
and 5 um apart, the space the kit's TM2.bR asks beside a TopMetal2 line wider
than 5 um over a run of more than 50 um. Each SRAM has its VDD!, VDDARRAY! and VSS! pins
upright on Metal4, and Metal5 straps cross them in a grid over the macro.
Signals are routed on Metal1 to Metal5.

The requirement is a static IR drop of at most 2% per rail at 1.25 times the
full-load power. The drop scales with the current, so this is 2% / 1.25 =
1.6% at the full-load workload, 19 mV of 1.2 V, and sign-off checks that
figure. The chip is one flat level, so the whole 1.6% belongs to it and none
is set aside for another level.


Power budget
============

Idle and light load set the thermal budget of the hub, so they set this
design. Standard-cell power at idle must be at most 16% of full load, and
core power at quarter load, SRAMs included, at most 40%. At idle a step runs
one detection round and the ADC writes, at quarter load two rounds and one
group, and at full load two rounds and four groups.

.. list-table:: SRAM accesses per step
   :header-rows: 1

   * - activity
     - idle
     - quarter (4 bursts)
     - full (16 bursts)
   * - detection
     - 2,304
     - 4,608
     - 4,608
   * - ADC writes
     - 2,048
     - 2,048
     - 2,048
   * - despread
     - 0
     - 2,560
     - 10,240
   * - cancel (about 5,800 samples a group)
     - 0
     - 5,800
     - 23,200
   * - total
     - 4,352
     - 15,016
     - 40,096

Counting reads and writes alike, the SRAM part comes to 11% at idle and 37%
at quarter load, so the standard cells must do better than 40% at quarter
load. Let B be the standard-cell energy per step that does not depend on the
load (ADC packing and writes, always-clocked logic), D that of one detection
round with the bank wrappers it keeps busy, and G that of one group. The
quarter-load ratio is then ``(B + 2D + G) / (B + 2D + 4G) <= 0.40``, which
gives ``D <= (G - B) / 2``. With B at a fifth of G, a detection round must
cost under 40% of a group, and we aim for 30%. The idle ratio
``(B + D) / (B + 2D + 4G) <= 0.16`` then holds as well.

The SRAM Liberty charges no clock energy while a macro is disabled, so the
savings come from the logic around the SRAMs. The levers are:

* a detector on 4-bit samples scaled by DET_SHIFT
* detector histories whose rows are clock-gated and written once in 16
  samples
* unit clock gates at the root of the tree
* a clock gate for each bank wrapper that opens only when that bank is
  accessed
* strip and spine registers that hold their value when idle
* an ADC packer that is clocked only around sample arrivals
* always-clocked logic limited to a few hundred cells
* spine selects that follow the rotation only in a cycle that loads the
  spine register behind them
* host-domain gates for the input path and the output shift register

The spine multiplexers in ``bank_array`` are 64 and 128 bits wide. Their
selects are derived from the rotation counter, so they would switch in
every cycle although the spine register behind them loads only in the
cycle of a returning read. Each select is therefore forced to a fixed
bank while its spine gate is closed, and the multiplexer output then
changes only when that bank captures a word.

The measured SRAM power at quarter load is a larger share of full load
than the access count above suggests, because the measured workload steps
run one detection round where quarter load runs two. The quarter-load
target then leaves the standard cells at quarter load only a small fraction
of their full-load power (see the power estimate in the run records).

On the final netlist a detection round costs about 2.3 groups of standard
cell energy, not the 30% aimed at above, and B is larger than a group. Both
ratios are therefore far from their targets, and the changes made along the
levers above moved them by a few points only. Meeting them needs a detector
round that costs a small fraction of a group and an always-clocked part
close to zero, which this architecture does not give.

The ratios are measured from the bench's idle, quarter and workload runs,
first on the trial netlist with a breakdown by unit and then on the final
netlist with parasitics.


Scan and BIST
=============

Every register is a scan flop (``sg13g2_sdfrbp_1``), stitched into eight
chains after synthesis by the project's own script. The stock insertion would
add ports that have no pads. Chain i takes its input from ``adc_i[i]`` and
drives ``host_out_data[i]`` through ``u_scan_mux_i``, which selects the chain
while ``test_mode`` is 1. The chains are ordered by clock branch, with a
lockup latch where a chain passes from one branch to another. No chain ends
on the first stage of a synchronizer, so that stage keeps a light load for
resolving metastability. The clock gates have their test enable tied to
``scan_en``, and the resets bypass their synchronizers in ``test_mode``, as
described under Clocks and modes. Shift runs at 20 MHz.

Memory BIST starts after a core reset while ``bist_mode`` is 1. It runs
March C- on one SRAM at a time: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with all-zero and all-one backgrounds. Banks 0 to 7 go
first through the bank array's BIST ports, then the FIFO through port A and
then through port B. Each SRAM is accessed in every other core cycle, with
a cycle without access between two operations. March C- takes ten operations
per address, so the sequence is 2 x (8 x 512 x 10 + 2 x 256 x 10) = 92,160
cycles and a few between SRAMs, about 800 us at 115.2 MHz. All BIST clocks are the core clock, so the host clock is not
needed. A collar beside each SRAM registers the comparison of the word read
with the expected word, for the FIFO from its output in the cycle after the
read and for a bank from its capture register a cycle later, so the 6.5 ns
read path ends next to the SRAM. ``mbist`` ORs the collars into a sticky fail
flag and raises ``bist_done`` at the end. The BIST enables of the SRAMs are
active only while ``bist_mode`` is 1, because an enabled SRAM takes its BIST
port in place of its functional one.

We test one SRAM at a time because all nine together would draw more than
ten times the full-load SRAM power, which the grid is not designed for. A
bank accessed in every cycle still takes about 8.9 mW, which with the
standard cells is more than the full-load core power (101% to 107% of it in
the power run on clean-3's final netlist), so BIST leaves every other cycle
without access and halves that.


Known limitations
=================

A weak burst just before a step boundary can be lost when a stronger burst
of the next step overlaps it. Take burst W at S_k-10, which belongs to step
k-1, and burst X at S_k+10, 16 dB stronger, which belongs to step k. Step
k-1 never decodes or cancels X, because X starts outside its window, so W
meets the full interference of X and fails its CRC in both rounds of step
k-1. Step k then decodes and cancels X, but it searches only from S_k (with
S_k-1 for the boundary rule), so W is never tried again on the clean
residual.

The design does not yet address this. The remedy suggested for it is to
run two rounds 2,048 samples apart, each over the latest 4,096 complete
starts, so that each start is searched again after its neighbours of the
next step have been cancelled. It is recorded as an open item.

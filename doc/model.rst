===========================
Kinsale-SIC reference model
===========================

The reference model (``model/kinsale_model.py``) takes the ADC samples that
reach the chip and computes the messages that every step writes to the
message FIFO, in FIFO order. The detector, sorter, lanes and canceller are
bit-true to the arithmetic of the specification (Kinsale-SIC receiver
specification, section Units and their arithmetic). The sequencer follows the
step and round rules of the same specification, but it counts time with the
cycle budgets below instead of a cycle-accurate schedule. The model also
holds the burst generator and the test channel, so the same file produces
the stimulus and the expected result.

Three scripts use it. ``model/make_cases.py`` writes the chip cases in
``tests/cases/``, ``model/self_check.py`` checks the model against itself and
the committed cases against a fresh generation, and ``model/echo_study.py``
runs the studies quoted below. Python 3 with numpy is all they need, and the
whole set of cases is written in about a second.


Channel
=======

A burst is built exactly as the specification's signal format says: 16
preamble symbols from the pattern ``0x2983``, 64 data symbols carrying the 48
payload bits and the CRC-16/CCITT-FALSE, each symbol spread by the code
``0x0EA4``, each chip filling two samples. The channel places every burst at
its integer start sample, multiplies it by its complex gain, adds white
complex Gaussian noise from a seeded numpy generator, rounds once (to the
nearest integer, halves upwards) and saturates to the 10-bit ADC range.

The noise has a standard deviation of 3.0 ADC steps in each of I and Q. Burst
power is given as its sample power over the complex noise power,
``|g|^2 / (2 sigma^2)``, so a 0 dB burst has an amplitude of 4.2 ADC steps and
a 25 dB burst one of 75. The model's burst at sample S occupies samples S to
S+2559, and line 1 of every sample file is sample 0, the first sample stored
after the resets are released.

A lone burst in noise is decoded as follows (``echo_study.py --decode``, 200
bursts each):

.. list-table::
   :header-rows: 1

   * - power
     - -6 dB
     - -5 dB
     - -4 dB
     - -3 dB
     - -2 dB and above
   * - CRC passed
     - 75.0%
     - 93.5%
     - 98.0%
     - 100%
     - 100%


Receiver
========

The residual is kept by absolute sample index. The ring mapping needs no
model of its own, because the deadline rule guarantees that no step touches a
sample after the ADC has overwritten it. The first step's detector also reads
samples -3 to -1, which lie in ring words that nothing has written since
reset and which the bank array returns as zero. The model reads them as zero
too, and ``make_cases.py`` reruns every case with random values there and
requires the same messages, so no case depends on them.

The sequencer's time runs in core cycles, with N growing by four every 60
cycles. The cycle budgets are estimates, so every deadline decision that a
case makes is kept at least 1,000 cycles away from its limit, and the RTL's
exact counts cannot change an expected message.

.. list-table:: Cycle budgets in the model
   :header-rows: 1

   * - phase
     - cycles
   * - detection round (both passes and hand-off)
     - 4,700
   * - despread of a group
     - 700, or 1,400 when more than four lanes share a parity
   * - cancel sweep
     - span / 4
   * - hand-off after a group
     - 40

The step follows the specification. Round one starts at N = S_k + 4,608, its
groups at N = S_k + 6,656, a group is started only if
``(S_k + 8192 - N) * 15 >= GROUP_MAX_CYCLES + 240``, and round two needs room
for a detection round and one group. A group takes up to ``LANES`` entries,
and the packet limit is tested before each group, so a step can end up to
``LANES - 1`` packets above ``4 * LANES``. A step that reaches the limit in
round one does not run round two.

Rules found with the model
--------------------------

The first rules of the specification (merge, boundary and echo) spent many
lanes on false detections and reported some bursts twice or one sample late.
Four rules were added with the model, and the specification, the sorter, the
sequencer and the chip cases now all follow them.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - rule
     - behaviour
     - reason
   * - merge, then echo
     - A candidate that merges with a neighbour becomes the candidate (the
       smaller offset, the larger power) and then goes through the echo rule,
       both ways.
     - The pair's offset changes by one when it merges, and the odd copies of
       an odd-start burst's early echoes are otherwise kept.
   * - sidelobe bound
     - A weaker detection at d from a stronger entry, with m = floor(d/32) in
       -15 to 79 and ``d mod 32`` from 2 to 31, is dropped if
       ``P_weak <= P_strong >> (e(m) + 3)``.
     - The preamble's chip-shift sidelobes lie 13 to 19 dB below the peak, at
       d = ±4, ±8, ±12, ±20, ±24, ±28, and the echoes have sidelobes of their
       own. Without the bound every burst above about 3 dB brings three to
       eight false detections.
   * - pair rule
     - A candidate of the odd pass (other than offset 4095) that merges with no
       entry is dropped. When the round finishes, an entry that never merged
       is dropped, except at offset 4095.
     - Both copies of a burst (one from each pass) must meet. A lone copy of
       the odd pass is one sample late whenever the even copy was the start,
       and this happens for a weak burst one sample after the grid of a
       stronger one: its even copy falls on the grid and is dropped as an
       echo.
   * - repeat rule
     - A passing lane whose offset equals that of a packet already reported in
       the same step is cancelled again but not reported, and it does not
       count as a packet.
     - Two bursts despread in one group bias each other's amplitude estimate,
       and at 25 dB the residual of one can pass its CRC again in round two.

For the first rules, the studies below switch the sidelobe, pair and repeat
rules off but keep the echo rule after a merge, which has no switch.

The pair rule's effect was measured with a 12 dB burst and a weaker one at
every residue around its grid (``echo_study.py --pairs``). With the first
rules, 20 of 69 weak bursts at residue 1 were reported a sample late or
twice. With all rules none was, at any residue.

The outcome of the chip cases under each rule set comes from
``echo_study.py --cases``:

.. list-table::
   :header-rows: 1

   * - case
     - first rules: groups, false lanes, repeats
     - all rules: groups, false lanes, repeats
   * - workload
     - 26, 6, 0
     - 26, 1, 0
   * - quarter
     - 39, 109, 3
     - 12, 0, 0
   * - worst
     - 20, 51, 0
     - 10, 7, 0
   * - review1
     - 11, 30, 0
     - 4, 6, 0
   * - review5
     - 7, 25, 0
     - 2, 0, 0


Noise level and registers
=========================

The detector quantizes ``x >>> DET_SHIFT`` to four bits, so the noise level
fixes DET_SHIFT and DET_THRESHOLD together. With sigma 3.0 and the reset
values (DET_SHIFT 5, DET_THRESHOLD ``0x4000``) the quantized noise has a
deviation of 1.5 steps and the threshold lies 11.3 dB above the mean noise
power, so noise alone gives no candidate in 60 steps. The reset values are
kept, and the cases write them again at the start.

.. list-table:: Noise-only candidates (``echo_study.py --noise``, 60 steps each)
   :header-rows: 1

   * - sigma
     - DET_SHIFT 5, ``0x4000``
     - DET_SHIFT 5, ``0x8000``
     - DET_SHIFT 6, ``0x2000``
   * - 2.5
     - 0 (12.7 dB)
     - 0 (15.8 dB)
     - 0 (14.1 dB)
   * - 3.0
     - 0 (11.3 dB)
     - 0 (14.3 dB)
     - 0 (13.1 dB)
   * - 3.5
     - 0.13 a step (9.9 dB)
     - 0 (13.0 dB)
     - 0 (12.1 dB)
   * - 4.0
     - 1.55 a step (8.9 dB)
     - 0 (11.9 dB)
     - 0 (11.2 dB)
   * - 4.5
     - 8.05 a step (7.9 dB)
     - 0.03 a step (10.9 dB)
     - 0.07 a step (10.3 dB)

The figure in parentheses is the threshold over the mean noise power. A noise
level above 3.5 needs DET_THRESHOLD ``0x8000`` at DET_SHIFT 5.


Chip cases
==========

Each case has three files in ``tests/cases/``: ``NAME.samples`` (one sample a
line, five hex digits ``{adc_i[9:0], adc_q[9:0]}``), ``NAME.expected`` (the
message words in FIFO order, eight hex digits a line, after comment lines
with the keys ``steps``, ``measure_from``, ``lanes``, ``packets``,
``crc_fail``, ``repeats``, ``det_shift``, ``det_threshold`` and ``control``)
and ``NAME.summary`` (every burst sent with its outcome, every round's list,
every group with its lanes, span, cycles and deadline margin). A case of K
processed steps holds (K+1) × 4,096 samples, so that step K-1 ends with the
file. The expected messages assume CONTROL = 3 written before sample 4,608
arrives.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 22 48

   * - case
     - samples
     - steps
     - packets per step
     - content
   * - workload
     - 28,672
     - 6
     - 16 16 16 16 16 16
     - full load, 16 bursts a step; step 3 holds a burst that passes only in
       round two (finding R5)
   * - quarter
     - 28,672
     - 6
     - 4 4 4 4 4 4
     - two bursts at 14 dB and two at 25 dB a step, overlapping (finding R1)
   * - idle
     - 28,672
     - 6
     - 0 0 0 0 0 0
     - noise only
   * - worst
     - 20,480
     - 4
     - 2 3 16 2
     - the deadline worst case in step 2, with bursts at S_k - 1, S_k and
       S_k + 4095 and both parities (finding R2)
   * - review1
     - 16,384
     - 3
     - 0 1 1
     - second-review case 1: W at S_2 - 10 is lost by design
   * - review5
     - 12,288
     - 2
     - 0 1
     - second-review case 5: B one symbol into a failing burst is delivered
   * - short
     - 16,384
     - 3
     - 4 4 4
     - quarter load for the reset and configuration runs

The committed files are 1.0 MB in all.

Workload
--------

The workload places one burst in each of the 16 slots of 256 samples of a
step, at a random start that keeps every pair of overlapping bursts off each
other's symbol grid. Its power rises with the slot, from 0 dB in slot 0 to
12 dB in slot 15 (0.8 dB a slot, ±0.3 dB). We chose a rising profile because a
burst late in step k overlaps the early bursts of step k+1, which are still in
the residual when step k is decoded. With the rising profile those are the
weakest of their step, and the early bursts of step k meet the late ones of
step k-1 only after step k-1 has cancelled them. Ten seeds of six steps each
(``echo_study.py --profile``) give:

.. list-table::
   :header-rows: 1

   * - profile
     - LANES
     - bursts lost of 960
     - packets in round two
   * - rising, 0 to 12 dB
     - 4
     - 0
     - 9
   * - rising, 0 to 12 dB
     - 5
     - 1
     - 16
   * - rising, 0 to 12 dB
     - 6
     - 0
     - 20
   * - flat, 0 dB
     - 4
     - 9
     - 24
   * - the same powers shuffled
     - 4
     - 47
     - 274
   * - falling, 12 to 0 dB
     - 4
     - 243
     - 221

In step 3 of the workload the top of the profile is replaced by a retry pair:
a 9.5 dB burst at offset 3222 and a 17 dB burst 640 samples later on its
symbol grid, with the same phase. Both rank in the first group, the weak one
fails against its aligned mate, and it passes in round two once the mate is
cancelled, so step 3 needs five groups for its 16 packets. Step 1 passes two
packets in round two on its own. The case
passes for LANES of 4, 5 and 6.

Quarter, worst and review cases
-------------------------------

In the quarter case the two weak bursts come first (offsets near 700 and
1,100) and the strong ones later (near 1,700 and 2,400), so every weak
preamble is clear of the strong bursts and all four are detected in round
one. A weak burst despread in the same group as the two 25 dB bursts often
fails, and it passes in round two, so every quarter step runs two groups. No
lane is spent on an echo or a sidelobe. Step 4 also exercises the repeat
rule three times.

The worst step gives every group a burst near offset 0 and one near 4095, at
four power levels 2.5 dB apart, and two 3 dB bursts hidden on the grid of the
bursts at S_k and S_k + 4095, which are found in round two. It runs five
groups with cancel spans of 6,204 to 6,656 samples and ends 6,624 cycles
before its deadline, and every deadline test passes with at least 5,660
cycles to spare. Step 1 delivers the burst at its offset 4095 (S_k - 1 of
step 2), step 2 does not report it again, and step 3 does not report step 2's
burst at 4095. All starts but three are even, so that with five or six lanes
one group holds more than four bursts of one parity.

In review1, W (2 dB, step 1 offset 4086) and X (18 dB, step 2 offset 10) have
phases 90 degrees apart. Step 1 detects W and fails it in both rounds, because
X is still in the residual, and step 2 delivers X, so W is lost. This is the
known limitation of the specification. In review5, A (10 dB, wrong CRC) fails
in both rounds and B (9 dB, 2,528 samples later) is delivered in round one.
With the plain echo rule (e(m) = 0 for every m) the model drops B as an echo
of A, and since round one then cancels nothing, there is no round two either.


False detections
================

``echo_study.py`` sends four bursts a step at random starts, at one power,
for 40 files of four measured steps (640 bursts a row). It counts the
round-one detections that are not a burst start, with an unlimited list, for
three rule sets: no echo rule, the echo rule alone, and the full set of the
specification (echo rule with the sidelobe bound and the pair rule). It also
counts the bursts missing from the 16-entry round-one list, which are left
for round two.

.. list-table:: Per burst sent (false detections / bursts left for round two)
   :header-rows: 1

   * - power
     - no echo rule
     - echo rule
     - full rule set
   * - -3 dB
     - 12.40 / 0.00
     - 0.32 / 0.05
     - 0.09 / 0.06
   * - 0 dB
     - 21.65 / 0.00
     - 1.15 / 0.04
     - 0.06 / 0.05
   * - 3 dB
     - 33.94 / 0.00
     - 3.58 / 0.04
     - 0.08 / 0.04
   * - 6 dB
     - 50.72 / 0.00
     - 5.75 / 0.06
     - 0.07 / 0.08
   * - 10 dB
     - 69.58 / 0.00
     - 6.60 / 0.06
     - 0.14 / 0.08
   * - 14 dB
     - 81.73 / 0.00
     - 6.92 / 0.06
     - 0.15 / 0.07
   * - 18 dB
     - 87.32 / 0.02
     - 7.23 / 0.05
     - 0.16 / 0.08
   * - 22 dB
     - 94.11 / 0.02
     - 7.64 / 0.08
     - 0.22 / 0.11
   * - 25 dB
     - 93.33 / 0.03
     - 7.59 / 0.06
     - 0.21 / 0.11
   * - two at 25 and two at 14 dB
     - 78.85 / 0.25
     - 6.29 / 0.18
     - 0.21 / 0.28

The echo rule removes the grid echoes, which are most of the false
detections, but the chip-shift sidelobes stay, and with the echo rule alone a
burst above 6 dB still brings six to eight. About 1% of the bursts are then
also listed one sample late. The full rule set leaves 0.06 to 0.22 false
detections a burst. Most of these are partial correlations with bursts of
the next step, whose preambles the last 512 offsets of a step reach into but
whose entries that step never holds, and at 22 dB and above echoes of a
burst whose own peak the 4-bit detector has weakened: when two strong bursts
overlap, the quantizer clips both, and a later echo in a clean stretch can
outrank the peak it belongs to.


Self check
==========

``model/self_check.py`` checks the CRC against its check value ``0x29B1``,
decodes and cancels 200 lone 0 dB bursts (the residual lies 0.04 dB above the
noise on average, 0.26 dB at worst), and for every case checks that each
message carries the payload and CRC field of a burst sent at its offset, that
no burst is reported twice, and that over every delivered burst the
residual differs from the ideal one (the noise and the bursts not yet
delivered) by an error at least 6.3 dB below the noise power. It ends with
``SELF CHECK PASS`` when the committed cases also equal a fresh generation.

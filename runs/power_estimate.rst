==============
Power estimate
==============

``make power`` simulated the bench's idle, quarter and workload runs on the
synthesized netlist, cropped the activity to steps 4 and 5 of each run
(122,880 core cycles) and read it in OpenSTA at the typical corner (1.20 V,
25 C). Pins carry their Liberty loads only, with no wire load and no
parasitics, so the figures are estimates. The SRAMs use their typical
Liberty, and their clock energy is counted per clock edge and enable state.
All three runs passed the bench.

The netlist is that of the working tree on bda7c14, which holds the three
changes described below. The column before is the same commit without
them, measured the same way. It already has the
bank 0 BIST enable fault fixed, which took the idle figure from 5.041 mW to
4.116 mW.

.. list-table:: Power, mW (estimate)
   :header-rows: 1

   * - run
     - standard cells before
     - standard cells after
     - of which clock network
     - SRAM
     - core after
   * - idle
     - 4.116
     - 2.063
     - 0.121
     - 0.642
     - 2.705
   * - quarter
     - 6.061
     - 4.141
     - 0.219
     - 2.615
     - 6.756
   * - workload
     - 6.260
     - 4.275
     - 0.234
     - 4.390
     - 8.665

.. list-table:: Ratios
   :header-rows: 1

   * - ratio
     - before
     - after
     - target
   * - standard cells, idle over full load
     - 65.8%
     - 48.3%
     - 16%
   * - core with SRAMs, quarter over full load
     - 81.5%
     - 78.0%
     - 40%

Both ratios still miss. The absolute power fell by 2.05 mW at idle and 1.99
mW at full load, so the idle ratio fell much less than the idle power.

Changes
=======

The spine multiplexers of the bank array took their selects from the
rotation counter and switched in every cycle while the spine registers
behind them were gated off. Each select is now forced to a fixed bank
unless its spine register loads in that cycle. The bank array fell from
2.086 to 0.662 mW at idle and from 3.081 to 1.708 mW at full load.

The spine pipes (grant, parity and blanking of each read in flight, and the
data-valid flags) moved from the ungated core clock onto the gated clock of
their requester. This took 30 registers off the ungated clock, whose branch
fell from 80 registers and 0.629 mW to 50 registers and 0.425 mW, and the
bank array to 0.480 mW at idle. The bank array's ports gained
``gclk_detector``, ``gclk_lane`` and ``gclk_canceller``, so its unit bench
and the canceller and BIST benches tie them to their core clock.

The input buffer, the packet parser and the configuration FIFO entries now
run on ``u_cg_host_rx`` and the output shift register on ``u_cg_host_tx``,
both in ``clk_rst``. The registers on the ungated host clock went from 390
to 88, and ``host_link`` fell from 0.523 to 0.106 mW. In the measured
windows the receive gate is never open and the send gate is open in 0.5%
of the quarter-load and 1.9% of the workload host cycles.

.. list-table:: Standard cells by unit after the changes, mW (estimate)
   :header-rows: 1

   * - unit
     - idle
     - quarter
     - workload
   * - u_detector
     - 0.879
     - 1.764
     - 0.907
   * - u_bank_array
     - 0.480
     - 1.103
     - 1.536
   * - u_adc_capture
     - 0.190
     - 0.188
     - 0.190
   * - u_msg_fifo
     - 0.170
     - 0.166
     - 0.169
   * - u_host_link
     - 0.106
     - 0.106
     - 0.107
   * - u_clk_rst
     - 0.079
     - 0.079
     - 0.079
   * - u_sequencer
     - 0.034
     - 0.040
     - 0.049
   * - u_canceller
     - 0.001
     - 0.158
     - 0.341
   * - u_sorter
     - 0.001
     - 0.115
     - 0.132
   * - each lane
     - 0.001
     - 0.033 to 0.068
     - 0.132 to 0.135
   * - clock network
     - 0.121
     - 0.219
     - 0.234

At idle 6,820 of 10,046 registers were clocked at least once (7,142
before), and 50 in every core cycle (80 before), all on the ungated core
clock. Their branch takes 0.425 mW, about 8.5 uW a register with the
rotation counter's fanout included. The ungated host clock now carries 88 registers (0.134
mW).

The synthesized netlist has 61,023 cells against 60,151 before (1.5% more).
The bank array grew from 8,837 to 9,705 cells for the forced selects, the
host link from 1,598 to 1,614 and ``clk_rst`` from 80 to 84.

Remaining causes
================

1. The detector costs 0.879 mW at idle, more than the whole idle budget of
   about 0.68 mW at today's full load. Its history rows shift all 240 bits
   of a row at each sample (0.374 mW), and the detector's top level,
   whose control, queue and candidate registers on ``gclk_detector`` are
   clocked in every cycle of a round, takes 0.217 mW. The change it needs
   is a history written in place (one 16-bit entry per sample, with the preamble signs rotated instead of the data), and the
   sample queue and candidate registers behind data enables or a gate that
   opens only on a write.
2. The 50 registers on the ungated core clock (0.425 mW), mainly the reset
   synchronizers and cross-domain flags, the core settle counter, the FIFO
   pointer synchronizers, the ADC toggle synchronizer, the sequencer's five
   step-position tests, the rotation counter and ``ring_full``. Most of
   them must see every cycle. The sequencer's tests and ``ring_full``
   change only with a stored pair and could run on the ADC packer's clock.
3. The ADC packer (0.190 mW) and the message FIFO's synchronizers and host
   side (0.170 mW) are unchanged.
4. The quarter-load ratio cannot be met through the standard cells. The
   SRAM power at quarter load is already 60% of its full-load figure (2.615
   against 4.390 mW), because quarter load runs two detection rounds in the
   measured steps and the workload only one. With the SRAMs as measured,
   the target needs the quarter-load standard cells below
   0.4 x (4.275 + 4.390) - 2.615 = 0.85 mW, while two detection rounds alone take
   1.76 mW of detector power today. Meeting it needs fewer SRAM accesses
   per detection round, or a workload whose steps run both rounds.

Final netlist
=============

``make power-final`` measured the same three runs on clean-5's final
netlist with its extracted parasitics at the typical corner. The standard
cells took 5.171 mW at idle, 9.519 mW at quarter load and 10.394 mW at full
load, about 2.4 times the estimate above, and the clock network is the
largest share. The ratios came to 49.8% and 82.1%.

A probe session on clean-5's final database (not part of the flow) sorted
the clock cells of that run's per-instance report into those reached from
a clock gate's output through buffers and the rest:

.. list-table:: Clock network on clean-5's final netlist, mW
   :header-rows: 1

   * - part
     - cells
     - idle
     - quarter
     - full load
   * - below a clock gate
     - 3,782
     - 1.121
     - 2.834
     - 3.148
   * - clock gates on the ungated tree
     - 28
     - 0.050
     - 0.055
     - 0.057
   * - ungated buffers and muxes
     - 120
     - 1.541
     - 1.541
     - 1.541

The ungated part is 68 tree buffers, 35 delay buffers, 15 long-wire
buffers and the 2 scan clock muxes (83 of them sg13g2_buf_16). It holds the root wires from the south-west pad to the
cluster's gates and the tree of the 51 registers on the ungated clock,
which stand all over the die. It alone takes 14.8% of full-load power, at
every load. With no clock network at all at idle, the idle standard cells
would still take 2.46 mW, 23.7% of full load. The idle target therefore
needs, besides the detector change in item 1 above, the ungated registers
gathered near the clock root (or fed from their unit's gate), so that the
always-running tree shrinks to a few buffers. Both are changes to the RTL
and the floorplan that need a new run of the whole flow.

Tree-stage probes
=================

The changes above were tried at the tree stage before any of them went into
a full run. Each variant ran ``make cts`` at three or four threads, and the bench's
idle, quarter and workload runs were simulated on the netlist written from
its tree-stage database. ``scripts/power/power_report.tcl`` then read that
netlist at the typical corner with parasitics that ``estimate_parasitics
-placement -spef_file`` wrote from the same database, with the flow's
clock-wire values. The probe scripts are not part of the repository. On
taps-4's own tree-stage database the method gave 49.2% and 81.3%, against
49.3% and 81.8% on taps-4's final netlist with extracted parasitics, so it
ranks the variants, while its absolute figures lie about 12% below the
final ones.

.. list-table:: Tree-stage probes, mW (placement estimate, typical corner)
   :header-rows: 1

   * - variant
     - clock network idle / full
     - standard cells idle / full
     - idle ratio
     - quarter ratio
     - core_clk sinks (slow, estimate)
     - setup after the tree
   * - taps-4 (1eb9610)
     - 2.032 / 3.570
     - 4.403 / 8.957
     - 49.2%
     - 81.3%
     - 3.627 to 3.992 ns
     - -0.008 ns
   * - A: every ungated register in a block above the cluster
     - 1.654 / 3.191
     - 4.272 / 8.830
     - 48.4%
     - 81.1%
     - 3.572 to 3.936 ns
     - -0.567 ns (bank rotation to the bank gates)
   * - B: A with sg13g2_buf_4 leaf buffers
     - 1.442 / 2.789
     - 4.063 / 8.429
     - 48.2%
     - 80.4%
     - 3.748 to 4.112 ns
     - -0.724 ns (as A)
   * - C: A with the bank rotation and ``ring_full`` left by the spine
     - 2.062 / 3.599
     - 4.491 / 9.046
     - 49.6%
     - 81.4%
     - 3.628 to 3.992 ns
     - +0.021 ns
   * - D: detector history and matched filter written in place, a gate per slot
     - 2.126 / 3.768
     - 5.089 / 9.684
     - 52.5%
     - 85.9%
     - 4.192 to 4.557 ns
     - -0.946 ns
   * - E: D with the slot gates behind the row gates
     - 2.066 / 3.737
     - 4.995 / 9.650
     - 51.8%
     - 84.6%
     - 4.732 to 5.096 ns
     - -1.007 ns
   * - F: D with staging entries and one gate per column
     - 2.106 / 3.715
     - 4.360 / 8.940
     - 48.8%
     - 79.4%
     - 4.086 to 4.436 ns
     - -0.992 ns

Gathering the 50 ungated registers at the root (A) took 0.38 mW off the
clock network at every load, but the rotation counter, whose outputs change
in every cycle, then drove the spine from the corner, and the bank array's
cells rose by 0.16 mW. Its path to the bank gates in the cluster crossed the
die twice and missed by 0.57 ns. With the rotation and ``ring_full`` left by
the spine (C), a trunk to them remains and the clock network came out 0.03
mW higher than taps-4's, so neither form of the gathering is kept.

The leaf buffers (B against A) took 0.21 mW off the clock network at idle
and 0.40 mW at full load. The builder had put an sg13g2_buf_16 at each of
the 3,130 tree positions; with the leaf buffer set, 1,563 of them are
sg13g2_buf_4, and the latest sink moved 0.18 ns later. This change is kept
(flow/settings.tcl) and goes into the next full run. It lowers the power at
every load by about the same amount, so the ratios move by less than a
point.

The detector changes (D, E and F, on their own branches of the RTL) were
bit-identical at the detector's ports to the shift-register design over
6, 9 and 14 million compared cycles, and passed the unit and chip
benches. D and E cost more power than they saved. The history registers
rose from 0.284 to 0.705 mW at idle although only 16 of them are clocked
at an advance: every slot's D pin now hangs on the write data, which
changes at every advance, where before only the head of each row did.
The 240 gates also made the detector's trees the latest of the chip, and the
balance then delayed every other tree (1,772 and 2,553 delay buffers against
587), which puts insertion 0.57 and 1.1 ns later and breaks the gate enable
paths.

F keeps the newest output of rows 0 to 14 in 15 staging entries and writes
a whole column of the history (all 16 rows of one slot) at the advance of
row 15, behind one gate per column: 30 gates, and on average 31 registers
clocked per advance. The detector's cells fell from 1.012 to 0.860 mW at
idle and from 2.000 to 1.709 mW at quarter load, and its history clock from
0.157 to 0.029 mW. The latest tree, however, is now the detector's pipeline
clock registers, 0.45 ns later than taps-4's latest, and the 1,170 delay
buffers of the balance ate most of the gain: the standard cells fell by
0.04 mW at idle and the ratios by 0.4 and 1.9 points. The placement shows
no reason for that tree's delay that could be fixed at once, and with 0.35
ns of insertion margin in taps-4 the change did not go into the RTL.

What the targets need
=====================

The final figures of taps-4 split into a part B that does not depend on the
load, a detection round D and a group G, since idle runs one round, quarter
load two rounds and one group, and the workload one round and four groups
(its 16 packets reach the packet limit in round one, so round two does not
run). From the standard cells (5.023, 9.309 and 10.187 mW), G is 1.29 mW,
D is 3.00 mW and B is 2.03 mW. A detection round costs 2.3 groups, where the
plan assumed 0.3.

The idle target needs ``B + D <= 0.16 / 0.84 x 4G``, that is B + D at most
0.98 mW against 5.02 mW today, a fifth. Even with B at zero, a detection
round would have to cost a third of what it costs now. For the quarter-load target
with the SRAM power as measured (2.615 mW at quarter load, 4.390 mW at full
load), the quarter-load standard cells must stay below ``0.4 x (P_full +
4.390) - 2.615``, which is 3.22 mW with today's full-load 10.19 mW, while
two detection rounds alone take 6.0 mW. Both targets therefore need a
detector whose round costs a small fraction of a group, and an always-on
part B near zero. The changes tried so far (the spine selects and pipes, the
host gates, the leaf buffers, the gathering and the detector histories)
move the ratios by a few points at most.

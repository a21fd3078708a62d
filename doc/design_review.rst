=========================
Kinsale-SIC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show with a failing case. Each finding below
has its fix in the design and the bench run or flow check that covers it.
The bench runs are named as in the testbench (workload, quarter, idle,
registers, core_reset, adc_reset, host_reset, all_resets, fifo_full, worst,
bist, review). The bench runs host_reset as host_reset_sweep, which then
sweeps a host reset over a configuration write, and core_reset as
core_reset_cancel, which then resets the core inside a cancel sweep. After
all resets, the review run lets step 0 of the review1 case begin with the
receiver disabled and reads STATUS before and throughout that step. The step
must be counted as begun without ever showing busy, no message may come for
it and the counters must stay at 0. The receiver is then enabled, and steps 1
and 2 must deliver the case's messages.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strong burst also correlates on its own symbol grid (S+32m) about
       12 dB below its peak. With two bursts 25 dB and two 14 dB above the
       noise, these echoes fill the 16 sorter entries, round one spends its
       lanes on them, the weak bursts are lost and the quarter-load SRAM
       ratio rises to about 51%.
     - high
     - The sorter drops a detection on the grid of a stronger one (offset
       S+32m or S+32m+1, m from -15 to 79 and not 0) when it is below the
       echo power bound. A true burst dropped this way is found in round
       two.
     - quarter (two strong and two weak overlapping bursts a step, all four
       delivered)
   * - R2
     - A burst at S correlates fully at S and S+1. Keeping S+1 decodes
       correctly but cancels one sample late, so the burst stays in the
       residual and round two delivers it again. A burst at S_k-1 that step
       k-1 did not cancel is seen by step k at S_k with the same result.
     - high
     - The sorter keeps the earlier of two detections one sample apart. The
       detector also evaluates S_k-1, and a detection at S_k with a neighbour
       at S_k-1 at least as strong is dropped.
     - worst (starts even and odd, at S_k-1, S_k and S_k+4095, each
       delivered once), workload
   * - R3
     - With the bank array gated as one unit, all eight wrappers are clocked
       through each detection round and each ADC write, and the sequencer,
       configuration and ADC packer run ungated. Idle comes to about 31% of
       full load against 16%, and quarter load far above 40%.
     - high
     - Each bank wrapper has a separate clock gate, opened only when that bank
       is accessed. The sequencer, configuration registers and ADC packer
       are gated, and always-clocked logic is kept to a few hundred cells.
     - idle, quarter and workload power ratios with a breakdown by unit, on
       the trial and final netlists
   * - R4
     - A reset of one domain clears its side of a Gray-pointer FIFO at once,
       while the flag telling the other side can arrive a cycle later. In
       that cycle the core can apply up to three stale configuration writes,
       or the host side can send a stale message.
     - high
     - Both sides of each crossing are cleared by either reset. The side in
       reset is cleared asynchronously, the running side synchronously from
       the synchronized flag, and received entries are held four cycles
       (second review, case 2).
     - core_reset, adc_reset, host_reset, all_resets, and the clock-domain
       crossing check at sign-off
   * - R5
     - A limit of 4 x LANES despread attempts stops round two at full load.
       A burst of the first group that fails before its neighbours are
       cancelled is not retried, and the step carries 15 packets.
     - medium
     - The limit counts CRC-passing packets only. The work per step is
       bounded by the deadline test (second review, case 4).
     - workload (a burst that passes only in round two), worst
   * - R6
     - Only four slots reach the banks of one parity, so with five or six
       lanes a group with more than four bursts of one parity has no slot
       for each lane.
     - medium
     - Lanes beyond four of one parity start when a lane of that parity
       finishes, and GROUP_MAX_CYCLES is 3,800 for five or six lanes.
     - worst, which checks for a group of five bursts of one parity when
       LANES is above 4. With the chip's four lanes no lane waits for a
       slot.
   * - R7
     - The die was sized with 225 um between core and die edge, but the
       ring needs 70 um seal-ring offset, 70 um bond pad, 180 um pad cell
       and the core ring, about 360 um.
     - medium
     - The die is derived from the ring, about 2.80 by 2.72 mm for the
       planned core and 2.93 by 2.83 mm for the synthesized netlist.
     - floorplan check in CI, DRC at sign-off
   * - R8
     - Every register is on a chain, the reset synchronizers included. In
       shift a synchronizer's last stage carries pattern bits, and a 0
       there clears its whole domain.
     - medium
     - In test mode each reset bypasses its synchronizer and comes from its
       pad, and scan shift holds the reset pads inactive by case analysis.
     - scan shift simulation through every chain on the final netlist
   * - R9
     - March C- on all nine SRAMs at once at 115.2 MHz draws over ten times
       the full-load SRAM power on a grid checked only at full load.
     - medium
     - BIST tests one SRAM at a time, accessed in every other cycle, about
       92,000 cycles. At one access a cycle a bank's test took 101% to 107%
       of full-load power on clean-3's final netlist.
     - bist on the final netlist, with its power held below full load

A second review of the revised plan worked five more cases through it.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 40 35 20

   * - case
     - failing case
     - what the design does
     - covered by
   * - 1
     - A weak burst late in a step is lost when a stronger burst of the next
       step overlaps it (W at S_k-10, X 16 dB stronger at S_k+10).
     - Still open, and a known limitation of the specification, with the
       suggested remedy as an open item. W fails in both rounds of its step,
       and the next step delivers X but does not search W's offset again.
     - review (the review1 case, checked against the reference model, which
       also loses W)
   * - 2
     - A reset of one domain clears registers of a running domain
       asynchronously, which can then read a stale entry. With the
       configuration FIFO empty and both pointers at 5, host_rst_n alone
       clears both pointers 0.3 ns apart, and about 3% of such resets let
       config_regs take a stale entry.
     - The running side of each crossing is cleared synchronously while its
       synchronized reset flag is high. The receiving side holds each entry
       four cycles and drops it if the flag rises, and the core waits 16
       cycles after its own reset before it reads a crossing. Storage that
       the other domain reads in place has no reset, so a host reset cannot
       change a configuration entry that the core takes in the cycles before
       its flag rises.
     - core_reset, adc_reset, host_reset, all_resets (all three resets
       swept over each core cycle of a configuration write and its answer),
       host_reset_sweep (a host reset alone in each sixteenth of a host
       cycle after a write's last byte)
   * - 3
     - Credits already granted are not handled across a reset, so the link
       can lose packets or hang. The host holds eight credits when
       core_rst_n alone falls, and after host_rst_n the chip's output credit
       restarts at zero.
     - The host domain keeps its 8-byte input buffer and both credit counts
       through a core reset, and the parser waits at a complete packet until
       the core is out of reset. After a host reset the chip grants eight
       new input credits and holds no output credit.
     - core_reset (packets sent during the reset are executed after it),
       host_reset (a byte and an output credit in the first cycle are
       ignored, and exactly the new credits are used), all_resets
   * - 4
     - The five-group limit drops decodable packets in round two while
       cycles remain (16 detected in round one, 11 pass and 5 fail, round
       two has one group left).
     - A group starts whenever the deadline test shows room for it, with no
       fixed group count. The packet limit is tested before each group.
     - worst (five groups in step 2), workload (five groups in steps 1 and
       3)
   * - 5
     - The echo rule drops a nearly clean burst in both rounds when the
       stronger burst fails its CRC (A at S0 fails, B 1 dB weaker at
       S0+2528, m = 79 with one symbol of overlap, where the real echo of A
       is 24 dB below its peak).
     - The echo rule drops a detection only below the echo power bound
       ``P_strong >> e(m)``, which depends on the overlap, so B is kept and
       delivered in round one while A fails in both rounds.
     - review (the review5 case)

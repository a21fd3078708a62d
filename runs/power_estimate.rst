==============
Power estimate
==============

``make power`` simulated the bench's idle, quarter and workload runs on the
synthesized netlist, cropped the activity to steps 1 and 2 of each run
(122,880 core cycles) and read it in OpenSTA at the typical corner (1.20 V,
25 C). Pins carry their Liberty loads only, with no wire load and no
parasitics, so the figures are estimates. The SRAMs use their typical
Liberty; their clock energy is counted per clock edge and enable state,
since OpenSTA's own figure treats clock rate and enable duty as independent
and reads about 3.5 times low at full load with gated bank clocks.

The netlist was a snapshot of commit 3bb0cc7 with its working tree, which
still had the fault that kept bank 0 on its BIST port (fixed in 5fa3ba8).
On that netlist the quarter and workload runs failed the bench on lane
order and detector power, so their activity is not the design's as it now
stands.

.. list-table:: Power, mW (estimate)
   :header-rows: 1

   * - run
     - standard cells
     - of which clock network
     - SRAM
     - core
   * - idle
     - 5.041
     - 0.221
     - 0.682
     - 5.723
   * - quarter
     - 7.280
     - 0.334
     - 3.050
     - 10.330
   * - workload
     - 7.824
     - 0.364
     - 5.218
     - 13.042

The standard-cell idle ratio is 64.4% against 16%, and the quarter-load core
ratio 79.2% against 40%. Both miss by far.

.. list-table:: Standard cells by unit, mW (estimate)
   :header-rows: 1

   * - unit
     - idle
     - workload
   * - u_bank_array
     - 2.948
     - 3.997
   * - u_detector
     - 0.873
     - 1.321
   * - u_host_link
     - 0.523
     - 0.522
   * - u_adc_capture
     - 0.190
     - 0.190
   * - u_msg_fifo
     - 0.170
     - 0.164
   * - u_canceller
     - 0.001
     - 0.400
   * - u_sorter
     - 0.001
     - 0.152
   * - each lane
     - 0.001
     - about 0.147

At idle 7,121 of 10,025 registers were clocked at least once, and 217 in
every core cycle: 76 on the ungated core clock and 141 in bank 0's wrapper.
Another 390 run on the ungated host clock and 23 on the ADC clock.

Causes, largest first:

1. Bank 0's clock gate was open in every cycle (0.947 mW), because of the
   BIST enable fault. It is fixed in the RTL; the estimate has not been
   repeated since.
2. The spine select muxes in the bank array follow the free-running rotation
   counter, so they switch every cycle while the spine registers behind them
   are gated off (about 1.23 mW in 1,436 cells, plus 0.134 mW of D-pin
   activity on the stopped registers).
3. The host domain runs ungated at 25 MHz: the configuration FIFO's 185
   registers and the link's 176 (0.58 mW).
4. The 76 registers on the ungated core clock (about 0.52 mW).
5. A detection round costs about 465 nJ of standard-cell energy and a
   full-load group about 275 nJ, so a round is 1.7 times a group where the
   plan allows 0.3. With causes 1 and 2 removed the idle ratio would still
   be about 47%.

The microarchitecture changes that follow, not yet made: hold the spine and
return-pair selects while their gates are closed; gate the host-domain
configuration FIFO and parser on traffic; move the per-cycle pipes of the
bank array behind the bank gates; and cut the detector's energy per round
(narrower history entries, fewer history bits toggling per sample, the
matched filter clocked only on samples of its pass). Quarter load runs two
detection rounds a step in the model's case, where the power budget assumed
one; the budget needs that correction too.

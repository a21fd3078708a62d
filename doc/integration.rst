=============================
Kinsale-SIC integration notes
=============================

Kinsale-SIC is handed over as a complete die: the core, its pad ring, the
seal ring and fill, signed off as one flat level named ``kinsale``. It needs
three clocks, three resets and the host link to run, and three static pins
select the test modes. The ports, the host protocol and the registers are in
the interface specification (Kinsale-SIC interface), and the design behind
them in the specification (Kinsale-SIC receiver specification).

The timing and power figures below are planned, and the measured ones come
from the flow's runs and are listed in the README. The die size is the one
that the floorplan derives from the synthesized netlist.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - view
     - content
     - built by
   * - GDS
     - full die with pad ring, seal ring and fill
     - ``make views``
   * - LEF
     - die abstract with the bond-pad pins and blockages
     - ``make views``
   * - Liberty
     - timing model of the chip at its pads, per corner
     - ``make views``
   * - netlist
     - gate-level Verilog with pads, after scan stitching
     - ``make synth`` (synthesized), ``make views`` (final)
   * - SPEF
     - extracted parasitics, per corner
     - ``make views``
   * - SDC
     - constraints for each mode (``func``, ``scan_shift``, ``mbist``)
     - ``make views``

``make views`` builds the views from the routed database that ``make
signoff`` leaves in the build folder, and writes them there too. The build
folder is not part of the repository. ``make place`` gives a placed
database for early floorplan checks.


Pad ring and supplies
=====================

The die has 68 pads, 17 on each side, and measures 2.93 by 2.83 mm. The
ADC pads are on the south and west sides, the host link on the north and
east sides, and the ``core_clk`` pad is the south pad next to the
south-west corner.

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - sides
   * - core VDD
     - 6
     - S 1, W 2, N 1, E 2
   * - core VSS
     - 6
     - S 1, W 1, N 2, E 2
   * - I/O IOVDD
     - 2
     - S 1, N 1
   * - I/O IOVSS
     - 3
     - W 1, N 1, E 1

Every supply pad must be bonded. The core grid is designed for a static IR
drop of at most 1.6% at full load with all twelve core pads connected, so a
board that leaves core pads open loses that margin. The pad order within
each side is in the LEF.


Clocks and modes
================

``core_clk`` (115.2 MHz), ``adc_clk`` (7.68 MHz) and ``host_clk`` (25 MHz)
are asynchronous to each other, and the chip needs no phase relation between
them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``scan_shift``
     - 1
     - 1
     - 0
     - scan shift at 20 MHz on ``core_clk``, with all three reset pads
       held high
   * - ``mbist``
     - 0
     - 0
     - 1
     - memory BIST at 115.2 MHz on ``core_clk``

The three pins are static and may change only while ``core_rst_n`` is low.

The interface budgets are counted at the pins, from the edge of the clock at
its own pad: the ADC inputs may change from 0 to 58 ns after an ``adc_clk``
edge, and the host link inputs and outputs from 0 to 16 ns after a
``host_clk`` edge, with 10 pF on each output. In scan shift every data pin
has 0 to 20 ns from the ``core_clk`` edge. The input registers' clock
insertion delay is covered on chip by delay cells on the inputs.
In ``test_mode`` the ADC and host domains are clocked from ``core_clk``,
each reset comes straight from its pad, and the eight scan chains run from
``adc_i[7:0]`` to ``host_out_data[7:0]``. The SDC of each mode holds these
pins by case analysis.


Bring-up
========

The reset sequence for normal operation is:

1. Power up with ``test_mode``, ``scan_en`` and ``bist_mode`` at 0 and all
   three resets low.
2. Start the three clocks and keep the resets low for at least 1.1 us with
   the clocks running.
3. Release the resets in any order.
4. Grant output credits on ``host_out_credit``. The chip grants eight input
   credits on ``host_in_credit`` within a few host cycles.
5. Read ID (0x4B530001) and LANES to check the link.
6. Write DET_SHIFT and DET_THRESHOLD for the noise level of the carrier,
   then write CONTROL = 0x3 to enable the receiver and round 2.

Step 0 begins when 4,608 samples have been stored after the core reset,
600 us after it ends. If CONTROL is written later than that, the first step
that does work is step 1. The first messages can follow about 890 us after
the core reset, once 6,656 samples are stored and the first group has run.

A single domain can be reset later without the others. The interface
specification (section Resets) gives what each reset alone does, the
minimum lengths (100 ns for ``core_rst_n``, 1.1 us for ``adc_rst_n`` and
330 ns for ``host_rst_n``) and what happens to the credits.


Memory BIST
===========

To test the nine SRAMs:

1. Hold ``core_rst_n`` low and set ``bist_mode`` to 1.
2. Release ``core_rst_n``. BIST starts at once and runs March C- on one SRAM
   at a time (the eight banks, then the FIFO through each port).
3. Wait at least 92,160 core cycles, 800 us at 115.2 MHz, until
   ``bist_done`` is high.
4. Read ``bist_fail``. It is 0 if every SRAM passed and stays high once a
   mismatch has been seen.
5. Assert ``core_rst_n``, set ``bist_mode`` to 0 and bring the chip up as
   above.

BIST uses only ``core_clk``. The ADC and host domains are not used and can
be held in reset during the test. Its power stays below the full-load
level because only one SRAM runs at a time, accessed in every other cycle.


Known limitations
=================

* A weak burst just before a step boundary can be lost when a stronger burst
  of the next step overlaps it (for example a burst at S_k-10 with one 16 dB
  stronger at S_k+10). This is an open item in the specification (section
  Known limitations).
* After a core reset alone, the message or answer being sent is cut off and
  the host must discard it. The interface specification says which bytes
  belong to it.
* After an ADC reset alone, the sample stream continues across the gap, and
  a burst that spans it is normally lost.
* After a host reset alone, one answer to a packet sent before the reset can
  still arrive, and messages decoded during the reset are dropped and
  counted.

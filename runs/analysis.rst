===========================
Analysis of the routed chip
===========================

The targets that the sign-off command does not measure are checked by our
own scripts on the final database. Each target reads the checkpoints as they
stand, writes only into ``build/ana/`` and never starts a flow stage. Each one
fails on a missed target, a missing or unreadable input, a tool that stops, or
a report line it cannot parse. ``ANALYSIS`` moves the output folder, and
``FINAL_NETLIST``, ``FINAL_SPEF`` and ``FINAL_DB`` point the targets at
another final run.

.. list-table:: Analysis targets
   :header-rows: 1

   * - target
     - script
     - checks
   * - ``make clock-report``
     - scripts/clock/clock_report.tcl
     - core_clk insertion delay from the core_clk port to every register
       clock pin and every SRAM A_CLK and B_CLK on core_clk, at most 3.5 ns,
       and skew over those sinks, at most 0.6 ns, at the slow and the fast
       corner in separate sessions
   * - ``make utilization``
     - scripts/ir/utilization.tcl
     - standard cells over the core outside the SRAMs and their keep-outs,
       reported beside the floorplan's CORE_UTILIZATION
   * - ``make power-final``
     - scripts/power/power_report.tcl
     - idle, quarter-load and full-load runs on the final netlist with the
       extracted SPEF; idle standard cells at most 16% of full load, quarter
       load core at most 40% of full load
   * - ``make power-bist``
     - scripts/power/power_bist.tcl
     - power of each BIST run below full-load core power
   * - ``make ir-125``
     - scripts/ir/ir_drop.tcl
     - static IR drop of VDD and VSS at 1.25 times the full-load power, at
       most 2% of 1.2 V per rail, fed at the six VDD and six VSS pads
   * - ``make signal-layers``
     - scripts/route/signal_layers.tcl
     - no wire or via of a signal or clock net above Metal5 on the final
       database, and the layers of the port shapes (the bond pads, on
       TopMetal2); seen to fail with ``LAYERS_TOP=Metal4`` (41,914 shapes
       above Metal4 on route-2)

Clock report
============

Arrivals are those of the rising edge of core_clk, taken without the OCV
derates of the constraints, because the targets are for the tree itself. The
report lists the latest and earliest sinks, a histogram by unit and the worst
slew on the tree. The constraints set no clock-path transition limit, so slew
is only reported. Where one is added with ``set_max_transition -clock_path``,
the script checks every pin of the tree against it. Every core_clk tree net
with a routed wire must carry parasitics from the SPEF, which is the slow or
the fast corner's SPEF of the final stage (capacitance scaled by 1.12 and
0.88, as sign-off scales the nominal rules). ``CLOCK_STAGE=cts`` reads the
clock-tree database with placement parasitics and the flow's clock wire
estimate.

Power
=====

``make power-final`` runs the power simulations of ``make power`` on the final
netlist into ``build/ana/power/final/`` and reads them in OpenSTA with the
SPEF. The SRAM clock energy is counted per edge and enable state, as in the
power estimate. A run whose bench fails stops unless ``POWER_ALLOW_FAIL=1`` is
given (with ``POWER_PLUSARGS=+keep_going``), and its figures then fail the
check. The full-load run also writes the power of every instance, which
``make ir-125`` reads.

The final netlist is flat, so every instance and net that synthesis named
inside the hierarchy carries an escaped name such as
``\u_core/g_lane[3].u_lane/_3615_``. The simulators dump these names without
the escape, and ``read_vcd`` joins the scopes and the variable with ``/`` and
looks the result up as a pin path, in which a ``/`` or a bracket that belongs
to an instance name must itself be escaped. Nothing in such a dump matched
except the pins of the cells that the flow inserted under plain names.
``scripts/power/vcd_pins.py`` therefore rewrites the dump's header. It reads
the netlist and writes one variable per cell pin under OpenSTA's name for it
(``u_core\/g_lane\[3\].u_lane\/_3615_/A``). A pin takes the code of its
port in the cell's scope where the simulator opened the cell (Verilator), and
otherwise the code of its net (Icarus, which dumps one level). A bit of a
vector net gets a code of its own, with its changes added to the body. The
body is copied unchanged otherwise. ``run_activity.sh`` passes every dump of
a flat netlist through it while cropping, and the hierarchical synthesized
netlist is dumped as before.

Coverage counts every leaf pin that is not internal to its cell. Nothing is
left out of it, and power pins are not in STA's pin lists of these cells.
Before each dump is read, the activity of every leaf pin is cleared, so that
no pin keeps the figure of the run before. A pin of the ungated clock tree is
named in the dump, but STA takes the ideal clock's activity there, which is
the same rate, and the report lists those pins apart from the ones that carry
the dump's figure.

``make power-bist`` reads one activity dump per BIST run (``BIST_ACTIVITY``,
by default ``build/gls/bist/final/activity/*/activity.vcd.gz`` of the
gate-level BIST bench, with the chip's scope ``bist_tb/dut`` in
``BIST_SCOPE``) under the BIST constraints. Each dump is renamed into
``build/ana/power/bist/`` first, and the run is named by its folder. The
bench's SRAM monitor writes ``sram_edges.txt`` beside each dump, with the
clock edges of every SRAM port by enable state, and the SRAM clock power is
taken from those counts and the Liberty energies as in the other runs. A run
without the counts, or simulated on another netlist than the one read,
fails.

IR drop
=======

The IR script reads only the database and sets every instance's power from
the full-load run, scaled by 1.25, with ``set_pdnsim_inst_power``. No Liberty is
read, so the solver carries exactly that power, and the script checks the
total that the solver reports against it. One voltage source is placed per
supply pad, where the pad's strap leaves the pad, in a square of the strap's
width. The solver ties it to the nearest node of TopMetal2.

Clock tree of route-4 after routing
===================================

The same 9,702 core_clk sinks were timed at the slow corner without derates
on the tree database and on route-4's final database. Routed and extracted,
they spread over 2.526 to 3.573 ns, where the tree stage's estimate gave
2.320 to 3.001 ns (0.346 ns without the lockup latches). The global route's
parasitics predict the routed arrivals far better than the placement
estimate (correlation 0.85 against 0.39), but still read 0.33 ns less skew.

.. list-table:: Causes of the routed skew, slow corner
   :header-rows: 1

   * - cause
     - share
     - evidence
   * - trunks detour around the SRAMs
     - about 0.39 ns
     - 53 trunk nets are routed over 1.3 times their estimate (28.7 mm of
       extra wire), each with a driver and load on two sides of an SRAM row;
       Metal4 is the only vertical clock layer and the SRAMs block Metal1 to
       Metal4. Each of the 300 latest sinks is behind 2.5 such nets on
       average, none of the 300 earliest. On ``net30751`` (669 um HPWL,
       1,469 um routed) the slew rises from 0.095 to 0.406 ns.
   * - lockup latches outside the balancing
     - 0.18 ns
     - ``scan_lockup_6_59/GATE_N`` is the earliest sink, 0.18 ns ahead of
       the next; the leaf-tree balancing collected only ``CLK``, ``A_CLK``
       and ``B_CLK`` pins
   * - trunk wire RC per micron
     - about 0.135 ns
     - extracted trunks (98% on Metal4 and Metal5) have 1.31 ohm and
       0.170 fF per micron with vias, against 0.658 ohm and 0.126 fF in the
       estimate; the nets that reach the registers run 94% on Metal2 and
       Metal3 and are estimated with the signal RC, which is close
   * - clock gates
     - none
     - the ``sg13g2_slgcp_1`` loads, slews and delays agree within 3%

The latest sinks are the detector's pipeline registers behind two clock
gates, whose root buffer stands between two SRAM rows so that each level of
its tree crosses a row. The balancing only adds delay, so it cannot bring
that branch under 3.5 ns. The flow now balances the latches too and takes
the extracted trunk RC; shortening the detoured trunks is open.

IR hot spot of route-4
======================

The 61 mV of ``make ir-125`` lies on the VDD rail of the first row above
bank 3 (y = 1,924.02 um). The rows stop 10 um from each SRAM's top and
bottom, and the SRAM grid had a halo of the same 10 um in which pdngen
places none of the core grid's via stacks. That rail's lower edge lies
9.9 um from the SRAM, so it lost its stacks over the whole width of banks 3
and 7 and kept 7 of them between the columns, for a rail 2,210 um long. The
cells at its west end (``wire32222`` at x = 366 um) drew their current over
800 um of Metal1. The earlier final database showed the same kind of spot
beside bank 3 on VSS. With the halo above and below at 5 um, the pdn stage
on route-4's scan database gives that rail 31 stacks. route-5 carries the
change to global route; no IR figure has been taken on it.

Figures on the earlier final database
=====================================

The database, SPEF and netlist of the earlier final run were copied to
``build/ana/old_final/`` and read there. That run still has the bank fault of
the power estimate, so the bench fails its quarter and workload runs.

.. list-table:: core_clk tree, final database with SPEF, ns
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - skew
   * - slow
     - 2.340
     - 4.077
     - 6.502
     - 4.162
   * - fast
     - 1.051
     - 1.806
     - 3.011
     - 1.959

Both corners fail on skew and the slow corner on insertion delay (latest
sink ``u_core/u_detector/u_power/power[4]_reg/CLK``). They also fail because
one tree net (driven by ``clkbuf_leaf_2_core_clk_in/X``) has no parasitics.
The SPEF of that run holds a clone of ``u_core/u_clk_rst/u_host_clk_mux/u_mux``
that its database does not, and OpenSTA drops the nets that reach it (32
warnings STA-1648 and STA-1650). On the clock-tree database with placement
parasitics the figures are 2.099, 4.412 and 5.239 ns with 3.141 ns skew at
slow, and 1.170, 2.520 and 3.004 ns with 1.834 ns skew at fast.

.. list-table:: Utilization, final database
   :header-rows: 1

   * - figure
     - value
   * - standard cells, 80,195 instances
     - 1,398,875 um2
   * - core outside the SRAMs and keep-outs
     - 3,177,058 um2
   * - standard-cell utilization
     - 44.0%
   * - cells and SRAMs over the core
     - 58.2% (floorplan sized for 53%)

``make power-final`` was read on the simulations of the earlier final
netlist (122,880 core cycles each). The dumps were renamed with
``vcd_pins.py`` after the fact, because they had been written before the
renaming was part of the cropper. Every one of the 269,379 leaf pins is named
in each dump. 267,317 of them (99.2%) carry the dump's activity in STA, 270
pins of the ungated clock tree carry the ideal clock's, and 1,792 carry none
(608 antenna diode inputs on clock nets, the read data outputs of the eight
bank SRAMs and the pins they feed, which STA does not reach from its
activity roots). The quarter and workload runs come from a failing bench, so
the check fails on them as well as on both ratios.

.. list-table:: Power on the earlier final netlist with SPEF, mW
   :header-rows: 1

   * - run
     - standard cells
     - of which clock network
     - SRAM
     - core
   * - idle
     - 11.277
     - 4.046
     - 0.682
     - 11.960
   * - quarter
     - 15.246
     - 5.380
     - 2.944
     - 18.190
   * - workload
     - 16.826
     - 5.845
     - 5.218
     - 22.044

The idle ratio of the standard cells is 67.0% (target 16%) and the quarter
ratio of the core is 82.5% (target 40%). The bank array alone takes 5.18 mW
of the idle figure, because that netlist predates the spine select hold of
the power estimate. The report took 17 minutes, most of it in ``read_vcd``.

``make power-bist`` read the ten BIST dumps of the gate-level bench, which
were simulated on the same netlist. Coverage is the same as in the power
runs (99.2%), with every pin taking the code of its net. Every run stays below
the full-load core power of 22.044 mW, so the target passes, although that
full-load figure comes from a failing bench run. The ten runs took 14
minutes.

.. list-table:: BIST power on the earlier final netlist with SPEF, mW
   :header-rows: 1

   * - run
     - standard cells
     - SRAM
     - core
     - of full load
   * - bank0
     - 8.842
     - 8.910
     - 17.751
     - 80.5%
   * - bank1
     - 9.026
     - 8.922
     - 17.948
     - 81.4%
   * - bank2
     - 10.072
     - 8.922
     - 18.994
     - 86.2%
   * - bank3
     - 9.484
     - 8.924
     - 18.409
     - 83.5%
   * - bank4
     - 9.731
     - 8.922
     - 18.654
     - 84.6%
   * - bank5
     - 9.734
     - 8.922
     - 18.656
     - 84.6%
   * - bank6
     - 9.540
     - 8.926
     - 18.466
     - 83.8%
   * - bank7
     - 8.376
     - 8.920
     - 17.296
     - 78.5%
   * - fifo_a
     - 6.479
     - 3.823
     - 10.302
     - 46.7%
   * - fifo_b
     - 6.481
     - 3.823
     - 10.304
     - 46.7%

``make ir-125`` read the workload's instance powers (22.19 mW with the pads,
27.74 mW after scaling, of which 6.52 mW in the SRAMs). The solver gave
31.60 mV (2.63%) on VDD and 128.00 mV (10.67%) on VSS, against 24 mV, so both
rails fail. The worst VSS nodes lie along the Metal1 rail of row 355 near
(370, 1708) um beside the bank 3 SRAM, the same place as with the placeholder
power of the run before, and 1,092 nodes are over the limit.

Failures on a bad input
=======================

.. list-table:: Negative runs
   :header-rows: 1

   * - command
     - result
   * - ``make clock-report CLOCK_STAGE=cts``
     - fails on the targets (passes with ``CLOCK_MAX_INSERTION=10 CLOCK_MAX_SKEW=10``)
   * - ``make clock-report`` on the earlier final database
     - fails on the tree net without parasitics
   * - ``make utilization UTIL_DB=`` a truncated copy of the database
     - ``utilization: FAIL read_db ...: ORD-0054``, then a crash (status 139), reported as a failure
   * - ``make utilization UTIL_DB=build/ana/try/none.odb``
     - ``utilization: FAIL missing build/ana/try/none.odb``
   * - ``make power-final`` on the earlier final netlist
     - fails on both ratios and on the failing quarter and workload runs, at 99.2% coverage
   * - ``make ir-125`` before ``make power-final``
     - ``ir: FAIL missing build/ana/power/final/workload/instances.tsv``
   * - ``make ir-125`` on the earlier final database
     - fails on the VDD and VSS drop
   * - ``vcd_pins.py`` with a scope that is not in the dump
     - ``vcd_pins: FAIL no scope power_top/dut in the dump``
   * - ``vcd_pins.py`` on the hierarchical synthesized netlist
     - ``vcd_pins: FAIL ...: 161 modules, a flat netlist has one``

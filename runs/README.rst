====
Runs
====

Each row is one run of the flow on the full chip. The RTL column gives the
commit the run was built from; a run made from a working tree with changes not
yet committed names the last commit and says so. Slack is for ``core_clk`` in
the ``func`` mode at the slow corner (1.08 V, 125 C, 5% derates, 0.26 ns setup
uncertainty) from the flow's own timing, not from sign-off. Area is standard
cells after the stage, SRAMs excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - synth-1
     - 5d8907e, working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.939 (56,476 cells)
   * - place-1
     - 5d8907e, working tree
     - placement
     - +0.108
     - 0
     - not read
     - not run
     - not run
     - not read
   * - place-2
     - 3bb0cc7, working tree
     - global route (repair unfinished)
     - +0.003 placed, -0.634 after the tree, -1.419 at global route
     - not read
     - +0.050 after the tree, -0.138 at global route (fast)
     - not read
     - not run
     - not read
   * - place-3
     - 7ade632
     - placement
     - +0.020
     - 0
     - repaired after the tree
     - not run
     - not run
     - 1.266 (60,151 cells, 55.3% utilization)
   * - cts-1
     - 2a27995 (flow at the commit that adds it)
     - clock tree
     - -0.030
     - not read
     - +0.050 (fast)
     - not run
     - not run
     - not read
   * - power-1
     - 3bb0cc7, working tree
     - synthesis, activity of three bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 64.4%, quarter 79.2% of full load (estimate)

   * - cts-2
     - 3a7095c, working tree
     - clock tree (experiment)
     - +0.081
     - not read
     - +0.050 (fast)
     - not run
     - not run
     - not read
   * - route-1
     - 0c69bad
     - detailed route; ECO stage crashed
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - route-2
     - 5d1f206, clean checkout
     - detailed route; final stage on the routed database (ECO stage crashed)
     - +0.032 placed, -0.006 after the tree, -0.516 at global route, -0.195 extracted
     - not read
     - +0.049 after the tree, -0.188 at global route, -0.139 extracted (fast)
     - 0
     - 0
     - 1.462 (81,370 cells, 59.3% with SRAMs)
   * - power-2
     - bda7c14, working tree (RTL as 5d1f206)
     - synthesis, activity of three bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 48.3%, quarter 78.0% of full load (estimate)

   * - signoff-1
     - 5d1f206 (route-2), GDS by the views stage of 8194f32
     - full sign-off run on route-2
     - -0.612 (func), -1.277 (mbist), sign-off
     - 8.7 (func), sign-off
     - -0.123 (func, fast), -0.362 (scan_shift, slow), sign-off
     - 0
     - density and seal ring, see below
     - 1.462
   * - route-4
     - 5d1f206 RTL, flow at the commit that records it
     - ECO stage on the routed database, rerun
     - +0.049 after the tree, -0.012 at global route, -0.791 extracted (slow, capacitance x1.12), -0.716 after the ECO moves
     - not read
     - +0.052 after the tree, -0.183 at global route, -0.160 extracted (fast, x0.88), +0.051 after the ECO moves
     - 0
     - 0 (detailed route)
     - not read
   * - route-4 ECO
     - route-4's routed database; ECO, final and views stages of df619bf by hand
     - final database and GDS
     - -0.371 final (extracted, slow)
     - not read
     - +0.043 final (extracted, fast)
     - 0
     - 0 (ECO detailed route, no antenna net)
     - 1.462 (81,163 cells, 59.3% with SRAMs)
   * - signoff-3
     - route-4 ECO (df619bf)
     - full sign-off run with --record
     - -0.371 (func and mbist), sign-off
     - 1.7 (func), sign-off
     - func passes; -0.160 (scan_shift, fast), sign-off
     - 0
     - 0 markers (drc fails on its stale pending row only)
     - 1.462
   * - signoff-4
     - route-4's routed database, ECO and final stages of 0de3aea
     - sign-off of slack, electrical and clocks only
     - -0.389 (func and mbist), sign-off
     - 1.871 (func), sign-off
     - func passes; -0.158 (scan_shift, fast), sign-off
     - 0
     - not run
     - not read
   * - route-5
     - 7e940d0 (SRAM grid halo, trunk RC, latch balancing) through global route, route stage of ccc61f1
     - detailed route with antenna repair
     - +0.032 placed, +0.022 after the tree, -0.100 at global route, -0.692 extracted
     - not read
     - +0.044 after the tree, -0.349 at global route, -0.113 extracted (fast)
     - 0
     - 0 (detailed route, no antenna net)
     - not read
   * - route-5 one-pass ECO
     - route-5's routed database; one ECO stage of a working tree on baf8a7b, final stage by hand
     - final database
     - +0.004 after the ECO moves, -0.744 final (extracted)
     - not read
     - +0.050 after the ECO moves, -0.029 final (extracted)
     - 0
     - 0 (ECO detailed route, no antenna net)
     - not read
   * - signoff-5
     - route-5 one-pass ECO
     - sign-off of slack, electrical and clocks only
     - -0.744 (func and mbist), sign-off
     - 2.641 (func), sign-off
     - -0.035 (func, mbist and scan_shift, fast), sign-off
     - 0
     - not run
     - not read
   * - route-5 ECO stages
     - route-5's routed database; clock_eco to eco2 and finish of e10ad0c by make
     - final database
     - -0.869 after the clock ECO, -0.227 after the first timing pass, +0.032 after the second pass's moves (extracted values except the last)
     - not read
     - -0.133 after the clock ECO, +0.024 after the first pass, +0.052 after the second pass's moves
     - 0
     - 0 in each ECO stage's detailed route, no antenna net
     - 1.472 (81,829 cells, 59.5% with SRAMs)
   * - signoff-6
     - route-5 ECO stages (e10ad0c)
     - sign-off of slack, electrical, clocks and routing only
     - -0.247 (func and mbist), sign-off
     - 1.724 (func), sign-off
     - -0.036 (func, mbist and scan_shift, fast), sign-off
     - 0
     - not run
     - 1.472
   * - signoff-7
     - route-5 ECO stages (e10ad0c, records of 2bca6bd)
     - full sign-off run with --record (``make signoff``)
     - -0.247 (func and mbist), sign-off
     - 1.724 (func), sign-off
     - -0.036 (fast), sign-off
     - 0
     - 0 markers, LVS passes
     - 1.472
   * - route-5 ECO stages, 764ef11
     - route-5's routed database; clock_eco to eco2 and finish of 764ef11 by hand, at eight threads
     - final database (not GDS)
     - -0.869 after the clock ECO, -0.145 after the first pass, -0.131 final (extracted)
     - 0.378 (func), sign-off (signoff-9)
     - +0.020 after the first pass, -0.038 (fast), sign-off
     - 0
     - 0 in each ECO stage's detailed route, no antenna net
     - not read
   * - signoff-9
     - route-5 ECO stages, 764ef11
     - sign-off of slack, electrical and clocks only
     - -0.131 (func and mbist), 6 endpoints, sign-off
     - 0.378 (func), sign-off
     - -0.038 (func, mbist and scan_shift, fast), sign-off
     - 0
     - not run
     - not read
   * - route-5 ECO stages, 15aa660
     - route-5's routed database; clock_eco to eco2 and finish of 15aa660 by hand
     - final database (not GDS)
     - -0.145 after the first pass, -0.128 final (extracted)
     - 0.356 (func), sign-off (signoff-10)
     - passes in every mode, sign-off
     - 0
     - 0 in each ECO stage's detailed route, no antenna net
     - not read
   * - signoff-10
     - route-5 ECO stages, 15aa660
     - sign-off of slack, electrical and clocks only
     - -0.128 (func and mbist), 5 endpoints, sign-off
     - 0.356 (func), sign-off
     - passes (func, mbist and scan_shift), sign-off
     - 0
     - not run
     - not read
   * - eco3 trial
     - route-5's final database; a third timing pass of 764ef11's ECO rules by hand
     - final database (not GDS)
     - -0.110 extracted, sign-off (signoff-8)
     - 0.309 (func), sign-off
     - passes in every mode, sign-off
     - 0
     - 0 (ECO detailed route, no antenna net)
     - not read
   * - signoff-2
     - route-4 without its ECO (final stage on the routed database), flow at 7767b43
     - sign-off without drc, lvs, gatesim and the RTL checks
     - -0.791 (func and mbist), sign-off
     - 10.2 (func), sign-off
     - -0.184 (fast), -0.047 (scan_shift, slow), sign-off
     - 0
     - not run (no GDS)
     - 1.455 (80,754 cells, 59.2% with SRAMs)
The records below cover the runs that decided something.

* `Trial placement <trial_placement.rst>`_ (place-1, place-2, place-3)
* `Power estimate <power_estimate.rst>`_ (power-1)
* `Mutants <mutants.rst>`_

Clock tree and routing, cts-2 to route-2
========================================

cts-1 left the unit clock trees 0.77 to 4.16 ns from the pad, because the
bank and spine gates stood beside their banks, each cluster gate drove a long
wire itself (0.47 ns through the gate), and the tree builder inserted no delay
buffer when it balanced the gated subtrees. cts-2 moved every unit and bank
gate into the south-west cluster, put the first trunk buffer beside each gate
and added our own leaf-tree balancing (``flow/clock_balance.tcl``). On the
tree database at the slow corner with placement parasitics the sinks then
arrived between 2.83 and 3.42 ns (skew 0.59 ns).

Global routing with the heavier adjustments overflowed (23,668 overflows at
0.65 on Metal2, 2,455 after five rounds at 0.4), all in the gcells at the bank
pin rows, while the light set routed with none. route-2 then routed cleanly,
but the routed tree arrives later and wider than its estimate: 3.33 to
4.46 ns at the slow corner (``make clock-report``), because the balancing
judged the trunks with Metal5 resistance and the router took Metal3 for part
of them. The ECO stage stops with signal 11 in its first resize (in the
global router's database callback), so the final stage ran on the routed
database and setup (-0.195 ns) and hold (-0.139 ns) misses stand.

::

   final: core_clk slow setup slack -0.195 ns
   final: core_clk fast hold slack -0.139 ns
   clock: slow insertion min 3.325 mean 3.958 max 4.459 ns (limit 3.500), skew 1.134 ns (limit 0.600)
   clock: fast insertion min 1.485 mean 1.800 max 2.204 ns (limit 3.500), skew 0.719 ns (limit 0.600)


First sign-off run, signoff-1
=============================

signoff-1 is the full ``signoff run signoff/kinsale.toml`` on the routed
database of route-2, with its views and GDS made by the views stage (the
GDS step needed one fix first: the streamed layout kept unused library cells
as extra top cells, which the kit's seal ring script refused). Its verdict
decided most of the flow changes of the next runs.

Passed: lock, design, size, bench, structure, crossings, coverage, mutants,
constrained, exceptions, placement, antenna, grid, macros, parasitics,
corners, gatesim, power and ir. Static IR drop at the full-load workload was
0.45% on VDD and 0.17% on VSS (limit 1.6%), at 10.4 mW.

What failed, and what follows from it:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - failure
     - change
   * - sdc
     - pad budgets counted from the tree's mean arrival: ADC inputs
       [4.19, 62.19] ns against the pin edge, where the pads are timed at
       the pin
     - budgets set with ``-clock`` alone, from the clock pad's edge; the
       input registers' insertion is now hold that the flow repairs
   * - slack
     - setup -0.612 ns (func) and -1.277 ns (mbist) at the bank clock-gate
       enables; hold -0.123 ns (func, fast) and -0.362 ns (scan_shift,
       slow, ADC pad registers)
     - every stage reports the worst slack over all path groups (the clock
       gating checks were left out); a scripted ECO; corner SPEFs scaled as
       sign-off scales them; clock insertion lowered
   * - clocks
     - clock-pin slew at the typical corner 439 ps (limit 150 ps) at 51
       pins
     - tree buffers that drove 16 and 32 others split by location; clock
       repeaters every 800 um at most
   * - electrical
     - slew up to 5.1 ns and capacitance up to 482 fF on bank data nets,
       fanout 32 and 16 on tree buffers
     - design repair at global route, inside the incremental route
   * - equiv, rtl
     - 9,135 registers' next states and 8 outputs differ from the
       synthesized netlist: the scan chains
     - scan listed under ``[[inserted]]``, held at ``scan_en`` = 0 and
       ``test_mode`` = 0
   * - routing
     - ``top_layer``: 51 signal nets above Metal5, every one a port on its
       bond pad on TopMetal2; no signal wire is above Metal5 (``make
       signal-layers``)
     - none in the design; a pending row
   * - lvs
     - one short of VDD, VSS and IOVSS, and device layers outside the
       netlist's cells
     - the kit's seal ring script takes the die's sides the other way
       round, so the ring was transposed and crossed the 17 east pads;
       the sides now go in swapped
   * - drc
     - seal ring and pad rules (Seal.l 2,533, Pad.fR 846, TV2.a 140) from
       the transposed ring; global density Activ 32.1% (min 35), GatPoly
       13.0% (15), Metal2 33.0% (35), and 33 windows of 800 um under 25% on
       Metal2 to Metal5
     - the ring as above; fill of our own


Route-4
=======

route-4 is the flow with the changes of the first sign-off run, on the
frozen RTL. Placement came from a checkout of commit d55ee87 (8 threads), the
tree and the scan hold stage ran at 6 threads and the later stages at 12;
the stages before the tree are unchanged since then.

The per-clock balancing left the core clock's sinks between 2.79 and 3.15 ns
on placement parasitics (window 0.3 ns), against 2.83 to 3.42 ns in cts-2;
the host clock's tree, now fed beside its own pad, arrives at 2.1 to 2.5 ns
instead of 4.0 to 4.3 ns. Hold repair on global-route parasitics made no
progress in 30 minutes in two attempts, inside an explicit incremental route
or not, so the global-route stage now repairs design rules and setup only.

Extracted with the corner scaling of sign-off, the routed database missed
setup by 0.791 ns (bank clock-gate enable) and hold by 0.160 ns. The ECO
stage's own moves (162 delay cells, 359 drive steps or output buffers)
brought hold to +0.051 ns and setup to -0.716 ns, now on a canceller adder
path; one drive step at the slowest gate of a path is too little for the
rest. Its detailed route then stops on non-orthogonal wires (DRT-1010) on
Metal2 at 73 nets at the SRAM pin rows, most of them nets of the buffers
that design repair added at global route. With the delay cells of SRAM
inputs beside the net's driver instead of at the pin it stopped the same way.
With every net on an SRAM pin routed again as a whole (4,818 nets), its first
iteration still held 1.2 million violations at 60%, and the run was stopped
and that change taken back. So route-4 has no routed ECO result, no final
database and no sign-off run; the cause of the non-orthogonal wires was not
found then (it is given under "ECO on route-4" below). The ECO test on route-2's routed database, without design repair at
global route and without delay cells at SRAM pins, routed 198 nets with no
violation.

::

   eco: routed: all groups slow setup slack -0.791 ns at u_core/u_bank_array/g_bank[1].u_cg/u_icg/GATE
   eco: routed: all groups fast hold slack -0.160 ns at u_core/g_lane[3].u_lane/symbol_i[10]_reg/SCD
   eco: moved: all groups slow setup slack -0.716 ns at u_core/u_canceller/sum_i[18]_reg/D
   eco: moved: all groups fast hold slack 0.051 ns at u_core/u_detector/u_power/group_i_q[1]_reg/SCD


Second sign-off run, signoff-2
==============================

Since route-4's ECO stage does not route, its final stage ran on the routed
database (as for route-2), and ``signoff run --only`` judged every check
that needs no GDS and no bench (those passed on the current commit in a run
of their own). It gave 13 passes, among them equiv, rtl and sdc, which
failed in signoff-1, and power and IR (10.8 mW, VDD 0.44% and VSS 0.15%).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - signoff-1 (route-2)
     - signoff-2 (route-4, no ECO)
   * - sdc
     - ADC budgets [4.19, 62.19] ns at the pin
     - passes
   * - equiv, rtl
     - 9,135 and 9,707 registers differ (scan)
     - pass
   * - setup, slow
     - -0.612 ns func, -1.277 ns mbist
     - -0.791 ns func and mbist (bank clock-gate enable from the rotation
       counter)
   * - hold
     - -0.123 ns fast, -0.362 ns scan_shift slow
     - -0.184 ns fast (lane scan paths), -0.047 ns scan_shift slow
   * - clock-pin slew, typical
     - 439 ps at 51 pins
     - 284 ps at 28 pins
   * - electrical, slow
     - slew up to 5.1 ns, 482 fF
     - slew up to 3.97 ns on 75 pins, 422 fF on 28 pins
   * - routing top_layer
     - 51 ports on the bond pads
     - the same (tool row)

Our own checks on the same final database: ``make clock-report`` reads
2.53 to 3.57 ns at the slow corner (skew 1.05 ns, fails) and 1.10 to
1.61 ns at the fast corner (skew 0.51 ns, passes); ``make signal-layers``
passes; ``make scan-flush`` passes (8 chains, 1,352 shifts at 50 ns) and
``make reset-x`` passes on the synthesized and the final netlist. The tree
estimate had the core clock within 0.36 ns; routed, the slow corner spreads
it to 1.05 ns, so the balancing's estimate still misses the routed clock
wires at that corner.

``make power-final`` on the same final netlist (typical corner, extracted,
99.3% of pins annotated from the runs' activity) reads idle 49.4% of full
load for the standard cells (target 16%) and quarter load 81.5% for the core
with SRAMs (target 40%), against 48.3% and 78.0% in the estimate power-2. At
idle the clock network is 2.63 of the 5.11 mW of standard cells, so the
ungated part of the tree and the balancing chains are now the largest item,
ahead of the detector (1.02 mW) and the bank array (0.85 mW).

::

   run        window_us activity  stdcell_mw  clock_mw   sram_mw  sram_sta_mw   core_mw   pads_mw
   idle          1066.6    99.3%       5.105     2.632     0.642        0.052     5.747     0.018
   quarter       1066.6    99.3%       9.380     4.273     2.615        0.343    11.995     0.046
   workload      1066.6    99.3%      10.332     4.642     4.390        0.701    14.723     0.127

``make ir-125`` on the same database at 1.25 times the full-load power
(18.6 mW) reads VDD 5.12% worst and VSS 1.56%, against sign-off's 0.44% and
0.15% at full load. The VDD figure is one spot: the average drop is 0.51 mV,
and the worst pins sit on the Metal1 rail of row 413 near (366, 1924) um at
the west edge of the core (1,212 pins under 1.19 V). Why that rail is fed so
weakly, and why sign-off's analysis does not show it, is not established.

route-4's GDS (final stage on the routed database, views stage by hand with
the commands of the Makefile) then passed sign-off's LVS (``signoff run
--only lvs``: 25 of 26 items, the last being the stale pending row), so the
seal ring no longer shorts the pads. The kit's density deck, run on it with
four threads (27 minutes), found no marker: global densities Activ 37.8%,
GatPoly 16.7%, Metal1 44.1%, Metal2 38.7%, Metal3 49.0%, Metal4 55.0%,
Metal5 56.6%, TopMetal1 48.9%, TopMetal2 40.5%. The full DRC has not run on
it.


ECO on route-4
==============

The ECO stage extracted the routed database in its own session before
editing and routing it. OpenRCX rewrites the database's wires in memory, and
the detailed route that followed in the same session read some of them back
as diagonal segments (DRT-1010) and, once those nets were rerouted, reported
1.2 million shorts. A test on the same routed database without extraction,
with 213 nets stripped, began with 139 to 267 markers and no DRT-1010. The
extraction is now the stage ``route_rc`` (``flow/route_rc.tcl``), whose
slow and fast SPEFs the ECO reads. The ECO also locks every unchanged cell
while it legalizes, so 989 nets are rerouted where 4,818 were, and it sizes
up the drivers of nets over a Liberty slew or capacitance limit (or splits
the net with a buffer) and the clock buffers that drive a slow clock pin,
before the hold and setup moves. Its first complete run routed with no
violation but left 41 nets over the antenna ratio, so it now repairs
antennas after its route, as the route stage does.

The ECO, final and views stages of commit df619bf ran by hand on route-4's
routed database (``make`` would have redone every stage, since
``flow/settings.tcl`` changed after route-4 in lines that those stages do
not read). Moves: 115 electrical (52 wire splits), 163 delay cells for hold,
263 drive steps or buffers for setup, one clock buffer sized up; five leaf
buffers of the bank data registers are already the strongest buffer and
still drive 0.20 to 0.35 ns clock edges at the slow corner. Detailed
route: no violation, no net over the antenna ratio.

::

   eco: routed: all groups slow setup slack -0.791 ns at u_core/u_bank_array/g_bank[1].u_cg/u_icg/GATE
   eco: routed: all groups fast hold slack -0.160 ns at u_core/g_lane[3].u_lane/symbol_i[10]_reg/SCD
   eco: moved: all groups slow setup slack -0.164 ns at u_core/u_detector/u_power/group_i_q[30]_reg/D
   eco: moved: all groups fast hold slack 0.051 ns at u_core/u_detector/u_power/group_i_q[1]_reg/SCD
   eco: 542 moves, 989 nets rerouted
   eco: 0 nets over the antenna ratio
   eco: 0 detailed-routing violations
   final: all groups slow setup slack -0.371 ns at u_core/u_detector/u_power/group_i_q[31]_reg/D
   final: all groups fast hold slack 0.043 ns at u_core/u_bank_array/g_bank[3].u_bank/u_macro/A_DIN[24]

The moved figures time the new nets on pin loads only; extracted again in
the final stage, setup reads -0.371 ns.


Third sign-off run, signoff-3
=============================

signoff-3 is the full ``signoff run signoff/kinsale.toml --record -j 9`` on
route-4's final database and GDS with the ECO (02:08 to 03:42). Its verdict
is SIGNOFF FAIL with 24 checks passed. drc and record failed only on their
pending rows, which were stale: the deck ran 863 KLayout rules and the
density deck with no marker (781 markers inside black boxes, where a bond
pad meets its I/O cell, are not counted), and the 17 figures were written to
``runs/signoff.csv``. LVS compared 249,216 instances and 89,407 nets with no
open or short. IR at full load: VDD 0.44% and VSS 0.15% (10.79 mW); its
worst VDD point is ``wire32222`` at (366.2, 1924.5) um, the rail above bank 3
whose via stacks the SRAM grid's halo took away.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - signoff-2 (route-4, no ECO)
     - signoff-3 (route-4 with the ECO)
   * - setup, slow
     - -0.791 ns func and mbist
     - -0.371 ns func and mbist, 13 endpoints (``u_detector/row_select_q``
       to ``u_detector/u_power/group_i_q``)
   * - hold
     - -0.184 ns fast, -0.047 ns scan_shift slow
     - func and mbist pass; scan_shift -0.160 ns fast, -0.123 ns typical,
       -0.032 ns slow at the ADC pad registers
   * - clock-pin slew, typical
     - 284 ps at 28 pins
     - 291 ps at 35 pins of bank data registers
   * - electrical, slow
     - slew up to 3.97 ns on 75 pins, 422 fF on 28 pins
     - slew up to 2.164 ns at 51 SRAM data pins, 312.8 fF at one lockup
       latch
   * - drc
     - not run on route-4
     - no marker

The scan_shift hold misses are input paths from the ADC pads, timed under
the scan constraints, which the ECO's hold moves (under the func
constraints) do not see. The SRAM data pin slews came from the ECO's own
delay cells, which stood beside the net's driver and drove the long wire.
With the delay cells at the pin (commit 0de3aea), the ECO and final stages
ran again on the same routed database and signoff-4 (``--only
slack,electrical,clocks``) read slew 0.610 ns at 2 SRAM data pins and
319.6 fF at one buffer, setup -0.389 ns at 15 endpoints and the same
scan_shift hold. Five leaf buffers of the bank data registers are already
``sg13g2_buf_16`` and still give 0.20 to 0.35 ns clock edges at the slow
corner, so the clock-pin slew needs those leaf nets split.

Our own checks on route-4 with the ECO (df619bf): ``make clock-report``
slow 2.528 to 3.570 ns (skew 1.042 ns, fails), fast 1.102 to 1.621 ns (skew
0.519 ns, passes); ``make utilization`` 59.3% with SRAMs, 45.7% standard
cells outside the keep-outs; ``make signal-layers`` passes; ``make
scan-flush`` passes (8 chains, 1,352 shifts) after the chain tracer learned
the larger scan flop that the ECO uses; ``make reset-x`` passes on the
synthesized and the final netlist; ``make bist-final`` passes on all nine
SRAMs; ``make power-final`` idle 49.3% and quarter load 81.5% (both fail);
``make ir-125`` VDD 5.17% and VSS 1.58% (VDD fails); ``make power-bist``
fails:

::

   run                                      coverage  stdcell_mw   sram_mw   core_mw   of_full
   bank0                                       99.3%       6.115     8.949    15.064    102.1%
   bank3                                       99.3%       6.761     8.965    15.726    106.6%
   bank6                                       99.3%       6.881     8.967    15.849    107.4%
   fifo_a                                      99.3%       4.586     3.864     8.451     57.3%

A bank's March C- test reads or writes it every cycle, so its SRAM power is
twice that of the full-load workload (8.96 against 4.39 mW).


route-5
=======

route-5 is the flow of 7e940d0 from synthesis: SRAM grid halo of 5 um above
and below, trunk clock RC from route-4's extraction, and the lockup latches
in the leaf-tree balancing. With the higher trunk RC the balancing put the
core clock's sinks at 3.076 to 3.441 ns on placement parasitics (with the
constraints' derates) and added 460 delay buffers, against 335 in route-4.
Global route: setup -0.100 ns, hold -0.349 ns at the fast corner. The
detailed route ran again from the global route database at twelve threads
(05:11 to 05:59) and ended with no violation and no net over the antenna
ratio.

Extracted (``route_rc``), the routed design reads setup -0.692 ns at a bank
data register and hold -0.113 ns at an SRAM data pin. ``make clock-report``
on the routed database with those parasitics gives 2.716 to 3.541 ns at the
slow corner (skew 0.826 ns, against 1.042 ns on route-4) and 1.183 to
1.606 ns at the fast corner (skew 0.423 ns). The latest sinks are the
detector's power registers behind its pipeline gate, the earliest the
configuration registers.

::

   clock: slow insertion min 2.716 mean 2.990 max 3.541 ns (limit 3.500), skew 0.826 ns (limit 0.600)
   clock: fast insertion min 1.183 mean 1.310 max 1.606 ns (limit 3.500), skew 0.423 ns (limit 0.600)


ECO stages on route-5
=====================

A first ECO of the working tree (one stage, as on route-4, with the new
shift-mode hold list, register sizing, and electrical and hold moves again
after setup) estimated setup +0.004 ns and hold +0.050 ns after its moves.
Routed and extracted in the final stage, it read setup -0.744 ns and hold
-0.029 ns, and signoff-5 (``--only slack,electrical,clocks``) found:

- setup -0.744 ns at 13 endpoints, all bank clock-gate enables
  (``u_bank_array/rotation`` to ``g_bank[5].u_cg/u_icg/GATE``), through a
  ``sg13g2_nand3_1`` that drove 147 fF with a 2.0 ns edge; the ECO had tried
  a buffer there and taken it out, since this session's timing of the old
  wire still read no gain;
- hold -0.035 ns at 4 endpoints in every mode, with the same worst path
  (a bank data register's scan input) in scan_shift as in func, where
  signoff-3's worst scan_shift misses were the ADC pad registers
  (-0.160 ns);
- clock-pin slew 259 ps at 21 pins (291 ps at 35 in signoff-3);
- slew 3.04 ns at 13 pins, at weak drivers whose wire splits stood halfway
  along the wire, 302.6 fF at one register, and fanout 11 and 10 at two tree
  buffers, the parents of the leaf buffers whose wires the ECO split.

The timing in an ECO session follows resized cells exactly, but a new buffer
or delay cell is timed without wires, while the old net keeps its extracted
parasitics. The flow therefore now runs the routed ECO as three stages, each
on an extraction of the one before: ``clock_eco`` (leaf wire splits beside
the leaf buffer, or behind it where the parent's fanout is full, and delay
buffers ahead of the early core_clk leaf trees and leaf buffers, counted
from the extracted arrivals), then ``eco`` (electrical, hold in scan_shift
from the ``eco_shift`` list and in func, setup, hold and electrical again),
then ``eco2``, the same moves on the first pass's extraction. Wire-splitting
buffers stand beside the weak driver, and a setup buffer behind an edge
slower than 0.5 ns is kept.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - stage
     - moves
     - result (extracted by the next stage)
   * - clock_eco
     - 10 leaf wires split (6 behind the leaf buffer), 106 delay buffers
       ahead of tree roots and 185 ahead of leaf buffers
     - sinks 2.900 to 3.655 ns slow (skew 0.755 ns), 1.288 to 1.724 ns fast;
       setup -0.869 ns at a bank clock-gate enable, hold -0.133 ns
   * - eco
     - 162 delay cells for the scan_shift list, 121 for func hold, 72 setup
       moves, 77 electrical; 846 nets rerouted
     - setup -0.227 ns (sorter entry register), hold +0.024 ns
   * - eco2
     - 17 delay cells, 59 setup moves, 6 electrical; 183 nets rerouted
     - setup -0.247 ns (17 endpoints), hold -0.036 ns at one SRAM data pin
       (signoff-6)

The clock ECO narrowed the skew but raised the latest arrival from 3.541 to
3.655 ns: one of its wire splits (``wire30752``, a repeater on a long trunk
with four sinks) hung its new buffer on the trunk, whose 0.713 ns edge at
that buffer's input made eight sinks of lane 3 0.21 ns later. It also made
the bank clock-gate enables 0.18 ns worse, since the gates stand at the root
and their enable paths start at the rotation counter, whose tree it delayed.
Both are open: a repeater on a trunk is no leaf buffer to split, and the
delay ahead of a tree should be held to its registers' launch slack.

The final stage read the second pass's database at setup -0.247 ns and hold
-0.057 ns. signoff-6 (``--only slack,electrical,clocks,routing``) found:

- setup -0.247 ns in func and mbist at 17 endpoints (TNS 1.72 ns), from the
  sorter's ``count_q`` to ``entry_power_q``; the worst path passes seven
  ``eco_setup`` buffers of 0.14 to 0.22 ns each on short nets, which the
  second pass kept because its own timing read them as gains;
- hold -0.036 ns at one SRAM data pin (``g_bank[1]`` ``A_DIN[3]``) in func,
  mbist and scan_shift;
- electrical passes at every corner and mode (slew, capacitance, fanout);
- clock-pin slew 330.45 ps at 23 pins of lane 3, behind the wire30752 split;
- routing: the top-layer item only, as before.


Fourth sign-off run, signoff-7
==============================

signoff-7 is ``make signoff`` in the checkout of route-5 at 2bca6bd (flow of
e10ad0c; the stages through route were built by make at ccc61f1, whose files
for those stages are the same, so make redid none of them), which ran the
views stage and then ``signoff run signoff/kinsale.toml --record -j 11``
(07:38 to 08:51). Its verdict is SIGNOFF OPEN: 26 checks pass, every
failure is on the pending list (routing's top layer, slack, clocks), and
frozen, rebuilt, levels, faults and record have nothing to judge. It is the
first full run whose only failures are listed ones.

::

   PASS  electrical   28 of 28 items passed, 235 s
   OPEN  slack        52 of 57 items passed, 240 s
   OPEN  clocks       18 of 21 items passed, 320 s
   OPEN  routing      5 of 6 items passed, 625 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  lvs          25 of 25 items passed, 1596 s
   PASS  drc          3 of 3 items passed, 4385 s
   SIGNOFF OPEN kinsale (not signed off): 26 passed; open: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The deck ran 863 KLayout rules and density with no marker (781 markers
inside black boxes, where a bond pad meets its I/O cell, are not counted).
IR at full load: VDD 0.07% and VSS 0.06% at 10.94 mW (route-4: VDD 0.44%).
Slack and clock figures are those of signoff-6. Sign-off's own
``clock_skew_ns`` figure reads 1.48 ns; it is recorded, not judged, and is
not the measure of our clock report. Standard cells 1.472 mm2 (81,829
cells), SRAMs 1.297 mm2, 59.5% of the core.


Third timing pass, eco3 trial
=============================

With the rules of 764ef11 (an earlier pass's setup buffer comes out where
the edge at its input is faster than 0.5 ns; a new setup buffer only behind
a slower edge), a third pass of ``flow/eco.tcl`` ran by hand on route-5's
final database and its extraction, at two threads. It took out 22 buffers
and made 6 moves, 31 nets were rerouted, with no violation and no antenna
net. Its first attempt called ``remove_buffers`` with the list of 22 and
removed 14,895 buffers (the command takes an empty or unresolved list as
every buffer), so the stage now calls it once a buffer. The final stage ran
on its database by hand, and signoff-8 (``--only slack,electrical,clocks``)
read:

::

   fail setup/func/slow_1p08V_125C: -0.10999 ns (at least 0), u_core/u_sorter/count_q[2]_reg/Q to u_core/u_sorter/entry_power_q[13]_reg/D; 8 of 21571 endpoints miss, by 0.3086 ns in all
   fail slew/func/typ_1p20V_25C: 330.45 ps (at most 150), u_core/g_lane[3].u_lane/symbol_i[10]_reg/CLK; 23 of 10116 pins over

Hold passes in every mode and corner, and electrical passes. This trial is
not part of the flow at its commit: in a run from the routed database the
same rules act in the first and second passes already. The clock ECO's new
rule for buffers far from their parent (764ef11) has not run yet.


Own checks on route-5 with its ECO stages
=========================================

On the final database of signoff-7 (e10ad0c):

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - figure
     - verdict
   * - ``make clock-report``
     - slow 2.918 to 3.686 ns (skew 0.768 ns), fast 1.295 to 1.734 ns
       (skew 0.439 ns)
     - fails at the slow corner
   * - ``make ir-125``
     - VDD 4.45 mV (0.371%), VSS 2.73 mV (0.227%) at 1.25 times full load
     - passes (route-4: VDD 5.17%); the SRAM grid halo of 5 um fixed it
   * - ``make power-final``
     - idle 5.185 of 10.513 mW standard cells (49.3%), quarter load 12.149
       of 14.904 mW core (81.5%); clock network 2.696 mW at idle
     - fails both ratios
   * - ``make power-bist``
     - OpenSTA stopped reading the first renamed BIST activity (``Error:
       power_bist.tcl, 237 stoll``); the header of the dump and its 18,252
       time stamps were read and look as in route-4's run, so the cause is
       not found
     - fails (cannot run); route-4's figures stand
   * - ``make bist-final``
     - March C- on all nine SRAMs, no mismatch
     - passes
   * - ``make scan-flush``
     - 8 chains, 10,046 scan flops, 1,352 shifts at 50 ns
     - passes
   * - ``make reset-x``
     - outputs known 200 host cycles after the resets, synthesized and final
       netlists, both BIST modes
     - passes
   * - ``make utilization``
     - 59.5% cells and SRAMs over the core, 46.0% standard cells outside the
       SRAM keep-outs
     - above the 53% the core was sized for
   * - ``make signal-layers``
     - no signal or clock wire above Metal5, 68 bond-pad port shapes on
       TopMetal2
     - passes


ECO stages of 764ef11 on route-5
================================

The stage scripts of 764ef11 ran by hand, in the make order, from route-5's
routed database and its extraction (clock_eco 08:21 to eco2 and finish,
09:19; the stages were not run by make, whose stamps there would have
pointed at the other checkout's stages). The clock ECO split wire30752
behind itself this time. The first timing pass took out no buffer (there
were none of its own yet), put new setup buffers only behind slow edges, and
routed to setup -0.145 ns and hold +0.020 ns; the second pass made 37 moves.
signoff-9 (``--only slack,electrical,clocks``):

::

   PASS  electrical   28 of 28 items passed, 168 s
   fail setup/func/slow_1p08V_125C: -0.13071 ns (at least 0), u_core/u_sorter/count_q[4]_reg/Q to u_core/u_sorter/entry_power_q[13]_reg/D; 6 of 21571 endpoints miss, by 0.3781 ns in all
   fail hold/func/fast_1p32V_m40C: -0.037837 ns (at least 0), u_core/u_bank_array/g_bank[1].din_q[3]_reg/Q to u_core/u_bank_array/g_bank[1].u_bank/u_macro/A_DIN[3]; 1 of 21524 endpoints miss, by 0.03784 ns in all
   fail slew/func/typ_1p20V_25C: 342.87 ps (at most 150), u_core/g_lane[3].u_lane/symbol_i[10]_reg/CLK; 33 of 10116 pins over

The hold miss is at the SRAM data pin of every run since signoff-6: the
pin has two delay cells, and the ECO's own fast-corner timing reads it
within its 0.05 ns margin while sign-off reads it 0.038 ns short. The
difference is not yet found.

``make clock-report`` on its final database: slow 2.912 to 3.582 ns (skew
0.670 ns), fast 1.291 to 1.666 ns (skew 0.375 ns). The lane 3 clock pins
stay slow because wire30752, a repeater that ``repair_clock_nets`` placed
at (2123, 1171) um, drives its four sinks 500 um to the south: both halves
of a split are far from it. The clock ECO now moves all the sinks of such a
buffer to a new buffer behind it, among them; that rule has run in the
clock ECO stage only, not yet through the timing passes and sign-off.

That clock ECO stage, run by hand from route-5's routed database at eight
threads (09:30 to 09:47), moved the four sinks of wire30752 to a buffer at
(2118, 673) um and the five of one bank 3 leaf likewise. Extracted, our own
reading of every register and SRAM clock pin at the slow corner gave a worst
slew of 0.210 ns and one pin over 0.20 ns, against 0.397 ns and 14 pins for
764ef11's clock ECO (the ECO's threshold; sign-off judges 150 ps at the
typical corner, about 0.22 ns at the slow one). ``clock_report.tcl`` on it:
slow 2.912 to 3.564 ns, skew 0.652 ns.

The timing passes and the final stage of 15aa660 then ran by hand on that
clock ECO database (09:51 to 10:28), and signoff-10 (``--only
slack,electrical,clocks``) read:

::

   OPEN  slack        55 of 57 items passed, 171 s
   fail setup/func/slow_1p08V_125C: -0.12791 ns (at least 0), u_core/u_sorter/count_q[4]_reg/Q to u_core/u_sorter/entry_power_q[13]_reg/D; 5 of 21571 endpoints miss, by 0.3559 ns in all
   fail slew/func/typ_1p20V_25C: 180.57 ps (at most 150), u_core/u_bank_array/g_bank[3].captured_q[41]_reg/CLK; 15 of 10116 pins over

Hold passes in every mode and corner, and electrical passes (its only failed
item was a stale pending row of the older checkout that ran it). The clock
pins over the limit are bank data registers again, at 180.57 ps against
330.45 ps. Our clock report on the final database: slow 2.914 to 3.567 ns,
skew 0.653 ns. This is the best state of route-5, not signed off in full:
no views, DRC or LVS ran on it.

# Kinsale-SIC

Kinsale-SIC is the receiver chip of a satellite messaging hub: one chip for
each 3.84 Mchip/s spread-ALOHA carrier. It keeps a sliding window of residual
samples in eight SRAM banks, finds burst preambles at every half-chip offset,
decodes the strongest bursts a group at a time in four despread lanes, and
subtracts every burst that passes its CRC from the window, so that weaker
bursts are found in a second round. Decoded packets leave over a byte-wide
valid/credit host link, which also carries configuration packets in and
their answers out. The chip is built in IHP SG13G2 with a 115.2 MHz core
clock, 7.68 MHz ADC clock and 25 MHz host clock, nine SRAMs and a ring of 68
pads, from SystemVerilog by our own Yosys and OpenROAD Tcl flow under make.

![Routed chip](doc/layout_routed.png)

The picture is the routed chip of taps-4, the last full build (made by `scripts/layout_picture.tcl` on its final database and shrunk by
make's recipe for `doc/layout_routed.png`): banks 0 to 3 in the west column and 4 to 7 in
the east, facing in pairs across their channels, the message FIFO at the
north of the spine. The placed design is in `doc/layout_placed.png`.

**Status: not signed off.** taps-4 is `make signoff THREADS=12` at
1eb9610 from an empty build folder, every stage at twelve threads. This
commit's flow differs from it in one setting: the clock tree's leaf buffers
are sg13g2_buf_4 instead of the tree builder's sg13g2_buf_16, which took
0.21 mW off the idle clock network and 0.40 mW off full load in a probe at
the tree stage (`runs/power_estimate.rst`). Its full run (taps-5) is not
part of this commit's figures. Its clock ECO drives the clock
cluster's gates from four buffers at the `core_clk` pad and takes delay
buffers out of the chains that made two trees the latest, so the core
clock now meets its insertion limit: 2.658 to 3.151 ns from the pad at the
slow corner (2.941 to 3.434 ns from the clock's ideal edge), skew 0.494 ns.
Its final database passes setup (+0.056 ns) and hold (+0.052 ns) in the
flow's own timing. Its full sign-off run, signoff-34 (`make signoff`'s
`--record -j 12` run, 03:19 to 05:13), ends in **SIGNOFF OPEN**: 28
checks pass (DRC with the kit's rules and density, LVS, slack, clocks, IR,
power and the rest), and routing is open only on its top-layer tool item,
which is on the pending list.

The power ratios and utilization still miss (figures below).

**RTL freeze** was declared at commit 5d1f206. One change since, with its
reason in the commit: 34f0e67 (`mbist` leaves a cycle without access after
each operation, since a bank's BIST run took 101.3% to 106.7% of full-load
power on clean-3).

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). taps-4 is the build of 1eb9610's flow from an
empty build folder, and signoff-34 its full sign-off run (`make signoff`,
recorded in `runs/signoff.csv`); taps-3 is the build before it. The bench,
coverage and mutant figures are from signoff-34 and from the current
commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps); the bench check passes in signoff-34 | signoff-32, run test=workload; signoff-34 |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | +0.056 ns in func and mbist at the slow corner, passes (57 of 57 items); the same in the flow's final stage (the sorter's `entry_power_q[6]`); taps-3 +0.036 ns | signoff-34, taps-4, signoff-32 |
| timing, hold | 50 ps uncertainty, every corner and mode | +0.016 ns in scan_shift at the fast corner (configuration FIFO read pointer to its synchronizer), passes in every mode and corner; +0.052 ns in func in the flow's final stage (bank 6 `A_DIN[56]`); taps-3 +0.044 ns | signoff-34, taps-4, signoff-32 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-34 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode | signoff-34 |
| clock-pin slew | 150 ps at the typical corner | sign-off's clocks check passes (21 of 21 items); taps-3 74.87 ps at most (a detector history register clock pin) | signoff-34, signoff-32 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.658 to 3.151 ns from the pad pin (2.941 to 3.434 ns from the clock's ideal edge), fast 1.147 to 1.389 ns (1.263 to 1.505), extracted (`make clock-report`), passes; taps-3 3.234 to 3.801 ns from the ideal edge (fails) | taps-4, taps-3 |
| clock skew | at most 0.6 ns | 0.494 ns slow, 0.242 ns fast, passes; taps-3 0.567 and 0.265 ns | taps-4, taps-3 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-34 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | clean-4 |
| core utilization | 53% | 59.6% cells and SRAMs over the core (fails), 46.2% cells outside the SRAM keep-outs (`make utilization`); 53.0% at the floorplan (cells after scan and SRAMs); 59.6% in taps-3 | taps-4, taps-3 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the 68 bond pads on TopMetal2 | taps-4 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | clean-4 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | `make ir-125` at 1.25 times (18.391 mW): VDD 0.288%, VSS 0.228%, passes; sign-off's ir check passes at full load | taps-4, signoff-34 |
| idle power | standard cells within 16% of full load | 49.3% on the final netlist, extracted (`make power-final`: 5.023 of 10.187 mW, the clock network 2.562 mW at idle), fails; 50.1% in taps-3 | taps-4, taps-3 |
| quarter-load power | core with SRAMs within 40% of full load | 81.8% on the final netlist, extracted (11.923 of 14.578 mW, core with SRAMs), fails; 82.0% in taps-3 | taps-4, taps-3 |
| BIST power | each BIST run below full-load power | banks 73.4% to 76.3% of full load (14.578 mW), FIFO 44.9% at each port (`make power-bist`), passes; BIST passes on the final netlist (`make bist-final`) | taps-4 |
| DRC and LVS | clean | DRC passes (the kit's rules and density, 0 violations; 781 markers inside the kit's pad cells not counted), LVS passes | signoff-34 |
| cells | about 32,000 (ceiling 64,000) | 61,008 after synthesis without ABC's buffers, with `LANES` = 4 (`make cell-count` on taps-4; sign-off counts 63,234 in signoff-34); 81,912 after the ECO stages in taps-4, 81,991 in taps-3 | taps-4, signoff-34, taps-3 |
| coverage | 90% of lines and branches | lines 98.96%, branches 96.43%; the coverage check passes in signoff-34 | signoff-32, signoff-34, CI |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst`; the mutants check passes in signoff-34 | signoff-32, signoff-34, CI |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit (frozen at 5d1f206, one change
since); the chip testbench, whose twelve runs pass; coverage and mutants;
the constraints of the three modes, whose pad budgets sign-off accepts; the
flow at 1eb9610 from an empty build folder through synthesis,
placement, the clock tree with its bank-column taps, global and detailed
routing with antenna repair and fillers, the clock ECO with its root
buffers at the pad, the routed ECO stages, the final database, views and
GDS with seal ring and our own fill (taps-4); in signoff-34 (taps-4) every check but the
routing tool item: drc, lvs, slack, clocks, parasitics, antenna, grid, ir,
power, equiv, rtl, sdc, crossings, gatesim, electrical, structure,
placement, macros and the rest; clock
insertion and skew at both corners, scan flush, four-state reset, BIST on
the final netlist, BIST power, IR drop at 1.25 times full load and the
signal layers on taps-4's final database.

Open, each with its row in `signoff/pending`:

- the routing check's top layer, a tool item: it counts the bond-pad ports
  on TopMetal2 (51 nets, unchanged on signoff 1.6d in signoff-27 and
  signoff-29 to signoff-35), and `make signal-layers` stands in for it and
  passes; the row covers that item alone, so an open net fails the check;
- the power ratios, which still miss by far (49.3% and 81.8% in taps-4);
  `runs/power_estimate.rst` gives the causes by unit and on the final
  netlist: at idle the clock network takes 2.562 mW and the detector 1.017
  mW of the 5.023 mW of standard cells. Tree-stage probes of the leaf
  buffers, of the ungated registers gathered at the clock root and of three
  detector histories written in place moved the ratios by two points at
  most or made them worse. By taps-4's figures a detection round costs 2.3
  groups of standard-cell energy, and the idle target needs the
  always-clocked part and one round together at a fifth of today's, which
  this architecture does not give;
- utilization above the 53% that the core was sized for (59.6%);
- a weak burst just before a step boundary that a stronger burst of the
  next step overlaps can be lost; the specification lists this under its
  known limitations.

Known weaknesses: the route stage still ends with 19 violations at the
FIFO write clock gate's pins (taps-2, and again in taps-4 from an empty
folder), which the first ECO pass clears by routing the gate's four nets
again once the extraction shows its scan enable open; the route stage's
own violation rounds route only the nets named in the report, which was
not enough there. Setup and hold pass with thin margins (sign-off: setup +0.056 ns at the slow corner, hold +0.016 ns in
`scan_shift` at the fast corner, from the configuration FIFO's read
pointer to its synchronizer).
The insertion limit holds with 0.35 ns to spare from the pad pin and 0.07
ns from the clock's ideal edge, counted without derates.

## Using it

Tools the project needs, all installed on the build machine: `signoff`
(the project's sign-off, 1.6d), Yosys with read_slang, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

    make synth             # synthesis and the cell count per unit
    make place             # floorplan, pads, macros, scan, power grid, placement
    make check-floorplan   # the placed design against its floorplan and scan targets
    make finish            # clock tree, routing, the routed ECO stages and the final database
    make power             # idle, quarter and full-load power from the bench's activity
    make ci                # the landing checks (the test command)
    make signoff           # the whole flow, the sign-off run (recorded in runs/signoff.csv) and the own checks
    make own-checks        # the own checks alone on the final database, into build/kinsale/own_checks

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`,
which each checkout may link to a cache folder. The cases in `tests/cases`
are made by `python3 model/make_cases.py`.

Documents: `doc/spec.rst` (the specification, with the floorplan and
clocking), `doc/interface.rst` (ports, registers and formats),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`.

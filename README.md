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

The picture is the routed design of run route-2 (commit 5d1f206): banks 0 to
3 in the west column and 4 to 7 in the east, facing in pairs across their
channels, the message FIFO at the north of the spine. The placed design is in
`doc/layout_placed.png`.

**Status: not signed off.** The whole chip has been through the flow and
the full sign-off run once (run route-2, RTL 5d1f206, sign-off run
signoff-1): 11 checks passed there, among them the bench, crossings,
coverage, mutants, placement, grid, macros, antenna, power and static IR
drop at the full-load workload (VDD 0.45%, VSS 0.17% against 1.6%). What
failed is in `runs/README.rst` (first sign-off run) with the flow change
that answers each item, and in `signoff/pending`. Run route-4 carries those
changes through the flow: routed with no router violation, its ECO stage's
moves reach +0.051 ns of hold and -0.716 ns of setup at the slow corner
(extracted, capacitance scaled as in sign-off), but the ECO's detailed route
stops on non-orthogonal wires at the SRAM pins (DRT-1010), so route-4 has no
final database and no sign-off run yet.

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2 and
route-4. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). route-2 is the flow at commit 5d1f206 from a clean
checkout, with the final stage run on the routed database because its ECO
stage crashed; signoff-1 is the full sign-off run on it. The bench, coverage
and mutant figures are from the current commit.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only bench`, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | -0.612 ns func, -1.277 ns mbist, at the bank clock-gate enables (sign-off) | signoff-1 |
| timing, hold | 50 ps uncertainty, every corner and mode | -0.123 ns func fast, -0.362 ns scan_shift slow (sign-off) | signoff-1 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | counted from the tree's mean arrival in route-2, which sign-off rejects; now from the clock pad's edge | signoff-1 |
| clock insertion delay | at most 3.5 ns from the pad | slow 3.33 to 4.46 ns, fast 1.49 to 2.20 ns, extracted (`make clock-report`); route-4 tree 2.79 to 3.15 ns on placement parasitics | route-2, route-4 |
| clock skew | at most 0.6 ns | 1.13 ns slow, 0.72 ns fast, extracted; route-4 tree 0.36 ns on placement parasitics | route-2, route-4 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-1 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | route-2 |
| core utilization | 53% | 59.3% cells and SRAMs over the core, 45.7% cells outside the SRAM keep-outs (`make utilization`) | route-2 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | route-2 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | route-2 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | VDD 0.45%, VSS 0.17% at full load (10.4 mW), sign-off | signoff-1 |
| idle power | standard cells within 16% of full load | 48.3%, estimate (synthesized netlist, no parasitics) | power-2 |
| quarter-load power | core with SRAMs within 40% of full load | 78.0%, estimate (as above) | power-2 |
| cells | about 32,000 (ceiling 64,000) | 61,023 after synthesis, with `LANES` = 4 | route-2 |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst` | `signoff --only mutants` |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit, frozen at 5d1f206; the chip
testbench, whose twelve runs pass; coverage and mutants; the constraints of
the three modes; the flow from synthesis through the clock tree, global and
detailed routing with antenna repair and fillers, a timing ECO stage on the
routed database (own moves, since `repair_timing` cannot run there), the
final database, views and GDS with seal ring and fill; and the sign-off
checks that passed on route-2 (listed above).

Open, each with its row in `signoff/pending`: routed timing in every mode;
clock insertion delay, skew and clock-pin slew; slew, capacitance and fanout
after routing; the pad budgets as sign-off reads them after the tree; DRC
(seal ring, TopVia2 under the supply bond pads, density) and LVS (the seal
ring); equivalence with scan held off; the power ratios, which still miss by
far (`runs/power_estimate.rst` gives the remaining causes); our own power,
IR and gate-level scripts on a final netlist of the current flow. The
routing check's top layer is a tool item: it counts the bond-pad ports on
TopMetal2, and `make signal-layers` stands in for it. A weak burst just
before a step boundary that a stronger burst of the next step overlaps can
be lost; the specification lists this under its known limitations.

## Using it

Tools the project needs, all installed on the build machine: `signoff`
(the project's sign-off, 1.6), Yosys with read_slang, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

    make synth             # synthesis and the cell count per unit
    make place             # floorplan, pads, macros, scan, power grid, placement
    make check-floorplan   # the placed design against its floorplan and scan targets
    make power             # idle, quarter and full-load power from the bench's activity
    make ci                # the landing checks (the test command)
    make signoff           # the whole flow and the sign-off run

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`,
which each checkout may link to a cache folder. The cases in `tests/cases`
are made by `python3 model/make_cases.py`.

Documents: `doc/spec.rst` (the specification, with the floorplan and
clocking), `doc/interface.rst` (ports, registers and formats),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`.

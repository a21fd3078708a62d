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

![Placed chip](doc/layout_placed.png)

The picture is the placed design of run place-3 (commit 7ade632): banks 0 to
3 in the west column and 4 to 7 in the east, facing in pairs across their
channels, the message FIFO at the north of the spine.

**Status: not signed off.** The RTL, bench, constraints and the flow through
placement are complete at full size. The clock tree runs with -0.030 ns of
setup slack left; routing, GDS and the sign-off run of the layout are open (see below and `signoff/pending`).

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`); the bench, coverage and mutant figures are from commit 47aaff4. The RTL has not changed since commit 2a27995, so place-3 (built at 7ade632) is of the current RTL.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only design,bench`, run test=workload |
| timing, slow corner, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | +0.020 ns placed; -0.030 ns after the clock tree (flow's own timing, propagated clocks) | place-3; cts-1 |
| timing, fast corner, hold | 50 ps uncertainty | +0.050 ns after the clock tree | cts-1 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | in the SDC; the early sign-off run passes sdc and constrained | `signoff --early`, place-3 |
| clock insertion delay | at most 3.5 ns from the pad | mean about 2.9 ns, up to 3.6 ns, from the tree builder's report (own script not written) | cts-1 |
| clock skew | at most 0.6 ns | about 2 ns between units from the tree builder's report (own script not written) | cts-1 |
| modes | func, scan_shift, mbist | an SDC each; all three timed in the early run | `signoff --early`, place-3 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,932 x 2,827 um, aspect 1.04, 68 pads | place-3 |
| core utilization | 53% | 55.3% at placement (core sized for 53% of the synthesized area) | place-3 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | set in the flow and held by the floorplan check | place-3 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | place-3 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | not measured | open |
| idle power | standard cells within 16% of full load | 64.4%, estimate (synthesized netlist, no parasitics, before the bank 0 fix) | power-1 |
| quarter-load power | core with SRAMs within 40% of full load | 79.2%, estimate (as above) | power-1 |
| cells | about 32,000 (ceiling 64,000) | 60,151 after synthesis, with `LANES` = 4 | place-3 |
| coverage | 90% of lines and branches | passes | `signoff --only mutants,coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst` | `signoff --only mutants,coverage` |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit; the chip testbench, whose twelve
runs pass (`signoff run signoff/kinsale.toml --only design,bench`, 17 of 17
items); coverage and mutants; the constraints of the three modes; the flow
from synthesis to placement with the floorplan, macro placement, power grid
and scan stitching; the early sign-off run on the placed database.

Open, each with its row in `signoff/pending`: the clock tree and routing of
the current netlist, with timing repair after the tree and at global route;
GDS with seal ring and fill; every sign-off check of the layout; the
project's own scripts for the scan flush, the four-state reset check, clock
insertion and skew, IR drop at 1.25 times full load and the idle and
quarter-load power ratios on the final netlist; memory BIST on the final netlist. Both power ratios miss by far in the first estimate (`runs/power_estimate.rst` gives the causes and the microarchitecture changes that follow). A weak burst
just before a step boundary that a stronger burst of the next step overlaps
can be lost; the specification lists this under its known limitations.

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

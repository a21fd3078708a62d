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

The picture is the routed design of run route-4 (its routed database,
made by `make doc/layout_routed.png` from the final stage): banks 0 to 3 in
the west column and 4 to 7 in the east, facing in pairs across their
channels, the message FIFO at the north of the spine. The placed design is
in `doc/layout_placed.png`.

**Status: not signed off.** The chip has been through the flow and the
full sign-off run once (route-2, signoff-1), and the flow was changed for
what that run failed (`runs/README.rst`). Run route-4 carries the changes:
it routes with no router violation, but its ECO stage's detailed route stops
on non-orthogonal wires at the SRAM pins (DRT-1010), so sign-off judged
route-4's routed database without the ECO (signoff-2, every check that needs
no GDS): 13 checks pass there, among them sdc, equiv, rtl, crossings, grid,
power and IR, and LVS passes on its GDS with the new seal ring; setup, hold,
clock-pin slew and electrical checks are open, and the full DRC has not run
on it (the kit's density deck passes our fill with no marker).

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2 and
route-4. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). route-4 is the current flow on the frozen RTL, with the
final stage run on the routed database because its ECO stage does not route;
signoff-2 is the sign-off run on it without the GDS checks; route-2 and
signoff-1 are the run and full sign-off run before. The bench, coverage and
mutant figures are from the current commit (`signoff --only
lock,design,bench,coverage,mutants`, all pass).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only bench`, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | -0.791 ns in func and mbist at the bank clock-gate enables (sign-off, no ECO); the ECO moves reach -0.716 ns but do not route | signoff-2 |
| timing, hold | 50 ps uncertainty, every corner and mode | -0.184 ns fast, -0.047 ns scan_shift slow (sign-off, no ECO); the ECO moves reach +0.051 ns | signoff-2 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-2 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.53 to 3.57 ns, fast 1.10 to 1.61 ns, extracted (`make clock-report`) | route-4 |
| clock skew | at most 0.6 ns | 1.05 ns slow (fails), 0.51 ns fast, extracted; 0.36 ns on the tree's placement estimate | route-4 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-2 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | route-4 |
| core utilization | 53% | 59.2% cells and SRAMs over the core, 45.5% cells outside the SRAM keep-outs (`make utilization`) | route-4 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | route-4 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | route-4 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | sign-off at full load: VDD 0.44%, VSS 0.15% (10.8 mW); `make ir-125` at 1.25 times: VDD 5.12% at one Metal1 rail at the west core edge (fails), VSS 1.56% | signoff-2, route-4 |
| idle power | standard cells within 16% of full load | 49.4% on the final netlist, extracted (`make power-final`); 48.3% in the estimate | route-4 |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted; 78.0% in the estimate | route-4 |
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
the three modes, whose pad budgets sign-off now accepts; the flow from
synthesis through the clock tree, global and detailed routing with antenna
repair and fillers, the final database, views and GDS with seal ring and our
own fill; the sign-off checks that pass on route-4 (size, placement,
structure, antenna, crossings, equiv, rtl, grid, macros, parasitics, corners,
exceptions, sdc, constrained, power, ir); our scan flush and four-state reset
checks on route-4's final netlist.

Open, each with its row in `signoff/pending`: the ECO stage's detailed route
(DRT-1010 at the SRAM pin rows), and so routed setup (-0.791 ns) and hold
(-0.184 ns); clock skew at the slow corner (1.05 ns) and insertion (3.57 ns)
after routing, and clock-pin slew at the typical corner; slew and
capacitance on bank data nets; the full DRC on the new seal ring and fill
(LVS and the kit's density deck pass on route-4's GDS);
the power ratios, which still miss by far (49.4% and 81.5% on route-4's
final netlist; `runs/power_estimate.rst` and the route-4 record give the
causes); the drop that `make ir-125` finds at one Metal1 rail at the west
edge of the core, which sign-off's IR does not show; our BIST script on a
current final netlist. The routing check's top layer is a tool item: it counts the
bond-pad ports on TopMetal2, and `make signal-layers` stands in for it. A
weak burst just before a step boundary that a stronger burst of the next
step overlaps can be lost; the specification lists this under its known
limitations.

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

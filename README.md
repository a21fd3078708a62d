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

The picture is the routed chip of clean-5, the build of this commit's flow
(made by `scripts/layout_picture.tcl` on its final database and shrunk by
make's recipe for `doc/layout_routed.png`): banks 0 to 3 in the west column and 4 to 7 in
the east, facing in pairs across their channels, the message FIFO at the
north of the spine. The placed design is in `doc/layout_placed.png`.

**Status: not signed off.** clean-5 is `make signoff THREADS=8` at
d12e1f9, the current flow, from an empty build folder; every stage
repeated the figures of the earlier runs of the same flow (clean-4 through
routing, clean-4b and clean-4c after it). Its final database passes setup
(+0.005 ns) and hold (+0.026 ns) in every mode and corner (signoff-26).
Its full sign-off run, signoff-27 (07:55 to 09:20), ends in **SIGNOFF
OPEN**: 27 checks pass (DRC with 863 KLayout rules and density, LVS, IR,
power, equiv, gatesim, electrical, bench, coverage, mutants and the rest),
and the two that fail are on the pending list: clocks and the routing tool
item. Clock-pin slew stays open at two detector
register clock pins (198.65 ps against 150 ps), behind long upper wires of
the detector pipeline-clock tree that the clock ECO's leaf repair does not
reach; a repair of those wires was tried (clean-5d) and is not in the flow.
The cause is now known: those wires join tree buffers on either side of the
west bank column, which no clock wire can cross upright, and were routed
round it through the spine. A trial with a tap at each column band's mouth
before the tree builder (taps-1) cut the clock pins over 0.15 ns at global
route from 135 to 11 and the routed skew to 0.572 ns, and its clock pins
all passed sign-off's slew limit (signoff-30); but its route stage left the
three nets of the FIFO write clock gate open and it missed setup by 0.043
ns, so it is not in the flow (`runs/README.rst`).

Our own checks on clean-5's final database pass scan flush, four-state
reset, BIST on the final netlist, BIST power, IR drop at 1.25 times full
load and the signal layers, and miss the clock insertion delay and skew,
both power ratios and utilization (figures below). clean-3 (8e3358a, the RTL before 34f0e67) was
the closest to sign-off: SIGNOFF OPEN on the routing tool item alone
(signoff-22), with skew passing and insertion at 3.590 ns.

**RTL freeze** was declared at commit 5d1f206. One change since, with its
reason in the commit: 34f0e67 (`mbist` leaves a cycle without access after
each operation, since a bank's BIST run took 101.3% to 106.7% of full-load
power on clean-3).

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). clean-5 is `make signoff THREADS=8` from an empty build
folder at d12e1f9, whose flow files are those of this commit, and
signoff-26 its slack and clock checks; clean-4 is `make signoff` from an
empty build folder at df671a9 (the RTL of this commit, an earlier flow)
and signoff-23 its full sign-off run. clean-4c, made with the current flow
on clean-4's routed stages, has the same final database as clean-5. The
bench, coverage and mutant figures are from signoff-23 and from the
current commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | signoff-23, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | +0.005 ns in func and mbist (sorter count_q[3] to entry_power_q[6]), passes; the same in clean-4c, -0.182 ns in clean-4b, -0.658 ns in clean-4 | signoff-26, signoff-25, signoff-24, signoff-23 |
| timing, hold | 50 ps uncertainty, every corner and mode | passes in every mode and corner (worst +0.026 ns, fast); the same in clean-4c; -0.042 ns in scan_shift (fast, ADC capture registers) in clean-4 | signoff-26, signoff-25, signoff-23 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-23 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode | signoff-23 |
| clock-pin slew | 150 ps at the typical corner | 198.65 ps at two detector register clock pins (fails), also in clean-4c; 236.73 ps in clean-4; 122.59 ps in clean-3 | signoff-26, signoff-25, signoff-23, signoff-22 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.987 to 4.095 ns (fails), fast 1.281 to 1.897 ns, extracted (`make clock-report`); 3.037 to 3.590 ns in clean-3 | clean-5, clean-3 |
| clock skew | at most 0.6 ns | 1.108 ns slow, 0.616 ns fast (fails); 0.559 and 0.405 ns in clean-4, 0.553 and 0.309 ns in clean-3 | clean-5, clean-4, clean-3 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-23 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | clean-4 |
| core utilization | 53% | 59.5% cells and SRAMs over the core (fails), 46.0% cells outside the SRAM keep-outs (`make utilization`); 59.9% in clean-4 | clean-5, clean-4 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the 68 bond pads on TopMetal2 | clean-5 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | clean-4 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | `make ir-125` at 1.25 times (18.64 mW): VDD 0.285%, VSS 0.218%, passes; sign-off's ir check passes at full load | clean-5, signoff-27 |
| idle power | standard cells within 16% of full load | 49.8% on the final netlist, extracted (`make power-final`), fails; 49.7% in clean-4 | clean-5, clean-4 |
| quarter-load power | core with SRAMs within 40% of full load | 82.1% on the final netlist, extracted (full load 14.784 mW core with SRAMs), fails; 82.3% in clean-4 | clean-5, clean-4 |
| BIST power | each BIST run below full-load power | banks 72.8% to 79.5% of full load (14.784 mW), FIFO 44.8% (`make power-bist`), passes; BIST passes on the final netlist (`make bist-final`) | clean-5 |
| DRC and LVS | clean | DRC passes (863 KLayout rules and density), LVS passes | signoff-27 |
| cells | about 32,000 (ceiling 64,000) | 61,023 after synthesis, with `LANES` = 4 (route-2; sign-off counts 63,234 on clean-4's netlist); 82,778 after the ECO stages in clean-4, 81,644 in clean-5 | route-2, signoff-23, clean-4, clean-5 |
| coverage | 90% of lines and branches | lines 98.96%, branches 96.43% | CI at 34f0e67, signoff-23 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst` | CI at 34f0e67, signoff-23 |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit (frozen at 5d1f206, one change
since); the chip testbench, whose twelve runs pass; coverage and mutants;
the constraints of the three modes, whose pad budgets sign-off accepts; the
flow at this commit from an empty build folder through synthesis,
placement, the clock tree, global and detailed routing with antenna repair
and fillers, the routed ECO stages, the final database, views and GDS with
seal ring and our own fill (clean-5); setup and hold in every mode and
corner on clean-5 (signoff-26); in signoff-27 (clean-5) every check but
clocks and the routing tool item: slack, drc, lvs, antenna, grid, ir,
power, equiv, rtl, sdc, crossings, gatesim, electrical, structure,
placement, macros and the rest; our scan flush, four-state reset and BIST
checks, BIST power, IR drop at 1.25 times full load and the signal layers
on clean-5's final database.

Open, each with its row in `signoff/pending`:

- clock-pin slew at two register clock pins (198.65 ps in clean-5), behind
  two upper wires of the detector pipeline-clock tree whose routed edges
  are 0.41 ns, routed round the west bank column; a repair of such wires in
  the clock ECO (clean-5d) moved the miss elsewhere and cost setup and hold,
  and taps at the column mouths (taps-1) fixed the detours but their run's
  route stage left an open at the FIFO write clock gate after DRT-0206
  stops in its antenna rounds: neither is in the flow;
- clock insertion (4.095 ns) and skew (1.108 ns) at the slow corner: the
  same detector branch is the latest (taps-1: 3.808 ns, skew 0.572 ns;
  `runs/README.rst`, clean-4 to taps-1);
- the routing check's top layer, a tool item: it counts the bond-pad ports
  on TopMetal2 (51 nets, unchanged on signoff 1.6d in signoff-27 and
  signoff-29), and `make signal-layers` stands in for it and passes;
- the power ratios, which still miss by far (49.8% and 82.1%;
  `runs/power_estimate.rst` gives the causes by unit); they need clock
  gating at idle in the RTL;
- utilization above the 53% that the core was sized for (59.5%);
- a weak burst just before a step boundary that a stronger burst of the
  next step overlaps can be lost; the specification lists this under its
  known limitations.

Setup (+0.005 ns) and hold (+0.026 ns) pass with thin margins. The
global-route stage took 103 minutes on this session's build machine
against 44 on clean-4's, in its design repair on global-route parasitics;
a faster form (clean-5b) did not complete its routing and is not in the
flow.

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
    make signoff           # the whole flow and the sign-off run, recorded in runs/signoff.csv

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`,
which each checkout may link to a cache folder. The cases in `tests/cases`
are made by `python3 model/make_cases.py`.

Documents: `doc/spec.rst` (the specification, with the floorplan and
clocking), `doc/interface.rst` (ports, registers and formats),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`.

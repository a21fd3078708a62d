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

The picture is the routed chip of clean-3 (made by
`scripts/layout_picture.tcl` on its final database): banks 0 to 3 in the
west column and 4 to 7 in the east, facing in pairs across their channels,
the message FIFO at the north of the spine. The placed design is in
`doc/layout_placed.png`.

**Status: not signed off; sign-off is open on one tool item.** signoff-22
is `make signoff THREADS=12` at 8e3358a on clean-3, whose build folder held
the stages of the earlier runs that this commit's inputs leave unchanged:
synthesis to the routed extraction from clean-1 (a clean checkout of
ef65286, whose inputs to those stages are unchanged since), the clock ECO
and shift-mode hold list from clean-2 (8b518ff), so that make redid both
timing passes, the final stage, the views and GDS, then `signoff run
signoff/kinsale.toml --record -j 12`. It ended in SIGNOFF OPEN: 28 checks
pass, and the only open check is the routing check's top layer, a tool item
(it counts the bond-pad ports on TopMetal2; `make signal-layers` stands in
and passes). Setup passes by +0.003 ns and hold by +0.010 ns in every mode
and corner (thin margins), clock-pin slew is 122.59 ps, and DRC (863
KLayout rules and density, no marker), LVS, electrical, antenna, IR, power,
equiv, gatesim, bench, coverage and mutants pass. clean-1 (`make signoff`
from a clean checkout with an empty build folder, signoff-11) is the last
run of every stage from synthesis.

Our own checks miss the clock insertion delay at the slow corner (skew now
passes), both power ratios, BIST power and utilization (figures below).

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2,
route-4 and route-5. From here on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). clean-3 is make at 8e3358a (see the status above);
signoff-22 is its full sign-off run, and our own checks ran on its final
database with the `make` targets of 8e3358a. clean-2 (8b518ff) is the run
before the clock balance of the first timing pass, clean-1 `make signoff`
from a clean checkout of ef65286. The bench, coverage and mutant figures
are from signoff-22 and from the current commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | signoff-22, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | +0.003 ns in func and mbist (sorter count_q[4] to entry_power_q[14]), passes; +0.034 ns in clean-2, -0.128 ns in clean-1 | signoff-22, signoff-20, signoff-11 |
| timing, hold | 50 ps uncertainty, every corner and mode | passes in every mode and corner (worst +0.010 ns, fast, at a bank 1 SRAM data pin; +0.086 ns slow) | signoff-22 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-22 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode | signoff-22 |
| clock-pin slew | 150 ps at the typical corner | 122.59 ps, passes (180.57 ps in clean-1) | signoff-22, signoff-11 |
| clock insertion delay | at most 3.5 ns from the pad | slow 3.037 to 3.590 ns (fails), fast 1.295 to 1.604 ns, extracted (`make clock-report`) | clean-3 |
| clock skew | at most 0.6 ns | 0.553 ns slow, 0.309 ns fast, passes (0.621 ns slow in clean-2) | clean-3, clean-2 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-22 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | clean-1 |
| core utilization | 53% | 59.5% cells and SRAMs over the core (fails), 46.1% cells outside the SRAM keep-outs (`make utilization`) | clean-3 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | clean-3 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | clean-1 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | sign-off at full load: VDD 0.072%, VSS 0.062% (10.96 mW); `make ir-125` at 1.25 times: VDD 0.372%, VSS 0.227%, passes | signoff-22, clean-3 |
| idle power | standard cells within 16% of full load | 49.3% on the final netlist, extracted (`make power-final`), fails | clean-3 |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted, fails | clean-3 |
| BIST power | each BIST run below full-load power | banks 101.3% to 106.7% of full load (14.934 mW, fails), FIFO 56.7% and 56.8% (`make power-bist`); BIST passes on the final netlist (`make bist-final`) | clean-3 |
| DRC and LVS | clean | no marker (863 KLayout rules and density; 781 markers inside black boxes, where a bond pad meets its I/O cell, not counted), LVS passes | signoff-22 |
| cells | about 32,000 (ceiling 64,000) | 61,023 after synthesis, with `LANES` = 4; 81,827 after the ECO stages | route-2, clean-3 |
| coverage | 90% of lines and branches | lines 98.8%, branches 96.1% | signoff-22 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst` | signoff-22 |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit, frozen at 5d1f206; the chip
testbench, whose twelve runs pass; coverage and mutants; the constraints of
the three modes, whose pad budgets sign-off accepts; the flow from synthesis
through the clock tree, global and detailed routing with antenna repair and
fillers, the routed ECO stages (clock ECO with its clock-pin slew repair,
shift-mode hold list, two timing passes, the first with a clock balance on
the clock ECO's extraction, both with useful skew, each on its own
extraction, each routing with no violation and no antenna net), the final
database, views and GDS with seal ring and our own fill; every sign-off
check but the routing tool item in signoff-22: setup, hold, clock-pin slew,
electrical, drc, lvs, antenna, grid, ir, power, equiv, rtl, sdc, crossings,
gatesim, structure, placement, macros and the rest; clock skew at both
corners; IR drop at 1.25 times full load; our scan flush, four-state reset
and BIST checks on clean-3's final netlist; the signal layers.

Open, each with its row in `signoff/pending`:

- the routing check's top layer, a tool item: it counts the bond-pad ports
  on TopMetal2 (51 nets, unchanged on signoff 1.6d), and `make
  signal-layers` stands in for it and passes;
- clock insertion at the slow corner (3.590 ns against 3.5 ns): the latest
  sinks are lane 1 registers behind a split leaf buffer of the clock ECO,
  which adds a stage (`runs/README.rst`, clean-2 and clean-3);
- the power ratios, which still miss by far (49.3% and 81.5%;
  `runs/power_estimate.rst` gives the causes by unit), and BIST power of
  the banks (101.3% to 106.7% of full load: March C- accesses a bank every
  cycle, twice the full-load SRAM power); both call for RTL changes
  (clock gating at idle, a BIST that accesses every other cycle);
- utilization above the 53% that the core was sized for (59.5%);
- a weak burst just before a step boundary that a stronger burst of the
  next step overlaps can be lost; the specification lists this under its
  known limitations.

Setup (+0.003 ns) and hold (+0.010 ns) pass with thin margins, and the
final stage's own timing reads the bank 1 SRAM data pin A_DIN[3] 0.010 ns
short of hold where sign-off passes it. clean-3 was not a run from an empty
build folder: its stages up to the shift-mode hold list are those of
clean-1 and clean-2, kept by make because their inputs are unchanged. The
commits after 8e3358a change the records and the figures of the pending
list's own-check rows only.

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

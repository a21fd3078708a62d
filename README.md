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

The picture is the routed chip of clean-1, the full flow from a clean
checkout (made by `scripts/layout_picture.tcl` on its final database):
banks 0 to 3 in the west column and 4 to 7 in the east, facing in pairs
across their channels, the message FIFO at the north of the spine. The
placed design is in `doc/layout_placed.png`.

**Status: not signed off.** signoff-11 is `make signoff` from a clean
checkout of ef65286 with an empty build folder (clean-1, 10:51 to 14:55 at
twelve threads: every stage from synthesis to GDS, then `signoff run
signoff/kinsale.toml --record -j 12`). It ended in SIGNOFF OPEN: 26 checks
pass and every failure is on the pending list. Open: setup (-0.128 ns at 5
sorter endpoints, func and mbist), clock-pin slew at the typical corner
(180.57 ps at 15 bank data registers) and the routing check's top layer (a
tool item). Hold passes in every mode and corner; DRC (863 KLayout rules and
density, no marker), LVS, electrical, IR, power, antenna, grid, equiv, rtl,
sdc, crossings, gatesim, bench, coverage and mutants pass, and the figures
went to `runs/signoff.csv`.

The routed ECO stages of 7a32091 (useful skew at the last setup misses, hold
at both corners, the clock ECO's threshold from the measured corner ratio),
run by hand from the same routed database, close setup and hold in every
mode and corner (by thin margins: +0.002 ns and +0.011 ns), with
electrical and antenna passing, and leave clock-pin
slew at 158.68 ps at 4 bank 5 data registers (signoff-13, slack,
electrical, clocks and antenna only). signoff-15 and signoff-16 ran every
other check that reads that final database (power, IR, gatesim, equiv,
grid, sdc and the rest) and pass all but the routing tool item and the
clock-pin slew, and LVS
passes on its GDS (signoff-17); DRC has not run on it.
Our own checks miss clock skew and insertion at the slow corner, both power
ratios, BIST power and utilization.

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2,
route-4 and route-5. From here on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). clean-1 is `make signoff` from a clean checkout of
ef65286, every stage run by make; signoff-11 is its sign-off run, and our
own checks ran on its final database with the scripts of 6cf5a89. The ECO
stages of 7a32091 ran by hand from clean-1's routed database (the same as
route-5's, since the flow repeats exactly at a fixed thread count) and were
judged by signoff-13 (slack, electrical, clocks and antenna only). The
bench, coverage and mutant figures are from signoff-11 and from the current
commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only bench`, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | -0.128 ns in func and mbist, 5 sorter endpoints, fails; passes in every mode with the ECO stages of 7a32091 | signoff-11, signoff-13 |
| timing, hold | 50 ps uncertainty, every corner and mode | passes in every mode and corner (worst +0.049 ns, fast) | signoff-11, signoff-13 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-11 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode | signoff-11, signoff-13 |
| clock-pin slew | 150 ps at the typical corner | 180.57 ps at 15 bank data registers, fails; 158.68 ps at 4 with the ECO stages of 7a32091 | signoff-11, signoff-13 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.914 to 3.567 ns (fails), fast 1.291 to 1.607 ns, extracted (`make clock-report`); slow 2.913 to 3.562 ns with the ECO stages of 7a32091 | clean-1 |
| clock skew | at most 0.6 ns | 0.653 ns slow (fails; 0.650 ns with the ECO stages of 7a32091), 0.316 ns fast | clean-1 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-11 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | clean-1 |
| core utilization | 53% | 59.5% cells and SRAMs over the core (fails), 46.0% cells outside the SRAM keep-outs (`make utilization`) | clean-1 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | clean-1 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | clean-1 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | sign-off at full load: VDD 0.072%, VSS 0.062% (10.93 mW); `make ir-125` at 1.25 times (18.78 mW): VDD 0.372%, VSS 0.227%, passes | signoff-11, clean-1 |
| idle power | standard cells within 16% of full load | 49.3% on the final netlist, extracted (`make power-final`), fails | clean-1 |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted, fails | clean-1 |
| BIST power | each BIST run below full-load power | banks 101.3% to 106.7% of full load (fails), FIFO 56.7% (`make power-bist`); BIST passes on the final netlist (`make bist-final`) | clean-1 |
| DRC and LVS | clean | no marker (863 KLayout rules and density; 781 markers inside black boxes, where a bond pad meets its I/O cell, not counted), LVS passes | signoff-11 |
| cells | about 32,000 (ceiling 64,000) | 61,023 after synthesis, with `LANES` = 4; 81,781 after the ECO stages | route-2, clean-1 |
| coverage | 90% of lines and branches | lines 98.8%, branches 96.1% | signoff-11 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; survivors in `runs/mutants.rst` | signoff-11 |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit, frozen at 5d1f206; the chip
testbench, whose twelve runs pass; coverage and mutants; the constraints of
the three modes, whose pad budgets sign-off accepts; the flow from synthesis
through the clock tree, global and detailed routing with antenna repair and
fillers, the routed ECO stages (clock ECO, shift-mode hold list, two timing
passes, each on its own extraction, each routing with no violation and no
antenna net), the final database, views and GDS with seal ring and our own
fill, all rebuilt by `make signoff` from a clean checkout (clean-1); the
sign-off checks that pass in signoff-11 (among them drc, lvs, electrical,
antenna, grid, ir, power, equiv, rtl, sdc, crossings, gatesim, structure,
placement, macros); hold in every mode and corner; IR drop at 1.25 times
full load; our scan flush, four-state reset and BIST checks on clean-1's
final netlist; the signal layers.

Open, each with its row in `signoff/pending`:

- setup: -0.128 ns at 5 sorter endpoints in signoff-11, a chain of
  `sg13g2_nand3_1` that the kit has in one drive only. The ECO stages of
  7a32091 delay those registers' clocks within the tree's spread (useful
  skew) and pass setup and hold in every mode (signoff-13, by hand); a full
  run at 7a32091 has not been made, so the row stays until one passes.
- clock-pin slew: 180.57 ps at 15 bank data registers in signoff-11; 158.68
  ps at 4 with 7a32091's stages, on leaf nets that were routed again after
  the last timing pass sized their registers. Splitting those wires instead
  met the limit (143.16 ps, signoff-12) but left an SRAM data pin 0.164 ns
  short of hold, since the ECO session times a split with the old wire on
  the register.
- clock skew (0.653 ns) and insertion (3.567 ns) at the slow corner, mostly
  from clock trunks that detour round the SRAMs;
- the power ratios, which still miss by far (49.3% and 81.5%;
  `runs/power_estimate.rst` gives the causes by unit), and BIST power of
  the banks (101.3% to 106.7% of full load: March C- accesses a bank every
  cycle, twice the full-load SRAM power); both call for RTL changes
  (clock gating at idle, a BIST that accesses every other cycle);
- utilization above the 53% that the core was sized for (59.5%);
- the routing check's top layer, a tool item: it counts the bond-pad ports
  on TopMetal2, and `make signal-layers` stands in for it;
- a weak burst just before a step boundary that a stronger burst of the
  next step overlaps can be lost; the specification lists this under its
  known limitations.

clean-1 ran the flow of ef65286. The commits after it change the routed ECO
stages (7a32091), the activity renaming for BIST power (6cf5a89) and the
records; their ECO stages ran by hand from clean-1's routed database, not
in one make.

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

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

The picture is the routed design of route-4 after its ECO stage (made by
the final stage's `scripts/layout_picture.tcl`): banks 0 to 3 in the west
column and 4 to 7 in the east, facing in pairs across their channels, the
message FIFO at the north of the spine. The placed design is in
`doc/layout_placed.png`.

**Status: not signed off.** The full sign-off run signoff-3 (`signoff run
signoff/kinsale.toml --record`, 93 minutes at 9 cores) on route-4's final database and
GDS, with the ECO and views stages of commit df619bf, ended in SIGNOFF FAIL
with 24 checks passed. drc and record failed only on their stale pending
rows: the 863 KLayout rules and the density deck found no marker, and the
figures went to `runs/signoff.csv`. LVS, antenna, grid, IR, power, equiv,
rtl, sdc, crossings and gatesim pass. Open: setup (-0.371 ns, 13
endpoints in the detector), hold in scan_shift at the ADC pad registers
(-0.160 ns fast), clock-pin slew at the typical corner (291 ps at 35 bank
data registers) and slew at SRAM data pins (2.164 ns at the slow corner),
and the routing check's top layer (a tool item). The current ECO (commit
0de3aea) cut the SRAM pin slew to 0.610 ns at 2 pins in signoff-4 (`--only
slack,electrical,clocks`). Our own checks miss clock skew and insertion at
the slow corner, both power ratios, IR at 1.25 times full load, BIST power,
and utilization.

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2 and
route-4. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). route-4 ECO is the routed database of route-4 (frozen RTL)
with the ECO, final and views stages of df619bf, and signoff-3 is the full
sign-off run on it; signoff-4 judged slack, electrical and clocks after the
ECO of 0de3aea on the same routed database. The bench, coverage and mutant
figures are from signoff-3 and from the current commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only bench`, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | -0.371 ns in func and mbist, 13 endpoints (u_detector row select to the power group registers); -0.389 ns after the current ECO | signoff-3, signoff-4 |
| timing, hold | 50 ps uncertainty, every corner and mode | func and mbist pass at every corner; scan_shift -0.160 ns fast, -0.032 ns slow at the ADC pad registers | signoff-3 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-3 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.53 to 3.57 ns (fails), fast 1.10 to 1.62 ns, extracted (`make clock-report`) | route-4 ECO |
| clock skew | at most 0.6 ns | 1.04 ns slow (fails), 0.52 ns fast, extracted; causes in `runs/analysis.rst` | route-4 ECO |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-3 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | route-4 ECO |
| core utilization | 53% | 59.3% cells and SRAMs over the core (fails), 45.7% cells outside the SRAM keep-outs (`make utilization`) | route-4 ECO |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | route-4 ECO |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | route-4 ECO |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | sign-off at full load: VDD 0.44%, VSS 0.15% (10.79 mW); `make ir-125` at 1.25 times: VDD 5.17% on the rail above bank 3 that lost its via stacks (fails), VSS 1.58% | signoff-3, route-4 ECO |
| idle power | standard cells within 16% of full load | 49.3% on the final netlist, extracted (`make power-final`), fails | route-4 ECO |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted, fails | route-4 ECO |
| BIST power | each BIST run below full-load power | banks 102.1% to 107.4% (fails), FIFO 57.3% (`make power-bist`); BIST passes on the final netlist (`make bist-final`) | route-4 ECO |
| DRC and LVS | clean | no marker (863 KLayout rules and density), LVS passes | signoff-3 |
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
the three modes, whose pad budgets sign-off accepts; the flow from synthesis
through the clock tree, global and detailed routing with antenna repair and
fillers, a scripted ECO stage on the routed database that routes with no
violation and no antenna net, the final database, views and GDS with seal
ring and our own fill; the sign-off checks that pass in signoff-3 (among
them drc, lvs, antenna, grid, ir, power, equiv, rtl, sdc, crossings,
gatesim, structure, placement, macros); our scan flush, four-state reset
and BIST checks on route-4's final netlist with the ECO; the signal layers.

Open, each with its row in `signoff/pending`: setup (-0.371 ns) and hold in
scan_shift at the ADC pad registers (-0.160 ns); clock skew at the slow
corner (1.04 ns) and insertion (3.57 ns) after routing, mostly from clock
trunks that detour round the SRAMs, and clock-pin slew at the typical corner
on the bank data registers; slew at a few SRAM data pins; the power ratios,
which still miss by far (49.3% and 81.5%; `runs/power_estimate.rst` and the
route-4 records give the causes); BIST power of the banks above full load;
the IR drop of `make ir-125` on the rail above bank 3 (cause found, the fix
in the power grid stage not yet through the flow); utilization above the 53%
the core was sized for. The routing check's top layer is a tool item: it
counts the bond-pad ports on TopMetal2, and `make signal-layers` stands in
for it. The flow at the current commit (SRAM grid halo, trunk clock RC,
latch balancing, ECO delay cells at SRAM pins) has reached global route in
route-5 only. A weak burst just before a step boundary that a stronger burst
of the next step overlaps can be lost; the specification lists this under
its known limitations.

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
    make signoff           # the whole flow and the sign-off run, recorded in runs/signoff.csv

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`,
which each checkout may link to a cache folder. The cases in `tests/cases`
are made by `python3 model/make_cases.py`.

Documents: `doc/spec.rst` (the specification, with the floorplan and
clocking), `doc/interface.rst` (ports, registers and formats),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`.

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

The picture is the routed design of route-5 after its ECO stages (made by
the final stage's `scripts/layout_picture.tcl`): banks 0 to 3 in the west
column and 4 to 7 in the east, facing in pairs across their channels, the
message FIFO at the north of the spine. The placed design is in
`doc/layout_placed.png`.

**Status: not signed off.** The full sign-off run signoff-7 (`make signoff`, which
ran `signoff run signoff/kinsale.toml --record -j 11`, 73 minutes) on route-5's
final database and GDS, at commit 2bca6bd, whose flow is that of e10ad0c,
ended in SIGNOFF OPEN: 26 checks pass and every failure is on the pending
list. Open: setup (-0.247 ns at 17 sorter endpoints), hold at one SRAM data
pin (-0.036 ns, fast corner, every mode), clock-pin slew at the typical
corner (330 ps at 23 lane 3 registers) and the routing check's top layer (a
tool item). DRC (863 KLayout rules and density, no marker), LVS, electrical,
IR, power, antenna, grid, equiv, rtl, sdc, crossings and gatesim pass, and
the figures went to `runs/signoff.csv`. A third timing pass with the rules
of 764ef11, run by hand on the same database, took setup to -0.110 ns and
closed hold in every mode (signoff-8, slack, electrical and clocks only),
and the ECO stages of 15aa660, run by hand from route-5's routed database,
reached setup -0.128 ns at 5 endpoints with hold passing in every mode and
clock-pin slew 181 ps at 15 pins (signoff-10, slack, electrical and clocks
only; no GDS, DRC or LVS on that database).
Our own checks miss clock skew and insertion at the slow corner, both power
ratios and utilization; `make power-bist` cannot run on route-5's BIST
activity.

**RTL freeze** is declared at commit 5d1f206, the RTL of runs route-2,
route-4 and route-5. From here on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). route-5 is the flow of 7e940d0 from synthesis through
global route, with the route stage and the routed ECO stages (clock ECO,
two timing passes, each on its own extraction) of e10ad0c run by make;
signoff-7 is the full sign-off run on its final database and GDS. The eco3
trial is a third timing pass of 764ef11's rules run by hand on that final
database, judged by signoff-8 (slack, electrical and clocks only). The bench,
coverage and mutant figures are from signoff-7 and from the current commit
in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps) | `signoff --only bench`, run test=workload |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | -0.247 ns in func and mbist, 17 endpoints (sorter count to entry power registers), fails; -0.128 ns at 5 endpoints with the ECO stages of 15aa660 | signoff-7, signoff-10 |
| timing, hold | 50 ps uncertainty, every corner and mode | -0.036 ns at one SRAM data pin at the fast corner in every mode, fails; passes in every mode with the ECO stages of 15aa660 | signoff-7, signoff-10 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-7 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode | signoff-7 |
| clock-pin slew | 150 ps at the typical corner | 330 ps at 23 pins of lane 3, behind a clock repeater 500 um away and a clock ECO split of it, fails; 181 ps at 15 bank data registers with the ECO stages of 15aa660 | signoff-7, signoff-10 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.92 to 3.69 ns (fails), fast 1.30 to 1.73 ns, extracted (`make clock-report`); slow 2.91 to 3.57 ns with the ECO stages of 15aa660 | route-5 |
| clock skew | at most 0.6 ns | 0.77 ns slow (fails; 0.83 ns before the clock ECO, 0.65 ns with the ECO stages of 15aa660), 0.44 ns fast | route-5 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-7 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,935.68 x 2,831.22 um, aspect 1.04, 68 pads | route-5 |
| core utilization | 53% | 59.5% cells and SRAMs over the core (fails), 46.0% cells outside the SRAM keep-outs (`make utilization`) | route-5 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the bond pads on TopMetal2 | route-5 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | route-5 |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | sign-off at full load: VDD 0.07%, VSS 0.06% (10.94 mW); `make ir-125` at 1.25 times: VDD 0.371%, VSS 0.227%, passes | signoff-7, route-5 |
| idle power | standard cells within 16% of full load | 49.3% on the final netlist, extracted (`make power-final`), fails | route-5 |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted, fails | route-5 |
| BIST power | each BIST run below full-load power | banks 102.1% to 107.4% (fails), FIFO 57.3% on route-4; `make power-bist` cannot run on route-5 (fails); BIST passes on route-5's final netlist (`make bist-final`) | route-4 ECO, route-5 |
| DRC and LVS | clean | no marker (863 KLayout rules and density; 781 markers inside black boxes, where a bond pad meets its I/O cell, not counted), LVS passes | signoff-7 |
| cells | about 32,000 (ceiling 64,000) | 61,023 after synthesis, with `LANES` = 4; 81,829 after the ECO stages | route-2, route-5 |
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
fillers, the routed ECO stages (clock ECO, shift-mode hold list, two timing
passes, each on its own extraction, each routing with no violation and no
antenna net), the final database, views and GDS with seal ring and our own
fill; the sign-off checks that pass in signoff-7 (among them drc, lvs, electrical, antenna, grid, ir, power, equiv, rtl, sdc, crossings, gatesim, structure, placement, macros);
IR drop at 1.25 times full load; our scan flush, four-state reset and BIST
checks on route-5's final netlist; the signal layers.

Open, each with its row in `signoff/pending`: setup (-0.247 ns at 17
sorter endpoints in signoff-7, from buffers that the second timing pass kept
on short nets; -0.128 ns at 5 endpoints with the ECO stages of 15aa660, run
by hand) and hold at one SRAM data pin (-0.036 ns; passes with 15aa660's
stages); clock-pin slew at 23 lane 3 registers behind a repeater 500 um from
its sinks (15aa660's clock ECO moves such sinks behind a new buffer among
them: 181 ps at 15 bank data registers in signoff-10); clock skew (0.77 ns,
0.65 ns with 15aa660's stages) and insertion (3.69 ns, 3.57 ns) at the slow
corner, mostly from clock
trunks that detour round the SRAMs; the power ratios, which still miss by
far (49.3% and 81.5%; `runs/power_estimate.rst` gives the causes by unit);
BIST power of the banks above full load (route-4) and `make power-bist`,
which stops on route-5's activity; utilization above the 53% the core was
sized for. The routing check's top layer is a tool item: it counts the
bond-pad ports on TopMetal2, and `make signal-layers` stands in for it. A
weak burst just before a step boundary that a stronger burst of the next
step overlaps can be lost; the specification lists this under its known
limitations.

The flow at the current commit has not run from synthesis in one make: the
stages through route of route-5 were built at ccc61f1, whose files for those
stages are the same.

## Using it

Tools the project needs, all installed on the build machine: `signoff`
(the project's sign-off, 1.6), Yosys with read_slang, OpenROAD, Verilator,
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

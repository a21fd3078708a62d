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

The picture is the routed chip of taps-9, the last build (made by `scripts/layout_picture.tcl` on its final database and shrunk by
make's recipe for `doc/layout_routed.png`): banks 0 to 3 in the west column and 4 to 7 in
the east, facing in pairs across their channels, the message FIFO at the
north of the spine. The placed design is in `doc/layout_placed.png`.

**Status: not signed off.** The current build is taps-9, `make views
THREADS=12` from an empty build folder at the stage inputs of 7f01e74. Its
core ring has its TopMetal2 sides 5 um apart (TM2.bR), and its last ECO
stage (eco5) judges and repairs the slew and capacitance limits at the
slow, typical and fast corners on the extraction of the routed layout that
the clock sink ECO (eco4) leaves; the final stage judges them again on its
own extraction and fails the build on a pin over one. On taps-9, signoff-44
(`--only electrical,slack,clocks -j 4`) passes electrical (28 of 28 items),
slack (57 of 57) and clocks (21 of 21). The whole sign-off run on taps-9 is
SIGNOFF OPEN: `make signoff THREADS=12` on taps-9 (signoff-45, 09:13 to
11:45, at f4bc025's stage inputs) passed 29 checks, among them drc (8,910
s; 781 markers of the recommended pad exit rule inside the bond pad and
I/O cell black boxes not counted), lvs (24 of 24 items) and electrical (28
of 28), with routing open on its tool item alone, and ended with status 0:
the own checks pass or are open on their pending rows (utilization, power
ratios), and `make top-metal-drc` passes with its own TM2.bR pass. The
figures below are from taps-9 where a row names it, and otherwise from the
earlier build or run that the row names.

**RTL freeze** was declared at commit 5d1f206. Two changes since, each with
its reason in its commit: 34f0e67 (`mbist` leaves a cycle without access
after each operation, since a bank's BIST run took 101.3% to 106.7% of
full-load power on clean-3) and 8631971 (the configuration crossing's
entries have no reset, since a host reset in the cycles before its flag
reached the core let the core execute a cleared word, and the write-back
assertions are disabled during a core reset).

## Targets

Figures come from the run named beside them (runs are listed in
`runs/README.rst`). taps-9 is the current build, `make views THREADS=12`
from an empty build folder at the stage inputs of 7f01e74, signoff-44
(electrical, slack, clocks) a sign-off run on it, and signoff-45 its
whole `make signoff` run, recorded in `runs/signoff.csv`; the own checks named taps-9
ran on its final database in `make own-checks`. taps-7 (470d04b, the
core ring's sides 3 um apart) is an earlier build, with signoff-41 and
signoff-42 (drc, lvs) and its own-check figures. taps-6b is the build
before taps-7 and signoff-40 its whole `make signoff` run, recorded in
`runs/signoff.csv`. The bench, coverage and mutant figures are from
signoff-40 and from the current commit in CI.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 16 packets per 4,096-sample step, sustained | 16 (lowest over 5 measured steps); the bench check passes (12 runs) | signoff-32, run test=workload; signoff-40 |
| timing, setup | 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty, every mode | +0.041 ns in func and mbist at the slow corner (the core reset synchronizer to the mbist clock gate's enable), passes (57 of 57 items) on taps-9; +0.041 ns in the flow's final stage | signoff-44, taps-9 |
| timing, hold | 50 ps uncertainty, every corner and mode | +0.005 ns in scan_shift at the fast corner (the ADC pad register to `adc_capture`'s capture register), passes in every mode and corner on taps-9; +0.044 ns in func in the flow's final stage | signoff-44, taps-9 |
| port budgets | ADC 58 ns, host 16 ns in and out, 10 pF | from the clock pad's edge; sign-off's sdc check passes | signoff-40 |
| electrical | Liberty slew, capacitance, fanout 8 | passes at every corner and mode (28 of 28 items) on taps-9; the flow's final stage reads no pin over a slew or capacitance limit at the slow, typical or fast corner of its extraction, and fails the build on one | signoff-44, taps-9 |
| clock-pin slew | 150 ps at the typical corner | sign-off's clocks check passes (21 of 21 items) | signoff-44, taps-9 |
| clock insertion delay | at most 3.5 ns from the pad | slow 2.811 to 3.387 ns from the pad pin, fast 1.201 to 1.457 ns, extracted (`make clock-report`), passes | taps-9 |
| clock skew | at most 0.6 ns | 0.575 ns slow, 0.256 ns fast, extracted (`make clock-report`), passes, after eco4's 372 delay buffers ahead of 173 early sinks; taps-6 failed at 1.297 ns slow from one register, which the eco4 stage delayed by nine buffers | taps-9, taps-6 |
| modes | func, scan_shift, mbist | an SDC each, all three timed by sign-off | signoff-40 |
| clock-domain crossings | every crossing synchronized or listed with its reason | passes (12 of 12 items), with the configuration FIFO's top read-pointer bit, which synthesis merges with its Gray bit ahead of the synchronizer, listed with the Gray bits | signoff-40 |
| die | rectangular, aspect within 1.2:1, 68 pads | 2,936.16 x 2,831.22 um, aspect 1.04, 68 pads | taps-6b |
| core utilization | 53% | 58.7% cells and SRAMs over the core (fails), 44.8% cells outside the SRAM keep-outs, 82,469 standard cells (`make utilization`); 58.6% in taps-7, taps-6b and taps-6 | taps-9, taps-7 |
| routing layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | no signal or clock wire above Metal5 (`make signal-layers`); the ports are the 68 bond pads on TopMetal2 | taps-9, signoff-41, signoff-40 |
| core supply pads | six VDD and six VSS over all edges | 6 and 6 | taps-6b |
| static IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | `make ir-125` at 1.25 times (18.140 mW): VDD 0.330%, VSS 0.198%, passes; sign-off's ir check passes at full load | taps-9; signoff-45 |
| idle power | standard cells within 16% of full load | 49.6% on the final netlist, extracted (`make power-final`: 4.952 of 9.987 mW, the clock network 2.518 mW at idle), fails; 49.7% on taps-7 and taps-6b | taps-9 |
| quarter-load power | core with SRAMs within 40% of full load | 81.5% on the final netlist, extracted (11.719 of 14.378 mW, core with SRAMs), fails; 81.6% on taps-7 and taps-6b | taps-9 |
| BIST power | each BIST run below full-load power | banks 75.5% to 79.9% of full load (14.378 mW), FIFO 46.5% at each port (`make power-bist`), passes; BIST passes on the final netlist (`make bist-final`) | taps-9 |
| DRC and LVS | clean | sign-off's drc (8,910 s) and lvs (24 of 24 items) pass on taps-9. `make top-metal-drc` (the kit's TopVia1 to TopMetal2 tables with the pad cells' layouts, and its own TM2.bR pass over the flattened TopMetal2) passes on taps-9's GDS (283 TopMetal2 polygons, no marker). On taps-7 sign-off's drc passed (4,773 s), but taps-7's core ring broke TM2.bR, which neither sign-off's drc nor the kit deck's TM2.bR marked. DRC inside the pad cells is open as a tool item | signoff-45, taps-9; signoff-42, taps-7 |
| cells | about 32,000 (ceiling 64,000) | 61,165 after synthesis without ABC's buffers, with `LANES` = 4 (`make cell-count`); sign-off's size check passes; 82,469 after the ECO stages | signoff-40, taps-9 |
| coverage | 90% of lines and branches | the coverage check passes | signoff-40, CI |
| mutants | 26 of 30, 14 of 20 in control logic | the mutants check passes; survivors in `runs/mutants.rst` | signoff-40, CI |

The planned size was corrected rather than the function cut: the detector's
bit-true matched-filter history and the canceller's adders are far larger
than planned. The specification's size section gives the figures per unit.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its cases; the RTL of every unit (frozen at 5d1f206, two changes
since); the chip testbench, whose twelve runs pass, among them the host
reset swept over a configuration write, the core reset inside a cancel
sweep and a step begun with the receiver disabled; coverage and mutants;
the constraints of the three modes, whose pad budgets sign-off accepts; the
flow from an empty build folder through synthesis, placement, the clock
tree with its bank-column taps, global and detailed routing with antenna
repair and fillers, the clock ECO with its root buffers at the pad, three
timing ECO passes, the clock sink ECO, the electrical ECO on its
extraction, the final database with its slew and capacitance guard, views
and GDS with seal ring and our own fill (taps-9 at 7f01e74). On taps-9:
electrical, slack and clocks pass in signoff-44; insertion delay and skew
at both corners, scan flush, four-state reset and the signal layers pass
(`make own-checks`), as do BIST on the final netlist, BIST power, IR drop at
1.25 times full load and the top-metal DRC; in signoff-45 every check
passes except routing (its tool item), drc and lvs among them. In signoff-40 on taps-6b, the whole sign-off run: lock,
design, size, placement, structure, bench, antenna, grid, coverage,
crossings, equiv, macros, parasitics, electrical, slack, corners, clocks,
exceptions, sdc, constrained, gatesim, mutants, power, ir, rtl, lvs, drc
and goals pass, and routing is open on its tool item.

Open, each with its row in `signoff/pending`:

- the routing check's top layer, a tool item: it counts the bond-pad ports
  on TopMetal2 (51 nets, unchanged on signoff 1.6d from signoff-27 to
  signoff-40), and `make signal-layers` stands in for it and passes; the
  row covers that item alone, so an open net fails the check;
- DRC inside the pad cells, a tool item: sign-off's drc takes the kit's I/O
  cells and bond pads as black boxes, and passed taps-6b although pdngen's
  TopVia2 arrays on the six VDD pad cells' rails overlapped the cells' own
  cuts (TV2.a and TV2.b). `make top-metal-drc` runs the kit's TopVia1 to
  TopMetal2 tables on the GDS with the cells' layouts and stands in, in CI
  on the placed design (`ci-top-metal`, with a bad input that must fail) and
  among the own checks on the final GDS, where it passes on taps-9. It also runs TM2.bR itself over the flattened TopMetal2, since
  the kit deck's TM2.bR gives no marker between two wide lines (CI's bad
  input moves the ring sides back to 3 um apart, and seven small cases in
  `tests/cases/top_metal` sit on either side of the rule's limits);
- the power ratios, which still miss by far (49.6% and 81.5% on taps-9);
  `runs/power_estimate.rst` gives the causes by unit and on the final
  netlist. Tree-stage probes of the leaf buffers, of the ungated registers
  gathered at the clock root and of three detector histories written in
  place moved the ratios by two points at most or made them worse. By
  taps-4's figures a detection round costs 2.3 groups of standard-cell
  energy, and the idle target needs the always-clocked part and one round
  together at a fifth of today's, which this architecture does not give;
- utilization above the 53% that the core was sized for (58.7% on taps-9);
- a weak burst just before a step boundary that a stronger burst of the
  next step overlaps can be lost; the specification lists this under its
  known limitations.

Known weaknesses: setup and hold pass with thin margins (sign-off on
taps-9: setup +0.041 ns at the slow corner, hold +0.005 ns in `scan_shift`
at the fast corner). The bench's twelve runs took 39.4 s together in one measured run
alone on the machine, and 45 s in signoff-40 beside the own checks' power
runs, against the sign-off command's aim of 40 s. After a host reset, a
write that the core executed can lose its answer with the message FIFO (12
of the 80 swept resets), which the interface allows. The tree stage can
still give a lone register a bank-column tap of its own with no tree below
it (taps-6's `g_bank[1].din_q[0]`); the eco4 stage raises any such sink
that ends beyond the skew limit with delay buffers, here nine in series.
The flow's electrical guard (the final stage, and eco5's judgement) leaves
out every pin of the pad cells, which is wider than sign-off's exemption of
the 12 board-facing pad pins: a core-side pad pin over a limit would pass
the flow and fail sign-off's electrical check. The final stage's own report
also lists 28 nets over a fanout of 8, counting antenna diodes as loads,
where sign-off, which counts diodes as capacitance and not as fanout,
passes every fanout item.

## Using it

Tools the project needs, all installed on the build machine: `signoff`
(the project's sign-off, 1.6d), Yosys with read_slang, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

    make synth             # synthesis and the cell count per unit
    make place             # floorplan, pads, macros, scan, power grid, placement
    make check-floorplan   # the placed design against its floorplan and scan targets
    make finish            # clock tree, routing, the routed ECO stages (clock, three timing passes, clock sinks, electrical limits) and the final database, which fails on a pin over a slew or capacitance limit
    make power             # idle, quarter and full-load power from the bench's activity
    make ci                # the landing checks (the test command)
    make signoff           # the whole flow, the sign-off run (recorded in runs/signoff.csv) and the own checks
    make own-checks        # the own checks alone on the final database, into build/kinsale/own_checks
    make top-metal-drc     # the kit's TopVia1 to TopMetal2 rules and an own TM2.bR pass on the final GDS, pad cell layouts in place

`make signoff` runs the sign-off command and then the own checks
(`scripts/own_checks.sh`) on the same final database, and fails where
either fails outside `signoff/pending`. The test command is `make ci`, which `.ci/run` calls. Results go to `build/`,
which each checkout may link to a cache folder. The cases in `tests/cases`
are made by `python3 model/make_cases.py`.

Documents: `doc/spec.rst` (the specification, with the floorplan and
clocking), `doc/interface.rst` (ports, registers and formats),
`doc/design_review.rst`, `doc/integration.rst`, `doc/model.rst`.

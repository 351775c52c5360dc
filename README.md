# Aqueduct-SFSCHED

SFSCHED is the subfield heating-order scheduler of a variable-shaped-beam mask
writer's shot-data ASIC. It takes charge records from the pattern decompressor
on its west side, sums them over the 1,024 subfields (32 x 32) of a deflection
field, and then orders the field: every pick takes the unwritten subfield with
the lowest predicted peak temperature, sends it east to the deflection
sequencer and heats its 5 x 5 neighbourhood. Four predictor lanes, one for
each bank of two 256x32 SRAMs, evaluate the field in 256 cycles per pick. The
block is built in IHP SG13G2 at 144 MHz in two outline revisions, a0 and b0,
from one netlist.

![Routed a0 layout](doc/layout_a0.png)

The picture shows the routed a0 layout: the eight SRAMs in two rows with
their pins facing the central band of logic, the TopMetal1 straps, and the
west, east, north and south pins. `doc/layout_b0.png` shows b0.

## Status: release 1.0

Release 1.0 is commit `63df99d`, tagged `v1.0`. From a clean checkout of it,
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` (run
signoff-5) built both revisions from the RTL and signed each off, and
`signoff run --release` (run release-2) gave SIGNOFF PASS on a0 and on b0,
30 checks passed each (`runs/release-2.rst`). Both layouts carry 26 groups
of spare cells for metal-only fixes. What is open is listed at the end of
the next section.

## Targets and results

The specification's targets and the measured figures are listed below. The
layout figures come from release-2, on the layouts that signoff-5 built,
and the others from the runs named; the runs are recorded in `runs/`.

| Item | Target | a0 | b0 | Run |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | release-2 |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.782 ns | +0.699 ns | release-2 |
| Hold slack, every mode and corner | 0 or more | +0.068 ns | +0.075 ns | release-2 |
| Clock skew, clock-pin slew | slew 150 ps | 0.136 ns, 58 ps | 0.122 ns, 62 ps | release-2 |
| Static IR drop, fed at the chip's strap crossings | 2% per rail | 0.10% | 0.08% | release-2 |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | release-2 |
| DRC, the kit's extra rules | none | 0 | 0 | drc-extra-2 |
| Antenna diode at each read input pin | one a pin | 61 of 61 | 61 of 61 | signoff-5, floorplan check |
| Spare cells | about 1% of the logic cells | 26 groups, 416 cells, every register within 297 um | 26 groups, within 273 um | signoff-5, floorplan check |
| Utilization (cells and macros over the core, spares left out) | 50% a0, 55% b0 | 49.6% | 54.5% | signoff-5, floorplan check |
| Outline, die | about 1.7:1, a0 die at most 2,707,000 um2 | 2,124.96 x 1,273.86 um (core 1.697:1) | 2,124.96 x 1,160.46 um | release-2 |
| West, east and south pins | equal in a0 and b0 | 125 pins agree, routed | | compare_pins, signoff-5 |
| Placed cells | 40,839 a0 and 40,538 b0 (the measured plan of signoff-4), at most 62,000 | 41,707 with 416 spares | 41,350 with 416 spares | release-2 |
| Power, workload run | | 64.8 mW | 65.3 mW | release-2 |
| Pick interval within a field | at most 300 cycles | 287 | | bench workload, release-2 |
| Field end to first pick | at most 300 cycles | 279 | | bench workload, release-2 |
| Full 1,024-subfield field | about 2.1 ms | 294,166 cycles, 2.043 ms | | bench full_field, signoff-5 |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | release-2 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | | release-2 |
| Scan | full scan, eight chains | 9,059 flops in 6 x 1,266 and 732 + 731, flushed on both routed netlists; 52 spare flops outside | | signoff-5 |
| Hand-off views | usable by the chip | LEF, Liberty at three corners and SDC checked against the layout | | views-2 |

The size is settled at four lanes. The plan's 31,000 placed cells were an
estimate, and the specification's planned size is now the measured one of
signoff-4, 40,839 cells in a0 and 40,538 in b0, with the spares counted
apart. Four lanes, one for each bank, are what the function describes and
what holds the 300-cycle bounds. Two lanes would take up to 560 cycles a
pick and about 4 ms a field (`runs/lanes.rst`, SFSCHED design
specification, sections 1 and 12). Most of the repair buffers and inverters
build the fanout trees that the kit's limit of eight loads needs
(`runs/repair-1.rst`). The closure history of both revisions is in
`doc/closure.rst`.

The sign-off runs leave out the kit's extra DRC rules, as a release run does
above 10,000 cells (`signoff/sfsched.toml`, section Decks), because they
take about two hours a revision. `make drc-extra REV=a0` runs them alone.
On the release 1.0 layouts they found no marker (drc-extra-2,
`runs/drc-extra.rst`). The density rules were not run,
because the layout has no metal fill. The IR drop assumes chip straps on
TopMetal2 every 200 um per net (`scripts/power_sources.py`).

The RTL was frozen at commit `abbac22` and has changed once since, at
`65a8061`, where the reset synchronizer's test bypass became the kit's mux
cell, so that synthesis can't rebuild it into logic that glitches. The
outline is frozen in `flow/outline.tcl`.

Open:
- Mutants 98 and 99 survive the testbench and stayed undecided in a
  sequential equivalence check, an induction and a bounded search that
  reached about 300 cycles, short of one scan and update pass. Mutant 113
  was proved equivalent. Survivors 12 and 14 concern timing that the
  interface leaves free, and 30, 105, 106 and 109 are new in the draw of
  release 1.0, with reasons but no proofs (`runs/mutants.rst`).
- The density rules were never run, because the block has no fill
  (integration notes, section 8).
- The spare cells were not exercised by a trial fix.
- The hand-off SPEF at the slow and fast corners is the nominal extraction
  with scaled capacitance, an estimate (integration notes, section 8).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, then the flow
from RTL through placement for a0 and b0 with its constraint checks, the
equivalence check, the early sign-off run, the floorplan check and the pin
comparison, the placed fault cases of the floorplan check, and closes with
a count of passed and failed steps.

| Target | What it does |
|---|---|
| `make signoff` | both revisions from RTL to GDS, the sign-off command on each, and the project's own checks |
| `make layout REV=a0` | one revision to GDS (`synth`, `floorplan`, `place`, `cts`, `route`, `gds` step by step) |
| `make bench`, `make bench-verilator` | every testbench run |
| `make bench-long` | the full-field run |
| `make scan-shift`, `make four-state` | scan flush and unknown-output checks |
| `make cases-check` | the case files against the reference model |
| `make power-sources` | renews the sign-off feed points from the final DEFs |
| `make views-handoff REV=a0` | hand-off views of a revision in `build/views/REV`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make views-check REV=a0` | the hand-off LEF, Liberty and SDC of a revision against its routed layout |
| `make spare-table` | the integration notes' spare-group table against the final DEFs |
| `make count-cells REV=a0` | placed cells of the final layout by kind |
| `make drc-extra REV=a0` | the kit's extra DRC rules alone, about two hours |
| `make mutant-proofs` | the equivalence and bounded proofs of the mutant survivors, about three hours |

The tools that run each step, and their versions, are given in
`tools/README.rst`. The sign-off command `signoff` (configured in
`signoff/sfsched.toml`) is needed for the project's sign-off. `build/` holds
every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface and design specifications, review table, integration notes, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, case files, scan shift and four-state checks |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and stage settings |
| `signoff/` | sign-off configuration, locked limits and feed points |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific make includes, synthesis script and notes |

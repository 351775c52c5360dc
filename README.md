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

## Targets and results

The specification's targets and the measured figures are listed below. The
layout figures come from the whole sign-off run signoff-4 (`make signoff
SIGNOFF_FLAGS=--record`) at commit `d1565ca`, the others from the runs named;
the runs are recorded in `runs/`.

| Item | Target | a0 | b0 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | signoff-4 |
| Release sign-off (`--release`) | SIGNOFF PASS | PASS | PASS | release-1 |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.725 ns | +0.700 ns | signoff-4 |
| Hold slack, every mode and corner | 0 or more | +0.045 ns | +0.039 ns | signoff-4 |
| Clock skew, clock-pin slew | slew 150 ps | 0.150 ns, 54 ps | 0.161 ns, 59 ps | signoff-4 |
| Static IR drop, fed at the chip's strap crossings | 2% per rail | 0.11% | 0.08% | signoff-4 |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | signoff-4 |
| DRC, the kit's extra rules | none | 0 | 0 | drc-extra |
| Antenna diode at each read input pin | one a pin | 61 of 61 | 61 of 61 | signoff-4, floorplan check |
| Utilization (cells and macros over the core) | 50% a0, 55% b0 | 49.5% | 54.4% | signoff-4 |
| Outline, die | about 1.7:1 | 2,124.96 x 1,273.86 um (core 1.697:1) | 2,124.96 x 1,160.46 um | signoff-4 |
| West, east and south pins | equal in a0 and b0 | 125 pins agree, routed | | compare_pins |
| Placed cells | about 31,000, at most 62,000 | 40,839 | 40,538 | signoff-4 |
| Power, workload run | | 64.8 mW | 64.7 mW | signoff-4 |
| Pick interval within a field | at most 300 cycles | 287 | | bench workload |
| Field end to first pick | at most 300 cycles | 279 | | bench workload |
| Full 1,024-subfield field | about 2.1 ms | 294,166 cycles, 2.043 ms | | bench full_field, signoff-4 |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | mutants-2 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | | mutants-2 |
| Scan | full scan, eight chains | 9,059 flops in 6 x 1,266 and 732 + 731, flushed on both routed netlists | | scan_shift |

The routed a0 of signoff-2 had 870,848 um2 of cells and 395,908 um2 of
macros. At 50% utilization and 1.7:1 they gave a core of 2,075 x 1,221 um
and a die of 2,116 x 1,266 um with the flow's margins of 20.16 and 22.68 um. The frozen
outline (core 2,084.64 x 1,228.50 um) lies within 1% of that, at 49.5%.

The sign-off runs leave out the kit's extra DRC rules, as a release run does
above 10,000 cells (`signoff/sfsched.toml`, section Decks), because they
take about two hours a revision. `make drc-extra REV=a0` runs them alone.
On the final a0 and b0 layouts they found no marker (`runs/drc-extra.rst`). The
density rules were not run, because the layout has no metal fill. The IR
drop assumes chip straps on TopMetal2 every 200 um per net
(`scripts/power_sources.py`).

## Status

The RTL is frozen at commit `abbac22`, and the outline is frozen with it
(`flow/outline.tcl`). From here an RTL change needs a reason from a report,
a review or a failing test.

Closed: the interface and design specifications, the review table, the
reference model, the full RTL, the testbench with twelve runs and the long
full-field run, the constraints of the func, shift and capture modes, the
flow from RTL to GDS for both revisions with scan, clock tree, routing, the
power grid and an antenna diode at each read input pin, the project's own
checks (floorplan, utilization and port diodes, pin comparison, scan flush,
four-state run), the hand-off views, and CI. The cases of the second design
review are answered in the SFSCHED design review, section 3 (S1 to S3).

Open:
- The lane count stays at four although two lanes would come nearer the
  planned 31,000 cells, because the locked pick-interval goals of 300 cycles
  hold only with four lanes (`runs/lanes.rst`). The placed count is 40,839,
  32% over the plan's estimate.
- Hold slack at the fast corner is 45 ps in a0 and 39 ps in b0, at the SRAM
  inputs; an ECO that touches those nets has little room.
- The density rules have not been run, because the block has no fill
  (integration notes, section 8). The kit's extra DRC rules passed on
  both revisions in runs of their own, outside the whole sign-off.
- Five mutants survive the testbench. Each is believed invisible at the
  ports, but none was proved so (`runs/mutants.rst`).
- The floorplan check's rule on signal-wire layers has no fault case of its
  own: its fault cases cover the macro rows, the scan chains and the port
  diodes. Until signoff-3 that rule stopped with a Tcl error on every
  routed layout, which the make target's output filter hid
  (`runs/signoff-3.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, then the flow
from RTL through placement for a0 and b0 with its constraint checks, the
equivalence check, the early sign-off run, the floorplan check and the pin
comparison, and closes with a count of passed and failed steps.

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

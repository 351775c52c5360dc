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

![Placed a0 layout](doc/placed_a0.png)

The picture shows the placed a0 layout (run place-1): the eight SRAMs in two
rows with their pins facing the central band of logic, the TopMetal1 straps,
and the west, east, north and south pins.

## Targets and results

The specification's targets and the figures measured so far are listed below.
Each figure names the run that made it; the runs are recorded in `runs/`.
Figures come from commit `67b80d1` (RTL, bench and flow through placement)
unless a row says otherwise. The design is **not signed off**: no whole
sign-off run of the committed flow has completed yet.

| Item | Target | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 144 MHz (6.944 ns) | WNS +0.507 ns placed a0, +0.580 ns placed b0 | place-1 |
| Pick interval within a field | at most 300 cycles | 287 cycles | bench workload |
| Field end to first pick | at most 300 cycles | 279 cycles | bench workload |
| Full 1,024-subfield field | about 2.1 ms | 294,166 cycles, 2.043 ms | bench full_field |
| Outline | about 1.7:1, 50% (a0), 55% (b0) | core 2,084.64 x 1,228.50 um (1.697:1), 48.5% placed a0; b0 53.3% | place-1 |
| Pins | west, east, south equal in a0 and b0 | 125 pins agree | compare_pins in CI |
| Size | about 31,000 cells, at most 62,000 | 34,107 synthesized, 38,493 placed | synth-2, ties-1 |
| Bench on RTL | every run passes | 11 of 11 | CI |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | CI |
| Scan | full scan, eight chains | 9,059 scan flops in 6 x 1,266 and 732 + 731, flushed | scan_shift |
| Equivalence | placed netlist equal to the RTL | proved | CI |
| Static IR drop | 2% per rail | not yet judged on the committed flow | |
| DRC, LVS | clean, no waiver | not yet judged on the committed flow | |

## Status

Closed: the interface specification and design specification, the reference
model and case generator, the full RTL, the testbench with eleven runs and the
long full-field run, the constraints for the func, shift and capture modes,
the flow through placement on the designed floorplan with scan, the
equivalence and early sign-off checks, the floorplan and pin checks, and CI.

Open:
- The lane count stays at four although two lanes would come nearer the
  planned 31,000 cells, because the locked pick-interval goals of 300 cycles
  hold only with four lanes (`runs/lanes.rst`).
- Clock tree, routing, GDS and the whole sign-off of both revisions, the RTL
  freeze and coverage in CI.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, then the flow from RTL
through placement for a0 and b0 with its constraint checks, the equivalence
check, the early sign-off run, the floorplan check and the pin comparison,
and closes with a count of passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | layout steps, `REV=a0` or `REV=b0` |
| `make bench`, `make bench-verilator` | every testbench run |
| `make bench-long` | the full-field run |
| `make scan-shift`, `make four-state` | scan flush and unknown-output checks |
| `make cases-check` | the case files against the reference model |

The tools that run each step, and their versions, are given in
`tools/README.rst`. The sign-off command `signoff` (configured in
`signoff/sfsched.toml`) is needed for the project's sign-off; `build/` holds
every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface and design specifications, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, case files, scan shift and four-state checks |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement and stage settings |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | tool-specific make includes, synthesis script and notes |

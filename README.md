# Aqueduct-SFSCHED

SFSCHED is the subfield heating-order scheduler of a variable-shaped-beam
mask writer's shot-data ASIC. It sums the charge records of a deflection
field over its 1,024 subfields and then orders the field. Every pick takes
the unwritten subfield with the lowest predicted peak temperature, sends it
to the deflection sequencer and heats its 5 x 5 neighbourhood. Four
predictor lanes, one for each bank of two 256x32 SRAMs, evaluate the field
in 256 cycles per pick. The block is laid out in IHP SG13G2 at 144 MHz in
two outline revisions, a0 and b0, and the later releases add a change in
the metal layers, a 166.7 MHz fast grade, clock gating, a compact outline,
c0, and a candidate map that skips the SRAM reads of subfields already
ordered.

<img src="doc/layout_field_power_a0.png" width="360" alt="Routed a0 layout of release 1.5, with the eight bank SRAMs in two rows, the candidate map in the band and the logic around it">

## Releases

Each release is signed off when the sign-off command gives SIGNOFF PASS on
the release bars. The releases, the runs that signed them off and the
commit at which their figures were recorded are listed below. Their targets,
results and open items are given in full in the
[SFSCHED releases datasheet](doc/releases.rst), one section a release.

| Release | Layouts | Verdict | Signed off by | Commit of the figures | Datasheet |
|---|---|---|---|---|---|
| 1.0, base at 144 MHz | a0, b0 | SIGNOFF PASS | signoff-5, release-2 | `63df99d` | section 2 |
| 1.1, clip flag in the metal layers | a1, b1 | SIGNOFF PASS | eco-1, release-3 | `17b96c6` | section 3 |
| 1.2, fast grade at 166.7 MHz | fast a0, fast b0 | SIGNOFF PASS | signoff-7, release-4 | `bd15837` | section 4 |
| 1.3, low power | a0, b0 with clock gates | SIGNOFF PASS | lp-1, release-5 | `b9660f4` (a0), `ef1d08e` (b0) | section 5 |
| 1.4, compact outline | c0 | SIGNOFF PASS | compact-1, release-6 | `457d138` | section 6 |
| 1.5, full-field power | a0, b0 with the candidate map | SIGNOFF PASS | fp-1, release-7 | `72205a2` | section 7 |

Releases 1.0 to 1.5 are signed off, and what stays open in them is listed
under Open items below. The figures in this README are those of the commits
in the table. signoff-11 built every release again from the RTL in parts
from clean clones of `4800153` and `00012bc` (releases 1.0 to 1.2 and 1.4,
release 1.3, release 1.5). Every final DEF equals the working tree's,
`runs/signoff.csv` came out unchanged, and every sign-off run and own check
that the parts reached passed, the sign-off runs of all 11 layouts among them (signoff-11).

## Targets and results

The specification's targets are compared below with the measured figures
of release 1.0 (a0 and b0) and of the newest release, 1.5 (a0 and b0).
Release 1.0's figures come from release-2 on the layouts of signoff-5, with
utilization and the full field from signoff-5 and the kit's extra DRC rules
from drc-extra-2. Release 1.5's come from fp-1, with the release bars from
release-7 and the workload from `make workload-power` on fp-1's layouts.
The bench, coverage and mutant figures hold for both revisions of a
release, which share one netlist. Release 1.4's c0 is given in the
datasheet, section 6.2.

| Item | Target | 1.0 a0 | 1.0 b0 | 1.5 a0 | 1.5 b0 |
|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS, 30 checks | PASS, 30 checks |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.782 ns | +0.699 ns | +0.851 ns | +0.882 ns |
| Hold slack, every mode and corner | 0 or more | +0.068 ns | +0.075 ns | +0.039 ns | +0.058 ns |
| Clock skew, clock-pin slew | slew 150 ps | 0.136 ns, 58 ps | 0.122 ns, 62 ps | 0.156 ns, 61 ps | 0.175 ns, 61 ps |
| Static IR drop | 2% per rail | 0.10% (workload) | 0.08% (workload) | 0.084% (full field) | 0.090% (full field) |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| DRC, the kit's extra rules | none | 0 | 0 | not run to its end | not run |
| Die | a0 at most 2,707,000 um2 | 2,124.96 x 1,273.86 um | 2,124.96 x 1,160.46 um | as 1.0 | as 1.0 |
| Utilization, spares apart | 50% a0, 55% b0 | 49.6% | 54.5% | 50.2% routed | 55.9% routed |
| Placed cells | at most 62,000 | 41,707 | 41,350 | 40,784 | 42,650 |
| Power, full-field run | at most 55.0 mW from release 1.5 | | | 45.43 mW | 45.60 mW |
| Power, workload run | at most 55.0 mW from release 1.3, 44.1 mW in 1.5 | 64.8 mW | 65.3 mW | 17.66 mW | 17.79 mW |
| Pick interval, field end to first pick | at most 300 cycles | 287, 279 | | 287, 279 | |
| Full 1,024-subfield field | about 2.1 ms | 2.043 ms | | 2.043 ms | |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | 98.8%, 98.0% | |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | | 29 of 30, 16 of 20 | |

## Open items

- The density rules were never run, because the block has no fill. The kit's extra DRC rules found no marker on the layouts of releases 1.0 to 1.4, and their run on release 1.5 was stopped before its end to free memory (datasheet, sections 2.3 to 7.3).
- Mutants 98 and 99 of release 1.0 stay undecided, and six more survivors are explained but not proved (datasheet, sections 2.3 and 3.3).
- The hand-off SPEF corners are sign-off's scaled nominal extraction (datasheet, section 2.3).
- Release 1.1 leaves the clip flags unscanned, and the fast grade's bit 25 clip leg has no scan pattern (datasheet, sections 3.3 and 4.3).
- In fast a0 one capture register lies 487.8 um from its SRAM pin, and one SRAM clock pin 505 um from its tree driver (datasheet, section 4.3).
- The sign-off mutant draw counts mutant 92 a survivor in releases 1.3 and 1.4 (datasheet, sections 5.3 and 6.3).
- Release 1.3 is judged by sign-off's power, which the flow's own report read 11.5 mW lower on release 1.1, and findings L1 and L2 were declined (datasheet, section 5.3).
- The reason for c0's low static drop was read without a drop map, and review findings C3 and C5 are left open (datasheet, section 6.3).
- The clock gates that the tree builder moves are held to 200 um in c0 alone, and release 1.5 holds its gates in place (datasheet, section 6.3).
- Release 1.5's draw leaves survivor 15 open, counts 92, 99, 107 and 110 as survivors that its own tests or proofs settle, and review finding P8 has no test of its own (datasheet, section 7.3).

## Building and testing

- `make ci` is the test command that `.ci/run` calls. It runs the lock and design checks of every release, the bench checks of releases 1.0 to 1.3 and the own tests of releases 1.3 and 1.5, takes a0, b0, c0 and release 1.5's a0 through placement with their floorplan checks, and ends with a count of passed and failed steps (datasheet, section 8).
- `make signoff` builds releases 1.0 to 1.5 from the RTL to GDS in that order and signs off each layout with the project's own checks. Its parts can run from two clean checkouts, `make signoff-base signoff-eco signoff-fast signoff-compact` and `make signoff-low-power signoff-field-power`, the second with release 1.0's views and final DEFs copied in from the first, which its views checks read (the Makefile's note on `signoff`).
- The sign-off command `signoff` is needed for the project's sign-off, and only SIGNOFF PASS signs a layout off. Its configuration is in `signoff/`.
- The tools that run each step, and their versions, are given in `tools/README.rst`.
- The other make targets are listed in the datasheet, section 8. `build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface and design specifications, review table, integration notes, releases datasheet, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, case files, scan shift, scan capture, four-state and clock-gating checks, power monitors |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode, and the fast grade's in `constraints/fast` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and stage settings, the fast grade's in `flow/fast`, release 1.3's in `flow/low_power`, release 1.4's in `flow/compact` and release 1.5's in `flow/field_power` |
| `signoff/` | sign-off configuration, locked limits and feed points |
| `runs/` | table of runs and records of the runs that decided something |
| `low_power/` | release 1.3's patch on release 1.1's RTL |
| `field_power/` | release 1.5's patch on release 1.3's RTL |
| `tools/` | tool-specific make includes, synthesis script and notes |

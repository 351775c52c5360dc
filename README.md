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

Each release is signed off when the sign-off command gives SIGNOFF PASS.
The layouts of every release were built from its RTL and signed off in
signoff-12, in parts from clean clones of `7424f17`, `cc12de6` and, for
release 1.1, `7fdc2c8`, whose inputs for the other releases are the same.
Their targets, results and open items are given in full in the [SFSCHED
releases datasheet](doc/releases.rst), one section a release.

| Release | Layouts | Verdict | Signed off by | Commit of the figures | Datasheet |
|---|---|---|---|---|---|
| 1.0, base at 144 MHz | a0, b0 | SIGNOFF PASS, release bars PASS | signoff-12, release-8 | `5daa37f` | section 2 |
| 1.1, clip flag in the metal layers | a1, b1 | SIGNOFF PASS | signoff-12 | `5daa37f` | section 3 |
| 1.2, fast grade at 166.7 MHz | fast a0, fast b0 | SIGNOFF PASS | signoff-12 | `5daa37f` | section 4 |
| 1.3, low power | a0, b0 with clock gates | SIGNOFF PASS, release bars PASS | signoff-12, release-8 | `5daa37f` | section 5 |
| 1.4, compact outline | c0 | SIGNOFF PASS | signoff-12 | `5daa37f` | section 6 |
| 1.5, full-field power | a0, b0 with the candidate map | SIGNOFF PASS, release bars PASS | signoff-12, release-8 | `5daa37f` | section 7 |

Releases 1.0 to 1.5 are signed off, and what stays open in them is listed
under Open items below. The figures in this README are those of signoff-12,
whose rows of `runs/signoff.csv` were committed at `5daa37f`. Sign-off's
gate-level bench (gatesim), which also runs from every register at one,
passes on all eleven layouts.

## Targets and results

The specification's targets are compared below with the measured figures
of release 1.0 (a0 and b0) and of the newest release, 1.5 (a0 and b0), all
from signoff-12, with the workload power of release 1.5 from
`make workload-power` on its layouts. The bench, coverage and mutant
figures hold for both revisions of a release, which share one netlist.
The other releases are given in the datasheet.

| Item | Target | 1.0 a0 | 1.0 b0 | 1.5 a0 | 1.5 b0 |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.716 ns | +0.595 ns | +0.847 ns | +0.689 ns |
| Hold slack, every mode and corner | 0 or more | +0.073 ns | +0.067 ns | +0.061 ns | +0.071 ns |
| Clock skew, clock-pin slew | slew 150 ps | 0.132 ns, 60 ps | 0.142 ns, 52 ps | 0.198 ns, 62 ps | 0.134 ns, 58 ps |
| Static IR drop | 2% per rail | 0.10% (workload) | 0.08% (workload) | 0.079% (full field) | 0.075% (full field) |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| DRC, the kit's extra rules | none | not run on these layouts | not run | not run | not run |
| Die | a0 at most 2,707,000 um2 | 2,124.96 x 1,273.86 um | 2,124.96 x 1,160.46 um | as 1.0 | as 1.0 |
| Utilization, spares apart (floorplan check) | 50% a0, 55% b0 | 49.3% | 54.5% | 50.9% routed | 55.3% routed |
| Placed cells (sign-off's figure) | at most 62,000 | 40,923 | 41,169 | 43,001 | 40,841 |
| Power, full-field run | at most 55.0 mW from release 1.5 | | | 45.84 mW | 45.65 mW |
| Power, workload run | at most 55.0 mW from release 1.3, 44.1 mW in 1.5 | 64.85 mW | 65.34 mW | 17.99 mW | 17.95 mW |
| Pick interval, field end to first pick | at most 300 cycles | 287, 279 | | 287, 279 | |
| Full 1,024-subfield field | about 2.1 ms | 2.043 ms | | 2.043 ms | |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | 98.8%, 98.1% | |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | | 29 of 30, 16 of 20 | |
| Ports at power-up, every bench run from every register at one | no transfer while `core_rst_n` is low | 12 of 12 pass | | 12 of 12 pass | |

## Open items

- The kit's extra DRC rules were not run on the layouts of signoff-12; the drc-extra record holds their runs on earlier layouts of releases 1.0 to 1.4 (datasheet, sections 2.3 to 7.3). The density rules were never run, because the block has no fill.
- The release-bar runs (`signoff run --release`, which adds the comparison with the recorded figures) were run on the layouts of releases 1.0, 1.3 and 1.5 (release-8), and not on those of releases 1.1, 1.2 and 1.4, which rest on their sign-off runs in signoff-12.
- Release 1.0's draw leaves mutants 99 and 100 undecided, and six more survivors are explained but not proved. The proofs of the mutant survivors ran on the RTL of an earlier commit and were not run on the present RTL (datasheet, sections 2.3 and 3.3, and the mutants record, section 7).
- The hand-off SPEF corners are sign-off's scaled nominal extraction (datasheet, section 2.3).
- Release 1.1 leaves the clip flags unscanned, and the fast grade's bit 25 clip leg has no scan pattern (datasheet, sections 3.3 and 4.3).
- The fast grade's SRAM clock advance left fast b0's bank 3 charge RAM 0.109 ns short of its margin for the repair to close, and three of fast b0's capture registers lie over 150 um from their SRAM read pins, up to 727.6 um, which the grade's floorplan check reports and does not hold (datasheet, section 4.3).
- The sign-off mutant draw counts a survivor that only the clock-gating test catches (mutant 93) in releases 1.3, 1.4 and 1.5 (datasheet, sections 5.3 to 7.3).
- Release 1.3 is judged by sign-off's power, which the flow's own report read 11.5 mW lower on the release 1.1 layouts of power-1, and findings L1 and L2 were declined (datasheet, section 5.3).
- The reason for c0's low static drop was read without a drop map, and review findings C3 and C5 are left open (datasheet, section 6.3).
- The clock gates that the tree builder moves are held to 200 um in c0 alone, and release 1.5 holds its gates in place (datasheet, section 6.3).
- `make signoff` was not run as one command on the present sources: signoff-12 ran it in parts, some steps one by one after a stop, and the commits after `7fdc2c8` change the comments of release 1.1's tap tables and add their generator, `eco/find_taps.py`, put release 1.1's stage back into the Makefile's `signoff` list, share the DEF reader of the spare-table check with that generator (`5b2823c`, after which both tap tables come out byte for byte and the five spare tables still match their layouts), and change records and documents. The stage that reads the tap tables was run again at `97e9ca6` and gave the same final DEFs (signoff-12 record).
- Release 1.5's draw leaves survivor 15 open, counts 93, 100, 108 and 111 as survivors that its own tests or proofs settle, and review finding P8 has no test of its own. Its a0 has 1,722 hold buffers, against 501 in a build of the same a0 from the RTL of `817cc15` with the same flow, and 2% more cell area than that build; the cause was not traced (datasheet, section 7.3).

## Building and testing

- `make ci` is the test command that `.ci/run` calls. It runs the lock and design checks of every release, the bench checks of releases 1.0 to 1.3 and the own tests of releases 1.3 and 1.5, takes a0, b0, c0 and release 1.5's a0 through placement with their floorplan checks, and ends with a count of passed and failed steps (datasheet, section 8).
- `make signoff` builds releases 1.0 to 1.5 from the RTL to GDS in that order and signs off each layout with the project's own checks. Its parts can run from two clean checkouts, `make signoff-base signoff-eco signoff-fast signoff-compact` and `make signoff-low-power signoff-field-power`, the second with release 1.0's views and final DEFs copied in from the first, which its pins and views checks read (the Makefile's note on `signoff`).
- `make bench-ones` (and `eco-`, `low-power-` and `field-power-bench-ones`) runs every bench run of a release's RTL from every register at one, the power-up case of the ports.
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

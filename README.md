# Aqueduct-SFSCHED

SFSCHED is the subfield heating-order scheduler of a variable-shaped-beam mask
writer's shot-data ASIC. It takes charge records from the pattern decompressor
on its west side, sums them over the 1,024 subfields (32 x 32) of a deflection
field, and then orders the field: every pick takes the unwritten subfield with
the lowest predicted peak temperature, sends it east to the deflection
sequencer and heats its 5 x 5 neighbourhood. Four predictor lanes, one for
each bank of two 256x32 SRAMs, evaluate the field in 256 cycles per pick. The
block is built in IHP SG13G2 at 144 MHz in two outline revisions, a0 and b0,
from one netlist, as a 166.7 MHz fast grade in the same two outlines, as a
clock-gated low-power release in both, and in a compact outline, c0.

![Routed a0 layout](doc/layout_a0.png)

The picture shows the routed a0 layout: the eight SRAMs in two rows with
their pins facing the central band of logic, the TopMetal1 straps, and the
west, east, north and south pins. `doc/layout_b0.png` shows b0,
`doc/layout_fast_a0.png` and `doc/layout_fast_b0.png` the fast grade,
`doc/layout_low_power_a0.png` and `doc/layout_low_power_b0.png` release 1.3,
and `doc/layout_c0.png` (routed) and `doc/placed_c0.png` (placed) release
1.4 in the compact outline.

## Status: release 1.4, the compact outline

Release 1.4 is release 1.3, its function, clock gates and power included,
laid out in the compact outline c0 that a chip with a narrower strip gives
the block: a0's width of 2,124.96 um and at most 941.19 um of height, so a
die of at most 2,000,000 um2 (`signoff/sfsched_compact.limits.toml`).
c0's die is 2,124.96 x 937.44 um, 1,992,023 um2, 26% below a0, at 68.1%
utilization against a0's 50% (SFSCHED design specification, section 16).
The RTL, design description and constraints are release 1.3's, unchanged;
the layout runs release 1.3's flow in `build/compact/flow` with the settings
of `flow/compact`, and is signed off with `signoff/sfsched_compact.toml`
(name `sfsched-compact-$rev`, rev c0).

One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of `ebf169d`
with an empty `build/` (signoff-10, `runs/signoff-10.rst`) built releases
1.0 to 1.4 from the RTL, gave SIGNOFF PASS on all nine layouts, passed
every own check and exited 0 in 3 h 44 min. It rewrote `runs/signoff.csv`
without a change, and its nine final DEFs equal the working tree's byte
for byte, so every figure in the README's tables came out again as
recorded. The commits after `ebf169d` change records and documents, and
one (`4a7bd2a`) merges repeated code in the floorplan check, the density
map and the pin table. Their outputs came out byte for byte as before
where they were run again: the pin tables of a0 with b0 and with c0, the
floorplan check on c0 and on release 1.3's a0, and c0's density map. The
whole `make signoff` was not run again after it.

The first layout (compact-1, `runs/compact-1.rst`) gave SIGNOFF PASS, 29
checks passed, with its row recorded at `457d138`, and passed every own
check. `signoff run --release` on it (release-6, `runs/release-6.rst`)
then gave SIGNOFF PASS, 30 checks passed, with the record check at 17 of
17. The plan was reviewed before the layout was taken (design review,
section 8). The figures of release 1.4 below come from compact-1 unless
another run is named, and the open items are listed at the end of its
table.

## Release 1.3, the low-power release

Release 1.3 cuts the power of the workload run from 64.8 mW (a1) and
65.3 mW (b1) to 44.1 mW in both outlines at 144 MHz, against the
specification's limit of 55.0 mW (`signoff/sfsched_low_power.limits.toml`),
with release 1.1's function and every other target unchanged. Its RTL is
release 1.1's with the clock-gating patch `low_power/rtl.patch` applied to
a copy in `build/low_power/src`: 32 gates through the `clock_gate` wrapper
move 3,602 of the 9,063 registers off the free clock, each enabled by its
registers' own load condition (SFSCHED design specification, section 15).
Its layouts keep the outline, every pin, the macro positions, the spare
groups and the power grid of release 1.0's a0 and b0, and are signed off
with `signoff/sfsched_low_power.toml` (name `sfsched-low-power-$rev`).

The first layouts (lp-1, `runs/lp-1.rst`) gave SIGNOFF PASS on a0 at
`b9660f4` and on b0 at `ef1d08e`, 29 checks passed each, and passed every
own check. `signoff run --release` on both (release-5) then gave SIGNOFF PASS, 30
checks passed each, with the record check at 17 of 17
(`runs/release-5.rst`). The figures of release 1.3 below come from
lp-1 unless another run is named. One `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of `169b4f1` with an empty `build/` (signoff-9,
`runs/signoff-9.rst`) then built releases 1.0, 1.1, 1.2 and 1.3 from the
RTL, gave SIGNOFF PASS on all eight layouts, passed every own check and
exited 0 in 3 h 46 min. It rewrote `runs/signoff.csv` without a change,
so every sign-off figure in the tables below came out again as recorded,
and its eight final DEFs equal the working tree's byte for byte.

## Release 1.2, the fast grade

Release 1.2 is a fast grade of release 1.1: the same function, the
`clipped` bit of the end word included, with `core_clk` at 6.0 ns
(166.7 MHz) in the functional mode. It is release 1.1's RTL unchanged,
synthesized and laid out as a whole, and its layouts, fast a0 and fast b0,
keep the outline and every pin of release 1.0's a0 and b0, so that a chip
can swap them. The SRAM clocks are advanced along their own tree branches
by what each read path needs (SFSCHED design specification, section 14),
and the repairs use sign-off's corner wire capacitance (`runs/fast-4.rst`).

From a clean checkout of `bd15837` with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--record` (run signoff-7, `runs/signoff-7.rst`)
built release 1.0, then release 1.1, then the fast grade, gave SIGNOFF PASS
on a0, b0, a1, b1, fast a0 and fast b0, passed every own check and ended
with exit status 0 in 141 minutes. The `runs/signoff.csv` that it wrote
holds every earlier row unchanged and adds the grade's. `signoff run
--release` on the grade's layouts of that run (release-4) then gave
SIGNOFF PASS on fast a0 and on fast b0, 29 checks passed each, with the
record check at 17 of 17 (`runs/release-4.rst`). Every figure of releases
1.0 to 1.2 in this README comes from `bd15837` or the earlier commits named. The commits
after it change records and documents, and one tidies
`flow/fast/corner_rc.tcl` (`c3c1acb`), after which both grade layouts were
rebuilt to the same final DEFs as signoff-7. signoff-9, one `make signoff`
from a fresh clone of `169b4f1`, rebuilt releases 1.0 to 1.3 with the
recorded sign-off figures and final DEFs equal to the working tree's. What is open is listed at the end of the
fast grade's table.

Release 1.1 adds the `clipped` bit to the end word (SFSCHED interface
specification, section 3.2) as a change in the metal layers alone, made on
the spare cells of the routed release 1.0 layouts: a1 from a0 and b1 from
b0. eco-1 and release-3 at `17b96c6` signed it off (`runs/eco-1.rst`), and
signoff-6 and signoff-7 reproduced it from clean checkouts.

Release 1.0 is commit `63df99d` and stays buildable: `make signoff` builds
and signs off release 1.0 first, then release 1.1, then the fast grade, then
release 1.3, then release 1.4. From a clean checkout
of `63df99d` with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`
(signoff-5) and `signoff run --release` (release-2) gave SIGNOFF PASS on a0
and b0, 30 checks passed each (`runs/release-2.rst`). A later clean
checkout of `a038e1f` gave the same figures from `make signoff` in 57
minutes.

## Targets and results

The specification's targets and the measured figures are listed below. For
a0 and b0 (release 1.0) the layout figures come from release-2, on the
layouts that signoff-5 built, and the others from the runs named. For a1
and b1 (release 1.1) every figure comes from eco-1 unless another run is
named. The runs are recorded in `runs/`.

| Item | Target | a0 | b0 | Run | a1 | b1 | Run, release 1.1 |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | release-2 | PASS | PASS | release-3 |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.782 ns | +0.699 ns | release-2 | +0.619 ns | +0.704 ns | eco-1 |
| Hold slack, every mode and corner | 0 or more | +0.068 ns | +0.075 ns | release-2 | +0.068 ns | +0.075 ns | eco-1 |
| Clock skew, clock-pin slew | slew 150 ps | 0.136 ns, 58 ps | 0.122 ns, 62 ps | release-2 | 0.136 ns, 58 ps | 0.122 ns, 62 ps | eco-1 |
| Static IR drop, fed at the chip's strap crossings | 2% per rail | 0.10% | 0.08% | release-2 | 0.10% | 0.08% | eco-1 |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | release-2 | 0, clean, 0, 0 | 0, clean, 0, 0 | eco-1 |
| DRC, the kit's extra rules | none | 0 | 0 | drc-extra-2 | 0 | 0 | drc-extra-3 |
| Antenna diode at each read input pin | one a pin | 61 of 61 | 61 of 61 | signoff-5, floorplan check | 61 of 61 | 61 of 61 | floorplan check |
| Spare cells | about 1% of the logic cells | 26 groups, 416 cells, every register within 297 um | 26 groups, within 273 um | signoff-5, floorplan check | 23 used in 6 groups, 393 left | the same 23 used | eco-1, floorplan check |
| Utilization (cells and macros over the core, spares left out) | 50% a0, 55% b0 | 49.6% | 54.5% | signoff-5, floorplan check | 49.6% | 54.5% | floorplan check |
| Outline, die | about 1.7:1, a0 die at most 2,707,000 um2 | 2,124.96 x 1,273.86 um (core 1.697:1) | 2,124.96 x 1,160.46 um | release-2 | as a0 | as b0 | frozen check |
| West, east and south pins | equal in a0 and b0 | 125 pins agree, routed | | compare_pins, signoff-5 | 125 pins agree with b1; every pin as in a0 | every pin as in b0 | eco-pins |
| Placed cells | 40,839 a0 and 40,538 b0 (the measured plan of signoff-4), at most 62,000 | 41,707 with 416 spares | 41,350 with 416 spares | release-2 | 41,707 (none added) | 41,350 (none added) | eco-1 |
| Power, workload run | | 64.8 mW | 65.3 mW | release-2 | 64.8 mW | 65.3 mW | eco-1 |
| Pick interval within a field | at most 300 cycles | 287 | | bench workload, release-2 | 287 |  | eco-1 |
| Field end to first pick | at most 300 cycles | 279 | | bench workload, release-2 | 279 |  | eco-1 |
| Full 1,024-subfield field | about 2.1 ms | 294,166 cycles, 2.043 ms | | bench full_field, signoff-5 | 294,166 cycles, 2.043 ms |  | full_field on the patched RTL |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | release-2 | 98.6%, 97.7% |  | eco-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | | release-2 | 27 of 30, 15 of 20 |  | eco-1 |
| Scan | full scan, eight chains | 9,059 flops in 6 x 1,266 and 732 + 731, flushed on both routed netlists; 52 spare flops outside | | signoff-5 | the chains of a0 and b0, flushed on both changed netlists; the 52 spare flops, four of them now the clip flags, outside |  | eco-1 |
| Hand-off views | usable by the chip | LEF, Liberty at three corners and SDC checked against the layout | | views-2 | LEF, Liberty at three corners and SDC checked against the layout |  | views-3 |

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
`runs/drc-extra.rst`), nor on a1 and b1 (drc-extra-3). The density rules were not run,
because the layout has no metal fill. The IR drop assumes chip straps on
TopMetal2 every 200 um per net (`scripts/power_sources.py`).

The RTL was frozen at commit `abbac22` and has changed once since, at
`65a8061`, where the reset synchronizer's test bypass became the kit's mux
cell, so that synthesis can't rebuild it into logic that glitches. The
outline is frozen in `flow/outline.tcl`. Release 1.1 leaves the RTL, the
flow and release 1.0's sign-off configuration as they are. Its RTL,
testbench and model changes are patches in `eco/`, which make applies to a
copy in `build/eco/src`, and its layout is the scripted stage
`eco/clip_flag.tcl` on the routed release 1.0 databases, signed off by
`signoff/sfsched_eco.toml` (SFSCHED design specification, section 13). The
change costs a1 0.16 ns of setup slack, most of it at the tap on bank 3's
shot carry, and leaves b1's slightly better (`runs/eco-1.rst`).

## Release 1.4 targets and results

Release 1.4's targets are release 1.3's with c0's die area in place of
a0's outline goal (`signoff/sfsched_compact.limits.toml`). Every figure
below comes from compact-1 unless another run is named.

| Item | Target | c0 | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | compact-1, signoff-10 |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS, 30 checks, record 17 of 17 | release-6 |
| Die area | at most 2,000,000 um2, a0's width | 2,124.96 x 937.44 um, 1,992,023 um2 | goals check, floorplan check |
| Outline | c0's own: at most 941.19 um tall, about 2.27:1 | 236 rows, core 2,084.64 x 892.08 um, die 2.27:1 | floorplan check |
| Utilization (floorplan check, spares apart) | about 68%, 58% to 70% | 65.8% placed, 68.1% routed | floorplan check |
| Power, workload run | at most 55.0 mW | 43.38 mW (release 1.3's a0: 44.10 mW) | compact-1 |
| Power, full-field run | reported beside the workload | 63.35 mW (release 1.3's a0: 64.14 mW) | `make full-field-power REV=compact-c0` |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.864 ns | compact-1 |
| Hold slack, every mode and corner | 0 or more | +0.083 ns | compact-1 |
| Clock skew, clock-pin slew | slew 150 ps | 0.112 ns, 63 ps | compact-1 |
| Clock gating checks, slow setup and fast hold | met at both corners | 0.982 ns, 0.341 ns or more | `clock_gates.rpt`, slack check |
| Static IR drop, workload and full field | 2% per rail | 0.075%, 0.11% | compact-1, full-field power |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | compact-1 |
| DRC, the kit's extra rules | none | 0 | drc-extra-6 |
| Signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified | pass | routing check, floorplan check |
| Pins | every port's name and side; south and north x of a0; west and east order of a0 | 22 south pins as a0, 19 north pins at a0's x, 84 west and east pins in a0's order at 12.18 um | compact-pins, views check |
| Capture registers at their `A_DOUT` pins | within 150 um | 48.5 um at most | floorplan check |
| Clock gates at their registers' centroid | within 200 um behind the tree | 151.2 um at most | floorplan check |
| Antenna diode at each read input pin | one a pin | 61 of 61 | floorplan check |
| Spare cells | 26 groups | 416 cells, every register within 260 um | floorplan check |
| Placed cells | at most 62,000 | 40,830 | compact-1 |
| Pick interval within a field | at most 300 cycles | 287 | bench, compact-1 |
| Field end to first pick | at most 300 cycles | 279 | bench, compact-1 |
| Full 1,024-subfield field | | 294,166 cycles, 2.043 ms (release 1.3's RTL) | low-power-bench-long |
| Coverage, lines and branches | 90% | 98.7%, 97.9% | compact-1 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | compact-1 |
| Scan | full scan, eight chains | 9,063 flops, 5 x 1,267 + 1,265 and 732 + 731 from c0's placement, flushed; bit 25's clip leg captured | compact-checks |
| Equivalence of the final netlist with release 1.3's RTL | proved | proved | compact-equivalence |
| Hand-off views | usable by the chip | LEF, Liberty at three corners and SDC checked, abstract pins against a0's | compact-checks |

The standard-cell area of c0 by class is given below against release
1.3's a0, which was c0's budget (`make area-classes` on the routed
layouts).

| Class | a0, release 1.3 (budget) | c0 | Change |
|---|---|---|---|
| Logic | 208,083 um2 | 207,673 um2 | -410 um2 |
| Flip-flops | 575,537 um2 | 575,537 um2 | 0 |
| Clock gates | 1,080 um2 | 1,080 um2 | 0 |
| Fanout repair buffers and inverters | 6,363 um2 | 12,256 um2 | +5,893 um2 |
| Timing repair | 31,973 um2 | 30,859 um2 | -1,114 um2 |
| Hold buffers | 21,637 um2 | 10,126 um2 | -11,511 um2 |
| Clock tree | 27,581 um2 | 25,237 um2 | -2,344 um2 |
| Spares | 6,463 um2 | 6,463 um2 | 0 |
| Taps (the kit has none) | 0 | 0 | 0 |
| Ties | 5,879 um2 | 5,719 um2 | -160 um2 |
| Port buffers | 858 um2 | 827 um2 | -31 um2 |
| Antenna diodes | 332 um2 | 338 um2 | +6 um2 |
| Total | 885,785 um2 | 876,114 um2 | -9,671 um2 (-1.1%) |

The layout closed on its first pass with the placement density target at
0.70 (`doc/closure.rst`, section 17). The placed band was at 59.6% and its
densest bin of 104 x 45 um at 80%, the trial global route had no overflow,
and the router left no violation. Sizing the cells with slack down was
priced at placement (4,520 um2, 0.12 mW of a vectorless figure, no slack
lost) and not taken, because the die is fixed by the chip's strip.

Open:
- The density rules were not run, because the block has no fill. The
  kit's extra DRC rules found no marker on c0 (drc-extra-6,
  `runs/drc-extra.rst`).
- The static drop came out below a0's (0.075% against 0.10%) where the
  plan expected about 1.5 times a0's. The worst points of both layouts lie
  where a strap runs on past its last feed, which c0's shorter straps
  shorten; this was read from the feed points and the worst points, not
  from a drop map.
- The repairs behind the tree move some clock gates off their registers'
  centroid: c0's two configuration copy gates by 127 and 151 um, and
  release 1.3's b0 ring shift gate by 392 um. c0 is held to 200 um;
  release 1.3 was signed off without the rule and is left as it is.
- Review findings: no pass or fail limit was set on the density map
  (C3), and no drop run with the feed points shifted by 100 um was made
  (C5).
- The sign-off mutant draw still counts mutant 92 a survivor. The new
  `gate_activity` clock-gating test fails on it, but the draw runs only
  the design description's bench, and an extra bench that reaches inside
  the design does not build on the draw's flattened netlist.

## Release 1.3 targets and results

Release 1.3's targets are the specification's at 144 MHz with the power
goal added (`signoff/sfsched_low_power.limits.toml`). Every figure below
comes from lp-1 unless another run is named.

| Item | Target | a0 | b0 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | lp-1 |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | release-5 |
| Power, workload run | at most 55.0 mW | 44.1 mW | 44.1 mW | lp-1 |
| Power, full-field run | reported beside the workload | 64.1 mW (a1: 75.6 mW) | 64.0 mW (b1: 76.0 mW) | `make full-field-power`, lp-1 |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.944 ns | +0.898 ns | +0.908 ns | lp-1 |
| Hold slack, every mode and corner | 0 or more | +0.069 ns | +0.064 ns | lp-1 |
| Clock skew, clock-pin slew | slew 150 ps | 0.164 ns, 61 ps | 0.123 ns, 60 ps | lp-1 |
| Clock gating checks, slow setup and fast hold | met at both corners | 1.001 ns, 0.362 ns or more | 0.996 ns, 0.324 ns or more | `clock_gates.rpt`, slack check |
| Static IR drop, workload and full field | 2% per rail | 0.10%, 0.12% | 0.07%, 0.10% | lp-1, full-field power |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | lp-1 |
| DRC, the kit's extra rules | none | 0 | 0 | drc-extra-5 |
| Signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified | pass | pass | routing check, floorplan check |
| Outline and pins | release 1.0's of the same revision | every pin as in a0 | every pin as in b0 | low-power-pins, views check |
| West, east and south pins | equal in a0 and b0 | 125 pins agree | | low-power-pins |
| Capture registers at their `A_DOUT` pins | within 150 um | 48.1 um at most | 55.4 um at most | floorplan check |
| Antenna diode at each read input pin | one a pin | 61 of 61 | 61 of 61 | floorplan check |
| Spare cells | 26 groups | 416 cells, every register within 292 um | within 277 um | floorplan check |
| Utilization (floorplan check, spares apart) | 50% a0, 55% b0 | 49.8% | 54.6% | floorplan check |
| Placed cells | at most 62,000 | 41,990 | 41,089 | lp-1 |
| Pick interval within a field | at most 300 cycles | 287 | | bench, lp-1 |
| Field end to first pick | at most 300 cycles | 279 | | bench, lp-1 |
| Full 1,024-subfield field | | 294,166 cycles, 2.043 ms | | low-power-bench-long |
| Coverage, lines and branches | 90% | 98.7%, 97.9% | | lp-1 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | | lp-1 |
| Scan | full scan, eight chains | 9,063 flops, clip flags included, 5 x 1,267 + 1,265 and 732 + 731, flushed; bit 25's clip leg captured | the same | low-power-checks |
| Equivalence of the final netlist with release 1.3's RTL | proved | proved | proved | low-power-equivalence |
| Clock-gating tests | pass | stale words, first record after clears and resets, gated clocks known from X | | low-power-tests |
| Hand-off views | usable by the chip | LEF, Liberty at three corners and SDC checked | the same | low-power-checks |

The workload's power by group before and after is given below, from
sign-off's power check on eco-1's layouts and on lp-1's.

| Group | a1 | a0, release 1.3 | b1 | b0, release 1.3 |
|---|---|---|---|---|
| Registers | 28.15 mW | 10.96 mW | 28.15 mW | 10.97 mW |
| Clock network | 10.69 mW | 7.25 mW | 11.18 mW | 7.26 mW |
| SRAM macros | 25.27 mW | 25.27 mW | 25.27 mW | 25.27 mW |
| Combinational logic | 0.68 mW | 0.61 mW | 0.68 mW | 0.58 mW |
| Total | 64.79 mW | 44.10 mW | 65.28 mW | 44.09 mW |

The release closed on its first layout (`doc/closure.rst`, section 16). The
plan was reviewed before layout (design review, section 7), and its
findings are answered there.

Open:
- The density rules were not run on release 1.3's layouts, because the
  block has no fill. The kit's extra DRC rules found no marker on them
  (drc-extra-5, `runs/drc-extra.rst`).
- Mutant 92 (the neighbour gate's enable stuck at 1) changes only power.
  The clock-gating test `gate_activity` now holds every gate's open cycles
  on the workload to the bound of the design specification's section 15.3
  and fails on it (`make low-power-tests-fault`), but the sign-off draw,
  run again on release 1.3, still counts it a survivor, because the draw
  runs only the design description's bench (28 of 30 and 15 of 20, as
  before). Survivors 14, 32, 98, 106, 109 and 111 are the kinds listed for
  release 1.0 (`runs/mutants.rst`); 98 stays under the new bounds.
- The review's findings L1 and L2 were declined: one gate per lane stage and
  a write-data gate of its own would save about 2 mW more on the workload
  and more on a full field (design review, section 7).
- The full field takes 64.1 mW, 11.5 mW below release 1.1's full field but
  about release 1.1's workload figure,
  because the lanes' gates stay open while most subfields are candidates.
  Skipping SRAM reads, priced in section 15.4 of the design specification,
  is not built.
- The flow's own power report reads 11.5 mW below sign-off's on release
  1.1's layouts, all of it in the registers' clock pins (`runs/power-1.rst`).
  A sum over the cells' Liberty tables comes nearer the flow's figure. The
  cause was not traced, and release 1.3 is judged by sign-off's higher
  figure. Both engines read the SRAMs' workload power 1.5 mW low, because
  they take the macro's read and write enables as independent (power-1), so
  release 1.3's workload power may lie near 45.6 mW, still under the goal.
  The integration notes (section 13) give the chip's budget as sign-off's
  figure with that correction, 45.6 mW on the workload and 64.3 mW on a
  full field, and say why.

## Fast grade targets and results

The fast grade's targets are the specification's with `core_clk` at
6.0 ns (`signoff/sfsched_fast.limits.toml`). Every figure below comes from
signoff-7 at `bd15837` unless another run is named.

| Item | Target | fast a0 | fast b0 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | signoff-7 |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | release-4 |
| Setup slack, every mode, slow corner, 5% OCV | 0 or more at 6.0 ns | +0.284 ns | +0.298 ns | signoff-7 |
| Hold slack, every mode and corner | 0 or more | +0.060 ns | +0.072 ns | signoff-7 |
| Clock skew, clock-pin slew | slew 150 ps | 0.148 ns, 54 ps | 0.145 ns, 54 ps | signoff-7 |
| SRAM clock advance, from the capture registers | read paths met | 0.39 to 0.77 ns | 0.39 to 0.56 ns | fast-4, `macro_clocks.rpt` |
| Static IR drop | 2% per rail | 0.12% | 0.09% | signoff-7 |
| DRC (main rules), LVS, router violations, antennas | none | 0, clean, 0, 0 | 0, clean, 0, 0 | signoff-7 |
| DRC, the kit's extra rules | none | 0 | 0 | drc-extra-4 |
| Signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified | pass | pass | routing check, floorplan check |
| Outline and pins | release 1.0's of the same revision | every pin as in a0 | every pin as in b0 | fast-pins, views check |
| West, east and south pins | equal in fast a0 and fast b0 | 125 pins agree | | fast-pins |
| Antenna diode at each read input pin | one a pin | 61 of 61 | 61 of 61 | floorplan check |
| Spare cells | 26 groups | 416 cells, every register within 295 um | within 298 um | floorplan check |
| Utilization (floorplan check, spares apart) | 50% a0, 55% b0 | 50.1% | 55.4% | floorplan check |
| Placed cells | at most 62,000 | 42,842 | 43,602 | signoff-7 |
| Power, workload run | | 75.3 mW | 75.5 mW | signoff-7 |
| Pick interval within a field | at most 300 cycles | 287 | | bench at 6.0 ns |
| Field end to first pick | at most 300 cycles | 279 | | bench at 6.0 ns |
| Full 1,024-subfield field | | 294,166 cycles, 1.765 ms | | fast-bench-long |
| Coverage, lines and branches | 90% | 98.6%, 97.7% | | signoff-7 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | | signoff-7 |
| Scan | full scan, eight chains | 9,063 flops, clip flags included, 5 x 1,267 + 1,265 and 732 + 731, flushed | the same | fast-checks |
| Equivalence of the final netlist with release 1.1's RTL | proved | proved | proved | fast-equivalence |
| Hand-off views | usable by the chip | LEF, Liberty at three corners and SDC checked | the same | fast-checks |

The grade was closed in four layouts (`doc/closure.rst`, section 15). The
first, fast-1, ran before the plan was written, and its figures were not
used by the plan.

Open:
- Mutants 98 and 99 survive the testbench and stayed undecided in a
  sequential equivalence check, an induction and a bounded search that
  reached about 300 cycles, short of one scan and update pass. Mutant 113
  was proved equivalent. Survivors 12 and 14 concern timing that the
  interface leaves free, and 30, 105, 106 and 109 are new in the draw of
  release 1.0, with reasons but no proofs (`runs/mutants.rst`). Mutant 105
  stays listed, because the macro's datasheet defines both enables high as
  a write-through (SFSCHED design specification, section 5.1). Release
  1.1's draw has the same survivors under the numbers 13, 15, 31, 98, 99,
  105, 106 and 109.
- The density rules were never run, because the block has no fill
  (integration notes, section 8). The kit's extra DRC rules found no marker
  on a1 and b1 (drc-extra-3, `runs/drc-extra.rst`) nor on fast a0 and
  fast b0 (drc-extra-4).
- The four clip flags and their 18 gates are not scanned in release 1.1,
  so no tester pattern covers them (SFSCHED design specification, section
  13.4). In the fast grade the flags are scanned, but `test_mode` still
  holds their OR off bit 25 of the end word, so that leg is covered by the
  bench and the gate-level runs and by no scan pattern (design review,
  finding F1). Release 1.3 drops the `test_mode` term, and its scan capture
  test covers the leg.
- In the signed fast a0, one capture register (`u_bank2.charge_word[12]`)
  lies 487.8 um from its `A_DOUT` pin, and every other of both grade
  layouts within 150 um, as the floorplan check measures them. The clock
  advance and repair cover that path, and the distance stands until the
  grade is laid out again (SFSCHED design specification, section 14.2;
  design review, F3). One SRAM clock pin of fast a0 ends
  505 um from its tree driver with a 0.195 ns edge at the slow corner with
  placement wires; sign-off's clock checks pass (`runs/fast-4.rst`).
- The hand-off SPEF at the slow and fast corners is sign-off's own corners,
  the nominal extraction with scaled capacitance. No corner-specific
  extraction was run, because the kit gives one set of rules (integration
  notes, section 8).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, then the flow
from RTL through placement for a0 and b0 with its constraint checks, the
equivalence check, the early sign-off run, the floorplan check and the pin
comparison, the placed fault cases of the floorplan check, then the
release 1.1 sources patched in `build/eco/src` with their lock, design and
bench checks, then the fast grade's design description with its lock,
design and bench checks at 6.0 ns, then release 1.3's sources patched in
`build/low_power/src` with their lock, design and bench checks and the
clock-gating tests, then release 1.4's lock and design checks and c0 from
release 1.3's RTL through placement with the floorplan check at c0's own
figures and its fault case on the outline, and closes with a count of
passed and failed steps.

| Target | What it does |
|---|---|
| `make signoff` | both revisions from RTL to GDS, the sign-off command on each, and the project's own checks, then release 1.1, then the fast grade, then release 1.3, then release 1.4 |
| `make signoff-compact` | release 1.4 alone: c0 from release 1.3's RTL, equivalence, sign-off, the project's own checks with their fault cases and the full-field power |
| `make compact-layout` | c0 to GDS; `make compact-stage COMPACT_STAGE=place` runs any flow target on it, `make compact-density` prints the placed density map |
| `make area-classes AREA_DEF=...` | the standard-cell area of a layout by class; `make area-classes-fault` must fail on a cell that no class takes |
| `make signoff-low-power` | release 1.3 alone: the clock-gating tests, a0 and b0 from its RTL, equivalence, sign-off, the project's own checks and the full-field power |
| `make low-power-layout LOW_POWER_REV=a0` | one release 1.3 layout to GDS; `make low-power-stage LOW_POWER_STAGE=place` runs any flow target on it |
| `make low-power-tests` | the clock-gating tests of `tests/low_power`; `make low-power-tests-fault` shows each failing on a bad input |
| `make low-power-scan-capture LOW_POWER_REV=a0` | the scan capture of bit 25's clip leg on a release 1.3 netlist, with its fault case |
| `make full-field-power REV=low-power-a0` | sign-off's power and static drop on the full-field run (a1, b1, low-power-a0, low-power-b0 or compact-c0) |
| `make power-report POWER_REV=a1` | the flow's power report of a routed release 1.1 layout, with `make power-accesses` for the SRAM accesses by kind |
| `make signoff-fast` | the fast grade alone: fast a0 and fast b0 from release 1.1's RTL, equivalence, sign-off and the project's own checks |
| `make fast-layout FAST_REV=a0` | one fast grade layout to GDS; `make fast-stage FAST_STAGE=place` runs any flow target on the grade |
| `make fast-classes FAST_REV=a0 TIMING_STAGE=5_1_grt` | failing endpoints of a grade layout by class |
| `make signoff-eco` | release 1.1 alone: a1 and b1 from the release 1.0 layouts, equivalence, sign-off and the project's own checks |
| `make eco-layout ECO_REV=a1` | the metal-only stage of release 1.1 on the routed a0 (or b0 for `b1`) |
| `make layout REV=a0` | one revision to GDS (`synth`, `floorplan`, `place`, `cts`, `route`, `gds` step by step) |
| `make bench`, `make bench-verilator` | every testbench run |
| `make bench-long` | the full-field run |
| `make low-power-bench`, `make low-power-bench-verilator` | every testbench run on release 1.3's RTL, in four and in two states; `make low-power-bench-long` runs the full field |
| `make low-power-synth` | synthesis of release 1.3's RTL into `build/low_power/synth` |
| `make low-power-scan-capture LOW_POWER_REV=a0` | scan capture of the end word on a release 1.3 final netlist, with bit 25 checked for each clip flag and for none; `make low-power-scan-capture-fault` must fail on a copy with that bit loaded from 0 |
| `make scan-shift`, `make four-state` | scan flush and unknown-output checks |
| `make cases-check` | the case files against the reference model |
| `make power-sources` | renews the sign-off feed points from the final DEFs |
| `make views-handoff REV=a0` | hand-off views of a revision in `build/views/REV`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make views-check REV=a0` | the hand-off LEF, Liberty and SDC of a revision against its routed layout |
| `make spare-table` | the integration notes' spare-group table against the final DEFs |
| `make count-cells REV=a0` | placed cells of the final layout by kind |
| `make drc-extra REV=a0` | the kit's extra DRC rules alone (a0, b0, a1, b1, fast-a0, fast-b0, low-power-a0, low-power-b0 or compact-c0), two to five hours |
| `make mutant-proofs` | the equivalence and bounded proofs of the mutant survivors, about three hours |

The tools that run each step, and their versions, are given in
`tools/README.rst`. The sign-off command `signoff` (configured in
`signoff/sfsched.toml`, `signoff/sfsched_eco.toml`,
`signoff/sfsched_fast.toml`, `signoff/sfsched_low_power.toml` and
`signoff/sfsched_compact.toml`) is needed for the project's sign-off. The
thread count of every layout step is fixed at 4 in the flow's make include,
and make stops when another is given, so that every recorded run repeats. `build/` holds
every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface and design specifications, review table, integration notes, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, case files, scan shift, scan capture, four-state and clock-gating checks, power monitors |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode, and the fast grade's in `constraints/fast` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and stage settings, the fast grade's in `flow/fast`, release 1.3's in `flow/low_power` and release 1.4's in `flow/compact` |
| `signoff/` | sign-off configuration, locked limits and feed points |
| `runs/` | table of runs and records of the runs that decided something |
| `low_power/` | release 1.3's patch on release 1.1's RTL |
| `tools/` | tool-specific make includes, synthesis script and notes |

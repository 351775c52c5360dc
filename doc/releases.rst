.. ============================================================================
.. releases.rst : targets, results and open items of each release
.. ============================================================================

==============================
SFSCHED releases datasheet
==============================

1. Design
=========

SFSCHED is the subfield heating-order scheduler of a variable-shaped-beam
mask writer's shot-data ASIC. It takes charge records from the pattern
decompressor on its west side, sums them over the 1,024 subfields (32 x 32)
of a deflection field, and then orders the field. Every pick takes the
unwritten subfield with the lowest predicted peak temperature, sends it east
to the deflection sequencer and heats its 5 x 5 neighbourhood. Four
predictor lanes, one for each bank of two 256x32 SRAMs, evaluate the field
in 256 cycles per pick.

The block is built in IHP SG13G2 at 144 MHz in two outline revisions, a0 and
b0, from one netlist. The later releases are a change in the metal layers
(a1 and b1), a 166.7 MHz fast grade in the same two outlines, a clock-gated
low-power release in both, that release laid out in a compact outline, c0,
and a full-field power release in a0 and b0 with a candidate map that skips
the SRAM reads of subfields already ordered. Every figure names the run that
made it, and the runs are recorded in ``runs/``.

The routed a0 layout (``doc/layout_a0.png``) shows the eight SRAMs in two
rows with their pins facing the central band of logic, the TopMetal1 straps,
and the west, east, north and south pins. ``doc/layout_b0.png`` shows b0,
``doc/layout_fast_a0.png`` and ``doc/layout_fast_b0.png`` the fast grade,
``doc/layout_low_power_a0.png`` and ``doc/layout_low_power_b0.png`` release
1.3, ``doc/layout_c0.png`` (routed) and ``doc/placed_c0.png`` (placed)
release 1.4 in the compact outline, and ``doc/layout_field_power_a0.png``
and ``doc/layout_field_power_b0.png`` release 1.5.

2. Release 1.0, base at 144 MHz
===============================

2.1 Status
----------

``make signoff`` builds and signs off release 1.0 first, then releases 1.1
to 1.5. The layouts of release 1.0 are those of signoff-12: ``make
signoff-base SIGNOFF_FLAGS=--record`` from a clean clone of ``7424f17``
gave SIGNOFF PASS on a0 and b0, with every check that applies in a clone
passed (28; the lock check needs the lock folder beside the project), and
every own check passed. ``signoff run --release`` on both layouts
(release-8) then gave SIGNOFF PASS, 29 checks each, with the record check
at 17 of 17.

The RTL was frozen at commit ``abbac22``, and it holds two changes made
after that commit. The reset synchronizer's test bypass is the kit's mux
cell (``65a8061``), so that synthesis can't rebuild it into logic that
glitches. The registers that drive ``chg_ready`` and ``pick_valid`` take
``core_rst_n`` at once through a port reset synchronizer of their own
(``76e27e6``; SFSCHED design specification, section 7). The outline is
frozen in ``flow/outline.tcl``. The closure of both revisions is described
in the SFSCHED closure history, sections 2 to 13.

2.2 Targets and results
-----------------------

The specification's targets and the measured figures of a0 and b0 are listed
below. The figures come from signoff-12 unless another run is named.

.. table:: Release 1.0 targets and results

   =====================================  ======================  ========================  ====================  ====================
   Item                                   Target                  a0                        b0                    Run
   =====================================  ======================  ========================  ====================  ====================
   Sign-off verdict                       SIGNOFF PASS            PASS                      PASS                  signoff-12
   Sign-off verdict, release bars         SIGNOFF PASS            PASS, record 17 of 17     PASS, record 17 of    release-8
                                                                                            17
   Setup slack, slow corner               0 or more at 6.944 ns,  +0.716 ns                 +0.595 ns             signoff-12
                                          every mode, 5% OCV
   Hold slack, every mode and corner      0 or more               +0.073 ns                 +0.067 ns             signoff-12
   Clock skew, clock-pin slew             slew 150 ps             0.132 ns, 60 ps           0.142 ns, 52 ps       signoff-12
   Static IR drop                         2% per rail, fed at     0.10%                     0.08%                 signoff-12
                                          the chip's strap
                                          crossings
   DRC, LVS, router violations, antennas  none, DRC on the main   0, clean, 0, 0            0, clean, 0, 0        signoff-12
                                          rules
   DRC, the kit's extra rules             none                    not run on these          not run               (drc-extra-2, on
                                                                  layouts                                         signoff-5's layouts)
   Antenna diode at each read input pin   one a pin               61 of 61                  61 of 61              signoff-12,
                                                                                                                  floorplan check
   Spare cells                            about 1% of the logic   26 groups, 416 cells,     26 groups, within     signoff-12,
                                          cells                   every register within     274 um                floorplan check
                                                                  291 um
   Utilization, spares left out           50% a0, 55% b0 of the   49.3%                     54.5%                 signoff-12,
                                          core, cells and macros                                                  floorplan check
   Outline, die                           about 1.7:1, a0 die at  2,124.96 x 1,273.86 um    2,124.96 x 1,160.46   signoff-12
                                          most 2,707,000 um2      (core 1.697:1)            um
   West, east and south pins              equal in a0 and b0      125 pins agree, routed                          compare_pins,
                                                                                                                  signoff-12
   Placed cells                           40,839 a0 and 40,538    40,923 (sign-off's        41,169                signoff-12
                                          b0 (the measured plan   figure)
                                          of signoff-4), at most
                                          62,000
   Power, workload run                                            64.8 mW                   65.3 mW               signoff-12
   Pick interval within a field           at most 300 cycles      287                                             bench workload,
                                                                                                                  signoff-12
   Field end to first pick                at most 300 cycles      279                                             bench workload,
                                                                                                                  signoff-12
   Full 1,024-subfield field              about 2.1 ms            294,166 cycles, 2.043 ms                        bench full_field,
                                                                                                                  signoff-12
   Coverage, lines and branches           90%                     98.6%, 97.7%                                    signoff-12
   Mutants caught                         26 of 30, 14 of 20      27 of 30, 15 of 20                              signoff-12
   Ports at power-up                      no transfer while       12 of 12 bench runs pass                        powerup-1
                                          core_rst_n is low       from every register at
                                                                  one
   Scan                                   full scan, eight        9,063 flops in chains                           signoff-12
                                          chains                  of 1,267 (five), 1,265,
                                                                  732 and 731, flushed on
                                                                  both routed netlists, 52
                                                                  spare flops outside
   Hand-off views                         usable by the chip      LEF, Liberty at three                           signoff-12
                                                                  corners and SDC checked
                                                                  against the layout
   =====================================  ======================  ========================  ====================  ====================

The size is settled at four lanes. The specification's planned size is
the one measured in signoff-4, 40,839 cells in a0 and 40,538 in b0, with
the spares counted apart, in place of the plan's estimate of 31,000. Four lanes, one for each bank, are what the function describes and
what holds the 300-cycle bounds. Two lanes would take up to 560 cycles a pick
and about 4 ms a field (lanes record, SFSCHED design specification, sections
1 and 12). Most of the repair buffers and inverters build the fanout trees
that the kit's limit of eight loads needs (repair-1).

The sign-off runs leave out the kit's extra DRC rules, as a release run does
above 10,000 cells (``signoff/sfsched.toml``, section Decks), because they
take about two hours a revision. ``make drc-extra REV=a0`` runs them alone.
They found no marker on the release 1.0 layouts of signoff-5 (drc-extra-2 in
the drc-extra record) and were not run on those of signoff-12. The density
rules were not run, because the layout has no metal fill. The IR drop
assumes chip straps on TopMetal2 every 200 um per net
(``scripts/power_sources.py``).

2.3 Open items
--------------

- Mutants 99 and 100 of signoff-12's draw survive the testbench. A
  sequential equivalence check, an induction and a bounded search that
  reached about 300 cycles, short of one scan and update pass, left them
  undecided; these proofs ran on the RTL of an earlier commit, where the
  two mutants carry the numbers 98 and 99, and were not run on the
  present RTL. Survivors 12 and 14 concern timing that the interface
  leaves free, and 30, 106, 107 and 110 have reasons but no proofs
  (mutants record, sections 3 and 7). Mutant 106 stays listed, because the
  macro's datasheet defines both enables high as a write-through (SFSCHED
  design specification, section 5.1).
- The kit's extra DRC rules were not run on signoff-12's layouts
  (section 2.2).
- The density rules were never run, because the block has no fill (SFSCHED
  integration notes, section 8).
- The hand-off SPEF at the slow and fast corners is sign-off's own corners,
  the nominal extraction with scaled capacitance. No corner-specific
  extraction was run, because the kit gives one set of rules (SFSCHED
  integration notes, section 8).

3. Release 1.1, clip flag in the metal layers
=============================================

3.1 Status
----------

Release 1.1 adds the ``clipped`` bit to the end word (SFSCHED interface
specification, section 3.2) as a change in the metal layers alone. It is made
on the spare cells of the routed release 1.0 layouts, a1 from a0 and b1 from
b0. The stage's taps on signoff-12's release 1.0 layouts are found by
``eco/find_taps.py`` (SFSCHED design specification, section 13.3). ``make
signoff-eco SIGNOFF_FLAGS=--record`` in the clone of those layouts, at
``7fdc2c8``, gave SIGNOFF PASS on a1 and b1, 29 checks each with the frozen
check against release 1.0, and passed every own check (signoff-12
record).

Release 1.1 leaves the RTL, the flow and release 1.0's sign-off
configuration as they are. Its RTL, testbench and model changes are patches
in ``eco/``, which make applies to a copy in ``build/eco/src``, and its
layout is the scripted stage ``eco/clip_flag.tcl`` on the routed release 1.0
databases, signed off by ``signoff/sfsched_eco.toml`` (SFSCHED design
specification, section 13). On signoff-12's layouts the change leaves the
worst setup slack of a1 and b1 within a picosecond of a0's and b0's. Its
closure is described in the SFSCHED closure history, section 14.

3.2 Targets and results
-----------------------

Release 1.1's targets are release 1.0's, and the figures of a1 and b1 are
listed below. Every figure comes from signoff-12 unless another run is
named.

.. table:: Release 1.1 targets and results

   =====================================  ======================  ========================  ====================  ====================
   Item                                   Target                  a1                        b1                    Run
   =====================================  ======================  ========================  ====================  ====================
   Sign-off verdict                       SIGNOFF PASS            PASS, 29 checks           PASS, 29 checks       signoff-12
   Setup slack, slow corner               0 or more at 6.944 ns,  +0.717 ns                 +0.594 ns             signoff-12
                                          every mode, 5% OCV
   Hold slack, every mode and corner      0 or more               +0.072 ns                 +0.067 ns             signoff-12
   Clock skew, clock-pin slew             slew 150 ps             0.135 ns, 60 ps           0.142 ns, 52 ps       signoff-12
   Static IR drop                         2% per rail, fed at     0.10%                     0.08%                 signoff-12
                                          the chip's strap
                                          crossings
   DRC, LVS, router violations, antennas  none, DRC on the main   0, clean, 0, 0            0, clean, 0, 0        signoff-12
                                          rules
   DRC, the kit's extra rules             none                    not run on these          not run               (drc-extra-3, on
                                                                  layouts                                         eco-1's layouts)
   Antenna diode at each read input pin   one a pin               61 of 61                  61 of 61              floorplan check
   Spare cells                            about 1% of the logic   25 used in 6 groups, 391  the same 25 used      signoff-12,
                                          cells                   left                                            floorplan check
   Utilization, spares left out           50% a0, 55% b0 of the   49.6%                     54.5%                 floorplan check
                                          core, cells and macros
   Outline, die                           about 1.7:1, a0 die at  as a0                     as b0                 frozen check
                                          most 2,707,000 um2
   West, east and south pins              equal in a0 and b0      125 pins agree with b1,   every pin as in b0    eco-pins
                                                                  every pin as in a0
   Placed cells                           40,839 a0 and 40,538    40,923 (none added)       41,169 (none added)   signoff-12
                                          b0 (the measured plan
                                          of signoff-4), at most
                                          62,000
   Power, workload run                                            64.9 mW                   65.3 mW               signoff-12
   Pick interval within a field           at most 300 cycles      287                                             signoff-12
   Field end to first pick                at most 300 cycles      279                                             signoff-12
   Full 1,024-subfield field              about 2.1 ms            294,166 cycles, 2.043 ms                        full_field on the
                                                                                                                  patched RTL
   Coverage, lines and branches           90%                     98.6%, 97.8%                                    signoff-12
   Mutants caught                         26 of 30, 14 of 20      27 of 30, 15 of 20                              signoff-12
   Ports at power-up                      no transfer while       12 of 12 bench runs pass                        powerup-1,
                                          core_rst_n is low       from every register at                          signoff-12
                                                                  one, gatesim passes
   Scan                                   full scan, eight        the chains of a0 and b0,                        signoff-12
                                          chains                  flushed on both changed
                                                                  netlists, the 52 spare
                                                                  flops, four of them the
                                                                  clip flags, outside
   Hand-off views                         usable by the chip      LEF, Liberty at three                           signoff-12
                                                                  corners and SDC checked
                                                                  against the layout
   =====================================  ======================  ========================  ====================  ====================

3.3 Open items
--------------

- The draw of release 1.1 has the survivors of release 1.0 (section 2.3)
  under the numbers 13, 15 and 31, and 99, 100, 106, 107 and 110 in control
  logic (mutants record, section 7).
- The density rules were never run, because the block has no fill. The
  kit's extra DRC rules were not run on signoff-12's a1 and b1 (section
  3.2).
- The four clip flags and their 18 gates are not scanned in release 1.1, so
  no tester pattern covers them (SFSCHED design specification, section
  13.4).
- The hand-off SPEF has no corner-specific extraction, as in section 2.3.

4. Release 1.2, fast grade at 166.7 MHz
=======================================

4.1 Status
----------

Release 1.2 is a fast grade of release 1.1. It has the same function, the
``clipped`` bit of the end word included, with ``core_clk`` at 6.0 ns
(166.7 MHz) in the functional mode. It is release 1.1's RTL unchanged,
synthesized and laid out as a whole, and its layouts, fast a0 and fast b0,
keep the outline and every pin of release 1.0's a0 and b0, so that a chip
can swap them. The SRAM clocks are advanced along their own tree branches by
what each read path needs (SFSCHED design specification, section 14), and
the repairs use sign-off's corner wire capacitance (fast-4).

The layouts of the grade are those of signoff-12: ``make signoff-fast
SIGNOFF_FLAGS=--record`` from a clean clone of ``cc12de6`` built them from
release 1.1's RTL and gave SIGNOFF PASS on fast a0 and fast b0, 28 checks
each (the lock check needs the lock folder beside the project). Its own
checks, which compare with release 1.0's layouts, were run one by one after
release 1.0's final DEFs and views had been copied in from the clone that
built them, and all passed (signoff-12 record).

4.2 Targets and results
-----------------------

The fast grade's targets are the specification's with ``core_clk`` at 6.0 ns
(``signoff/sfsched_fast.limits.toml``). Every figure below comes from
signoff-12 unless another run is named.

.. table:: Release 1.2 targets and results

   =====================================  ======================  ========================  ====================  ====================
   Item                                   Target                  fast a0                   fast b0               Run
   =====================================  ======================  ========================  ====================  ====================
   Sign-off verdict                       SIGNOFF PASS            PASS                      PASS                  signoff-12
   Setup slack, slow corner               0 or more at 6.0 ns,    +0.338 ns                 +0.355 ns             signoff-12
                                          every mode, 5% OCV
   Hold slack, every mode and corner      0 or more               +0.045 ns                 +0.067 ns             signoff-12
   Clock skew, clock-pin slew             slew 150 ps             0.190 ns, 52 ps           0.178 ns, 53 ps       signoff-12
   SRAM clock advance                     read paths met,         0.37 to 0.56 ns           0.41 to 0.74 ns       signoff-12,
                                          advance from the                                                        ``macro_clocks.rpt``
                                          capture registers
   Static IR drop                         2% per rail             0.12%                     0.09%                 signoff-12
   DRC, LVS, router violations, antennas  none, DRC on the main   0, clean, 0, 0            0, clean, 0, 0        signoff-12
                                          rules
   DRC, the kit's extra rules             none                    not run on these          not run               (drc-extra-4, on
                                                                  layouts                                         signoff-7's layouts)
   Signal and grid layers                 signals Metal1 to       pass                      pass                  routing check,
                                          Metal5, grid on Metal5                                                  floorplan check
                                          and TopMetal1, as
                                          specified
   Outline and pins                       release 1.0's of the    every pin as in a0        every pin as in b0    fast-pins, views
                                          same revision                                                           check
   West, east and south pins              equal in fast a0 and    125 pins agree                                  fast-pins
                                          fast b0
   Antenna diode at each read input pin   one a pin               61 of 61                  61 of 61              floorplan check
   Capture registers to ``A_DOUT``        reported, not held      44.3 um at most           3 over 150 um, 727.6  floorplan check
                                                                                            um at most
   Spare cells                            26 groups               416 cells, every          within 274 um         floorplan check
                                                                  register within 295 um
   Utilization, spares apart              50% a0, 55% b0          50.0%                     54.9%                 floorplan check
   Placed cells                           at most 62,000          42,891                    41,580                signoff-12
   Power, workload run                                            75.9 mW                   75.2 mW               signoff-12
   Pick interval within a field           at most 300 cycles      287                                             bench at 6.0 ns
   Field end to first pick                at most 300 cycles      279                                             bench at 6.0 ns
   Full 1,024-subfield field                                      294,166 cycles, 1.765 ms                        fast-bench-long
   Coverage, lines and branches           90%                     98.6%, 97.8%                                    signoff-12
   Mutants caught                         26 of 30, 14 of 20      27 of 30, 15 of 20                              signoff-12
   Scan                                   full scan, eight        9,067 flops, clip flags   the same              fast-checks
                                          chains                  included, 5 x 1,268 +
                                                                  1,264 and 732 + 731,
                                                                  flushed
   Equivalence, final netlist and RTL     proved against release  proved                    proved                fast-equivalence
                                          1.1's RTL
   Hand-off views                         usable by the chip      LEF, Liberty at three     the same              fast-checks
                                                                  corners and SDC checked
   =====================================  ======================  ========================  ====================  ====================

The grade's closure is described in the SFSCHED closure history, section
15.

4.3 Open items
--------------

- The grade runs release 1.1's RTL, and its draw catches 27 of 30 and 15
  of 20, with the survivors 13, 15 and 31, and 99, 100, 106, 107 and 110 in
  control logic, which are release 1.0's (section 2.3) under the draw's
  numbers (mutants record, section 7).
- The density rules were never run, because the block has no fill. The
  kit's extra DRC rules were not run on signoff-12's layouts (section
  4.2).
- In the fast grade the clip flags are scanned, but ``test_mode`` still
  holds their OR off bit 25 of the end word, so that leg is covered by the
  bench and the gate-level runs and by no scan pattern (SFSCHED design
  review, section 6, finding F1). Release 1.3 drops the ``test_mode`` term,
  and its scan capture test covers the leg.
- The grade's floorplan check reports the capture registers' distances
  and does not hold them. In signoff-12's fast b0 three lie over 150 um
  from their ``A_DOUT`` pins, up to 727.6 um for ``u_bank3.charge_word[12]``,
  which reads the bank 3 charge RAM of the next item; fast a0 holds all 256
  within 44.3 um (SFSCHED design review, section 6, finding F3, and SFSCHED
  design specification, section 14.2).
- The clock advance of fast b0's bank 3 charge RAM stopped 0.109 ns short
  of its margin after four steps, with its clock pin 527 um from its tree
  driver and a 0.234 ns edge at the slow corner with placement wires, and
  was left to the repair (``macro_clocks.rpt``). Sign-off's setup and clock
  checks pass.
- The hand-off SPEF has no corner-specific extraction, as in section 2.3.

5. Release 1.3, low power
=========================

5.1 Status
----------

Release 1.3 cuts the power of the workload run from 64.9 mW (a1) and
65.3 mW (b1) to 43.6 mW (a0) and 44.7 mW (b0) at 144 MHz, against the
specification's limit of 55.0 mW
(``signoff/sfsched_low_power.limits.toml``), with release 1.1's function and
every other target unchanged. Its RTL is release 1.1's with the clock-gating
patch ``low_power/rtl.patch`` applied to a copy in ``build/low_power/src``.
The patch adds 32 gates through the ``clock_gate`` wrapper, which move 3,602
of the 9,063 registers off the free clock, each enabled by its registers'
own load condition (SFSCHED design specification, section 15). Its layouts
keep the outline, every pin, the macro positions, the spare groups and the
power grid of release 1.0's a0 and b0, and are signed off with
``signoff/sfsched_low_power.toml`` (name ``sfsched-low-power-$rev``).

The layouts of release 1.3 are those of signoff-12: ``make
signoff-low-power SIGNOFF_FLAGS=--record`` from a clean clone of
``7424f17`` built both from the release's RTL and gave SIGNOFF PASS on a0
and b0, 28 checks each (the lock check needs the lock folder beside the
project). Its own checks were run one by one after
release 1.0's final DEFs and views had been copied in, and all passed
(signoff-12 record). ``signoff run --release`` on both (release-8) then
gave SIGNOFF PASS, 29 checks each, with the record check at 17 of 17. The
figures of release 1.3 come from signoff-12 unless another run is named.

The release's closure is described in the SFSCHED closure history, section
16, and the review of its plan, with the answers to its findings, in the
SFSCHED design review, section 7.

5.2 Targets and results
-----------------------

Release 1.3's targets are the specification's at 144 MHz with the power goal
added (``signoff/sfsched_low_power.limits.toml``). Every figure below comes
from signoff-12 unless another run is named.

.. table:: Release 1.3 targets and results

   =======================================  ======================  ========================  ====================  =====================
   Item                                     Target                  a0                        b0                    Run
   =======================================  ======================  ========================  ====================  =====================
   Sign-off verdict                         SIGNOFF PASS            PASS                      PASS                  signoff-12
   Sign-off verdict, release bars           SIGNOFF PASS            PASS, record 17 of 17     PASS, record 17 of    release-8
                                                                                              17
   Power, workload run                      at most 55.0 mW         43.6 mW                   44.7 mW               signoff-12
   Power, full-field run                    reported beside the     63.8 mW (eco-1's a1:      64.7 mW (eco-1's b1:  ``make
                                            workload                75.6 mW)                  76.0 mW)              full-field-power``,
                                                                                                                    signoff-12
   Setup slack, slow corner                 0 or more at 6.944 ns,  +0.836 ns                 +0.615 ns             signoff-12
                                            every mode, 5% OCV
   Hold slack, every mode and corner        0 or more               +0.067 ns                 +0.074 ns             signoff-12
   Clock skew, clock-pin slew               slew 150 ps             0.174 ns, 52 ps           0.131 ns, 58 ps       signoff-12
   Clock gating checks                      met at both corners,    1.008 ns, 0.358 ns or     0.756 ns, 0.349 ns    ``clock_gates.rpt``,
                                            slow setup and fast     more                      or more               slack check
                                            hold
   Static IR drop, workload and full field  2% per rail             0.10%, 0.13%              0.07%, 0.10%          signoff-12, full-field
                                                                                                                    power
   DRC, LVS, router violations, antennas    none, DRC on the main   0, clean, 0, 0            0, clean, 0, 0        signoff-12
                                            rules
   DRC, the kit's extra rules               none                    not run on these          not run               (drc-extra-5, on
                                                                    layouts                                         lp-1's layouts)
   Signal and grid layers                   signals Metal1 to       pass                      pass                  routing check,
                                            Metal5, grid on Metal5                                                  floorplan check
                                            and TopMetal1, as
                                            specified
   Outline and pins                         release 1.0's of the    every pin as in a0        every pin as in b0    low-power-pins,
                                            same revision                                                           views check
   West, east and south pins                equal in a0 and b0      125 pins agree                                  low-power-pins
   Capture registers to ``A_DOUT``          within 150 um           55.5 um at most           92.7 um at most       floorplan check
   Antenna diode at each read input pin     one a pin               61 of 61                  61 of 61              floorplan check
   Spare cells                              26 groups               416 cells, every          within 278 um         floorplan check
                                                                    register within 297 um
   Utilization, spares apart                50% a0, 55% b0          49.6%                     54.7%                 floorplan check
   Placed cells                             at most 62,000          41,047                    41,064                signoff-12
   Pick interval within a field             at most 300 cycles      287                                             bench, signoff-12
   Field end to first pick                  at most 300 cycles      279                                             bench, signoff-12
   Full 1,024-subfield field                                        294,166 cycles, 2.043 ms                        low-power-bench-long
   Coverage, lines and branches             90%                     98.7%, 97.9%                                    signoff-12
   Mutants caught                           26 of 30, 14 of 20      28 of 30, 16 of 20                              signoff-12
   Ports at power-up                        no transfer while       12 of 12 bench runs pass                        powerup-1
                                            core_rst_n is low       from every register at
                                                                    one
   Scan                                     full scan, eight        9,067 flops, clip flags   the same              low-power-checks
                                            chains                  included, 5 x 1,268 +
                                                                    1,264 and 732 + 731,
                                                                    flushed, bit 25's clip
                                                                    leg captured
   Equivalence, final netlist and RTL       proved against release  proved                    proved                low-power-equivalence
                                            1.3's RTL
   Clock-gating tests                       pass                    stale words, first                              low-power-tests
                                                                    record after clears and
                                                                    resets, gated clocks
                                                                    known from X
   Hand-off views                           usable by the chip      LEF, Liberty at three     the same              low-power-checks
                                                                    corners and SDC checked
   =======================================  ======================  ========================  ====================  =====================

The workload's power by group in releases 1.1 and 1.3 is given below,
from sign-off's power check on the layouts of signoff-12.

.. table:: Workload power by group, releases 1.1 and 1.3

   ===================  ========  ===============  ========  ===============
   Group                a1        a0, release 1.3  b1        b0, release 1.3
   ===================  ========  ===============  ========  ===============
   Registers            28.14 mW  11.01 mW         28.21 mW  11.01 mW
   Clock network        10.72 mW  6.70 mW          11.16 mW  7.78 mW
   SRAM macros          25.28 mW  25.28 mW         25.28 mW  25.28 mW
   Combinational logic  0.71 mW   0.62 mW          0.69 mW   0.61 mW
   Total                64.85 mW  43.60 mW         65.34 mW  44.68 mW
   ===================  ========  ===============  ========  ===============

5.3 Open items
--------------

- The density rules were not run on release 1.3's layouts, because the block
  has no fill. The kit's extra DRC rules were not run on signoff-12's
  layouts (section 5.2).
- Mutant 93 of signoff-12's draw (the neighbour gate's enable stuck at 1)
  changes only power. The clock-gating test
  ``gate_activity`` holds every gate's open cycles on the workload to the
  bound of the SFSCHED design specification, section 15.3, and fails on it
  (``make low-power-tests-fault``). The sign-off draw still counts it a
  survivor, because the draw runs only the design description's bench (28
  of 30 and 16 of 20). Survivors 14, 32, 99, 107 and 110 are the kinds
  listed for release 1.0 (mutants record, sections 5 and 7).
- The review's findings L1 and L2 were declined. One gate per lane stage and
  a write-data gate of its own would save about 2 mW more on the workload
  and more on a full field (SFSCHED design review, section 7).
- The full field takes 63.8 mW in a0, 11.8 mW below eco-1's a1 (75.6 mW)
  but about release 1.1's workload figure, because the lanes' gates stay
  open while most subfields are candidates. Release 1.3 does not skip SRAM
  reads (SFSCHED design specification, section 15.4); release 1.5 does
  (section 7).
- The flow's own power report reads 11.5 mW below sign-off's on the
  release 1.1 layouts of power-1, all of it in the registers' clock pins.
  A sum over the cells' Liberty tables comes nearer the flow's figure. The
  cause was not traced, and release 1.3 is judged by sign-off's higher
  figure. Both engines read the SRAMs' workload power 1.5 mW low, because
  they take the macro's read and write enables as independent (power-1),
  so release 1.3's workload power may lie near 45.1 mW in a0 and 46.2 mW
  in b0, still under the goal. The SFSCHED integration notes, section 13,
  give the chip's budget as sign-off's figure with that correction,
  46.2 mW on the workload and 64.9 mW on a full field, and say why.

6. Release 1.4, compact outline c0
==================================

6.1 Status
----------

Release 1.4 is release 1.3, its function, clock gates and power included,
laid out in the compact outline c0 that a chip with a narrower strip gives
the block. The outline takes a0's width of 2,124.96 um and at most
941.19 um of height, so a die of at most 2,000,000 um2
(``signoff/sfsched_compact.limits.toml``). The die of c0 is 2,124.96 x
937.44 um, 1,992,023 um2, 26% below a0, at 67.9% utilization against a0's
50% (SFSCHED design specification, section 16). The RTL, design description
and constraints are release 1.3's, unchanged. The layout runs release 1.3's
flow in ``build/compact/flow`` with the settings of ``flow/compact``, and is
signed off with ``signoff/sfsched_compact.toml`` (name
``sfsched-compact-$rev``, rev c0).

The review of the plan is the SFSCHED design review, section 8. The layout
of release 1.4 is that of signoff-12: ``make signoff-compact
SIGNOFF_FLAGS=--record`` in the clone of part B of that run (``7424f17``)
built c0 from release 1.3's RTL and gave SIGNOFF PASS, 28 checks (the lock
check needs the lock folder beside the project). Its own checks were run one
by one after the spare-group table of the integration notes had been
regenerated, and all passed (signoff-12 record). The figures of release 1.4
come from signoff-12 unless another run is named.

6.2 Targets and results
-----------------------

Release 1.4's targets are release 1.3's with c0's die area in place of a0's
outline goal (``signoff/sfsched_compact.limits.toml``). Every figure below
comes from signoff-12 unless another run is named.

.. table:: Release 1.4 targets and results

   =======================================  ============================  ================================  ========================
   Item                                     Target                        c0                                Run
   =======================================  ============================  ================================  ========================
   Sign-off verdict                         SIGNOFF PASS                  PASS, 28 checks                   signoff-12
   Die area                                 at most 2,000,000 um2, a0's   2,124.96 x 937.44 um, 1,992,023   goals check, floorplan
                                            width                         um2                               check
   Outline                                  c0's own, at most 941.19 um   236 rows, core 2,084.64 x 892.08  floorplan check
                                            tall, about 2.27:1            um, die 2.27:1
   Utilization, spares apart                about 68%, 58% to 70%         67.9% routed                      floorplan check
   Power, workload run                      at most 55.0 mW               43.76 mW (release 1.3's a0:       signoff-12
                                                                          43.60 mW)
   Power, full-field run                    reported beside the workload  63.73 mW (release 1.3's a0:       ``make full-field-power
                                                                          63.84 mW)                         REV=compact-c0``
   Setup slack, slow corner                 0 or more at 6.944 ns, every  +0.788 ns                         signoff-12
                                            mode, 5% OCV
   Hold slack, every mode and corner        0 or more                     +0.083 ns                         signoff-12
   Clock skew, clock-pin slew               slew 150 ps                   0.149 ns, 61 ps                   signoff-12
   Clock gating checks                      met at both corners, slow     0.898 ns, 0.360 ns or more        ``clock_gates.rpt``,
                                            setup and fast hold                                             slack check
   Static IR drop, workload and full field  2% per rail                   0.073%, 0.097%                    signoff-12, full-field
                                                                                                            power
   DRC, LVS, router violations, antennas    none, DRC on the main rules   0, clean, 0, 0                    signoff-12
   DRC, the kit's extra rules               none                          not run on this layout            (drc-extra-6, on
                                                                                                            compact-1's layout)
   Signal and grid layers                   signals Metal1 to Metal5,     pass                              routing check, floorplan
                                            grid on Metal5 and                                              check
                                            TopMetal1, as specified
   Pins                                     every port's name and side,   22 south pins as a0, 19 north     compact-pins, views
                                            south and north x of a0,      pins at a0's x, 84 west and east  check
                                            west and east order of a0     pins in a0's order at 12.18 um
   Capture registers to ``A_DOUT``          within 150 um                 115.4 um at most                  floorplan check
   Clock gates to registers' centroid       within 200 um behind the      143.5 um at most                  floorplan check
                                            tree
   Antenna diode at each read input pin     one a pin                     61 of 61                          floorplan check
   Spare cells                              26 groups                     416 cells, every register within  floorplan check
                                                                          265 um
   Placed cells                             at most 62,000                40,407                            signoff-12
   Pick interval within a field             at most 300 cycles            287                               bench, signoff-12
   Field end to first pick                  at most 300 cycles            279                               bench, signoff-12
   Full 1,024-subfield field                                              294,166 cycles, 2.043 ms          low-power-bench-long
                                                                          (release 1.3's RTL)
   Coverage, lines and branches             90%                           98.7%, 97.9%                      signoff-12
   Mutants caught                           26 of 30, 14 of 20            28 of 30, 16 of 20                signoff-12
   Scan                                     full scan, eight chains       9,067 flops, 5 x 1,268 + 1,264    compact-checks
                                                                          and 732 + 731 from c0's
                                                                          placement, flushed, bit 25's
                                                                          clip leg captured
   Equivalence, final netlist and RTL       proved against release 1.3's  proved                            compact-equivalence
                                            RTL
   Hand-off views                           usable by the chip            LEF, Liberty at three corners     compact-checks
                                                                          and SDC checked, abstract pins
                                                                          against a0's
   =======================================  ============================  ================================  ========================

The standard-cell area of c0 by class is given below against release 1.3's
a0, which was c0's budget (``make area-classes`` on signoff-12's routed
layouts).

.. table:: Standard-cell area by class, c0 against release 1.3's a0

   ===================================  ========================  ===========  ==================
   Class                                a0, release 1.3 (budget)  c0           Change
   ===================================  ========================  ===========  ==================
   Logic                                208,326 um2               209,199 um2  +873 um2
   Flip-flops                           575,791 um2               575,791 um2  0
   Clock gates                          1,080 um2                 1,080 um2    0
   Fanout repair buffers and inverters  12,686 um2                7,555 um2    -5,131 um2
   Timing repair                        30,932 um2                30,277 um2   -655 um2
   Hold buffers                         9,687 um2                 10,282 um2   +595 um2
   Clock tree                           28,958 um2                25,494 um2   -3,464 um2
   Spares                               6,463 um2                 6,463 um2    0
   Taps (the kit has none)              0                         0            0
   Ties                                 5,893 um2                 5,726 um2    -167 um2
   Port buffers                         826 um2                   835 um2      +9 um2
   Antenna diodes                       343 um2                   332 um2      -11 um2
   Total                                880,984 um2               873,033 um2  -7,951 um2 (-0.9%)
   ===================================  ========================  ===========  ==================

c0 is placed with a density target of 0.70 (SFSCHED closure history,
section 17). In compact-1's layout the placed band was at 59.6% and its
densest bin of 104 x 45 um at 80%, the trial global route had no
overflow, and the router left no violation. Sizing the cells with slack down
was priced at placement (4,520 um2, 0.12 mW of a vectorless figure, no slack
lost) and not taken, because the die is fixed by the chip's strip.

6.3 Open items
--------------

- The density rules were not run, because the block has no fill. The kit's
  extra DRC rules were not run on signoff-12's c0 (section 6.2).
- The static drop came out below a0's (0.073% against 0.10%) where the plan
  expected about 1.5 times a0's. The worst points of both layouts lie where a
  strap runs on past its last feed, which c0's shorter straps shorten. This
  was read from the feed points and the worst points, not from a drop map.
- The clock tree builder moves some clock gates off their registers'
  centroid: in signoff-12's c0 the ring shift gate by 143.5 um. On the
  layouts that gates-1 read, c0's two configuration copy gates lay 127 and
  151 um off and release 1.3's b0 ring shift gate 392 um off, and that run
  found that the builder and not the repairs moves them. c0 is held to 200
  um. Release 1.3 has no such rule. Release 1.5 holds its gates in place
  through the tree.
- No pass or fail limit was set on the density map (SFSCHED design review,
  section 8, finding C3), and no drop run with the feed points shifted by
  100 um was made (finding C5).
- The sign-off mutant draw counts mutant 93 a survivor. The
  ``gate_activity`` clock-gating test fails on it, but the draw runs only
  the design description's bench, and an extra bench that reaches inside the
  design does not build on the draw's flattened netlist.

7. Release 1.5, full-field power
================================

7.1 Status
----------

Release 1.5 brings the power of a full field, every subfield loaded and
ordered to its end, from release 1.3's 63.8 and 64.7 mW to 45.8 mW in a0 and
45.6 mW in b0 at 144 MHz, under the limit of 55.0 mW
(``signoff/sfsched_field_power.limits.toml``, whose power workload is the
full-field run). A candidate map, one 256x8 SRAM in the central band, holds
a loaded and a written flag for each subfield and is read four cycles
ahead of the scan, so that each bank reads only the subfields that can
still be picked (SFSCHED design specification, section 17). The function
is release 1.3's exactly, and the outline, the pins, the eight bank
macros' places, the spare plan and the power grid are release 1.3's, so a
chip can swap the layouts. The workload run draws 18.0 and 17.9 mW against
release 1.3's 43.6 and 44.7 mW. The RTL is release 1.3's patched copy with
``field_power/rtl.patch``, laid out in ``build/field_power/flow`` with the
settings of ``flow/field_power`` and signed off with
``signoff/sfsched_field_power.toml`` (name ``sfsched-field-power-$rev``,
rev a0 and b0).

The plan's SRAM accesses and power are counted in power-2, and its review
is the SFSCHED design review, section 9. The clock gates are held at their
registers' centroid through the tree, because the tree builder moves them
(gates-1, section 6.3).

The layouts of release 1.5 are those of signoff-12, built from the release's
RTL in a clean clone of ``cc12de6`` (release 1.0's layouts and views in the
same clone from ``7424f17``, whose inputs are the same), which gave SIGNOFF
PASS on both revisions, 28 checks each (the lock check needs the lock folder
beside the project). Every own check passed; the steps after the pin
comparison were run one by one after the spare-group table of the
integration notes had been regenerated (signoff-12 record). ``signoff run
--release`` on both layouts (release-8) then gave SIGNOFF PASS, 29 checks
each, with the record check at 17 of 17. The figures of release 1.5 come
from signoff-12 unless another run is named.

7.2 Targets and results
-----------------------

Release 1.5's targets are release 1.3's with the power limit taken on the
full field, and the workload held to release 1.3's 44.1 mW.

.. table:: Release 1.5 targets and results

   =======================================  ============================  ==========================  ==========================  ====================
   Item                                     Target                        a0                          b0                          Run
   =======================================  ============================  ==========================  ==========================  ====================
   Sign-off verdict                         SIGNOFF PASS                  PASS, 28 checks             PASS, 28 checks             signoff-12
   Sign-off verdict, release bars           SIGNOFF PASS                  PASS, 29 checks, record     PASS, 29 checks, record     release-8
                                                                          17 of 17                    17 of 17
   Power, full-field run                    at most 55.0 mW               45.84 mW (1.3: 63.84 mW)    45.65 mW (1.3: 64.73 mW)    signoff-12
   Power, workload run                      at most 44.1 mW               17.99 mW (1.3: 43.60 mW)    17.95 mW (1.3: 44.68 mW)    ``make workload-power``
   Setup slack, slow corner                 0 or more at 6.944 ns, every  +0.847 ns                   +0.689 ns                   signoff-12
                                            mode, 5% OCV
   Hold slack, every mode and corner        0 or more                     +0.061 ns                   +0.071 ns                   signoff-12
   Clock skew, clock-pin slew               slew 150 ps                   0.198 ns, 62 ps             0.134 ns, 58 ps             signoff-12
   Static IR drop, full field and workload  2% per rail                   0.079%, 0.060%              0.075%, 0.058%              signoff-12
   DRC, LVS, router violations, antennas    none, DRC on the main rules   0, clean, 0, 0              0, clean, 0, 0              signoff-12
   Die                                      release 1.3's                 2,124.96 x 1,273.86 um      2,124.96 x 1,160.46 um      signoff-12
   Utilization, spares apart                a0 40% to 52%, b0 45% to 57%  50.9% routed                55.3% routed                floorplan check
   Placed cells                             at most 62,000                43,001                      40,841                      signoff-12
   Pins, bank macros, spare plan, grid      release 1.3's                 equal                       equal                       field-power-pins
   Map macro                                in the band, MX, within its   centre (1,269.92, 471.75)   centre (1,269.92, 433.95)   floorplan check
                                            keep-out, under the straps    um                          um
   Capture registers to ``A_DOUT``          within 150 um                 57.9 um at most, map 54.3   78.2 um at most, map 25.6   floorplan check
                                                                          um                          um
   Clock gates to registers' centroid       within 20 um behind the tree  6.8 um at most              7.8 um at most              floorplan check
   Pick interval, field end to first pick   at most 300 cycles            287, 279                    287, 279                    bench
   Full 1,024-subfield field                                              294,166 cycles, 2.043 ms    294,166 cycles              field-power-bench-long
   Coverage, lines and branches             90%                           98.8%, 98.1%                98.8%, 98.1%                signoff-12
   Mutants caught                           26 of 30, 14 of 20            29 of 30, 16 of 20          29 of 30, 16 of 20          signoff-12
   Ports at power-up                        no transfer while             12 of 12 bench runs pass    as a0                       powerup-1
                                            ``core_rst_n`` is low         from every register at one
   Scan                                     full scan, eight chains       9,101 flops, 6 x 1,273 and  as a0, from b0's            field-power-checks
                                                                          732 + 731, flushed          placement
   Equivalence, final netlist and RTL       proved                        proved                      proved                      field-power-equivalence
   Hand-off views                           usable by the chip            checked, pins against       checked                     field-power-checks
                                                                          release 1.0's
   =======================================  ============================  ==========================  ==========================  ====================

The power by group and the SRAM accesses per pick against release 1.3 are
given in the SFSCHED design specification, sections 17.6 and 17.7, and in
the power-2 and fp-1 records.

7.3 Open items
--------------

- The density rules were not run, because the block has no fill. The kit's
  extra DRC rules have not run to their end on any layout of release 1.5:
  they were not run on signoff-12's layouts, and a run on an earlier a0
  was stopped after 1 h 54 min to free memory for signoff-11 (signoff-11
  record).
- The sign-off mutant draw counts survivors 15, 93, 100, 108 and 111. 93
  and 100 fail the own test ``gate_activity``. 108 and 111 were proved
  equivalent from reset (mutant proofs 13 and 14) on the RTL of an earlier
  commit, where they carry the numbers 107 and 110, and the proofs were not
  run on the present RTL. The draw runs only the design description's
  bench.
  Survivor 15 (the commit request synchronizer's first stage without
  reset) stays open without a proof, as release 1.0's survivor 12
  (mutants record, sections 6 and 7).
- a0 has 1,722 hold buffers and 1,521 fanout buffers, against 501 and 649
  in a build of release 1.5's a0 from the RTL of ``817cc15`` with the same
  flow, 2% more cell area and a skew of 0.198 ns against 0.156 ns. b0
  has 878,647 um2 of cells, less than the 893,255 um2 recorded for an
  earlier b0. The cause was not traced; every figure stays within its
  limit (signoff-12 record, section 5).
- Review finding P8 has no test of its own: a field whose last record is
  the only one with shots (SFSCHED design review, section 9).
- The tag assertion of finding P3 was not added. The read-activity test
  and the stale-word fault case fail on a flag a cycle off instead.
- The density map's band rows take the map's top edge as the band's bottom
  in release 1.5, so the band was read from the bins (fp-1).

8. Build targets
================

The test command is ``make ci``, which ``.ci/run`` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, then the
flow from RTL through placement for a0 and b0 with its constraint checks,
the equivalence check, the early sign-off run, the floorplan check and the
pin comparison, and the placed fault cases of the floorplan check. It goes
on with the release 1.1 sources patched in ``build/eco/src`` with their
lock, design and bench checks, then the fast grade's design description with
its lock, design and bench checks at 6.0 ns, then release 1.3's sources
patched in ``build/low_power/src`` with their lock, design and bench checks
and the clock-gating tests. It then runs release 1.4's lock and design
checks and c0 from release 1.3's RTL through placement, with the floorplan
check at c0's own figures and its fault case on the outline. Last come
release 1.5's sources patched in ``build/field_power/src`` with their lock
and design checks, the release's own tests, and its a0 through placement
with the floorplan check. It closes with a count of passed and failed
steps, 15 in all.

The make targets are listed below.

.. table:: Make targets

   ============================================================  ========================================================
   Target                                                        What it does
   ============================================================  ========================================================
   ``make signoff``                                              both revisions from RTL to GDS, the sign-off command on
                                                                 each, and the project's own checks, then release 1.1,
                                                                 then the fast grade, then release 1.3, then release
                                                                 1.4, then release 1.5
   ``make signoff-field-power``                                  release 1.5 alone: its bench and own tests with their
                                                                 fault cases, a0 and b0 from its RTL, equivalence,
                                                                 sign-off, the project's own checks with their fault
                                                                 cases, the full field and the workload power
   ``make field-power-layout FIELD_POWER_REV=a0``                one release 1.5 layout to GDS
   ``make field-power-tests``                                    release 1.5's own tests, ``make field-power-tests-fault``
                                                                 shows each failing on a bad input
   ``make workload-power REV=field-power-a0``                    sign-off's power and static drop on the workload run of
                                                                 a release 1.5 layout
   ``make signoff-compact``                                      release 1.4 alone: c0 from release 1.3's RTL,
                                                                 equivalence, sign-off, the project's own checks with
                                                                 their fault cases and the full-field power
   ``make compact-layout``                                       c0 to GDS, ``make compact-stage COMPACT_STAGE=place``
                                                                 runs any flow target on it, ``make compact-density``
                                                                 prints the placed density map
   ``make area-classes AREA_DEF=...``                            the standard-cell area of a layout by class,
                                                                 ``make area-classes-fault`` must fail on a cell that no
                                                                 class takes
   ``make signoff-low-power``                                    release 1.3 alone: the clock-gating tests, a0 and b0
                                                                 from its RTL, equivalence, sign-off, the project's own
                                                                 checks and the full-field power
   ``make low-power-layout LOW_POWER_REV=a0``                    one release 1.3 layout to GDS,
                                                                 ``make low-power-stage LOW_POWER_STAGE=place`` runs any
                                                                 flow target on it
   ``make low-power-tests``                                      the clock-gating tests of ``tests/low_power``,
                                                                 ``make low-power-tests-fault`` shows each failing on a
                                                                 bad input
   ``make full-field-power REV=low-power-a0``                    sign-off's power and static drop on the full-field run
                                                                 (a1, b1, low-power-a0, low-power-b0 or compact-c0)
   ``make power-report POWER_REV=a1``                            the flow's power report of a routed release 1.1 layout,
                                                                 with ``make power-accesses`` for the SRAM accesses by
                                                                 kind
   ``make signoff-fast``                                         the fast grade alone: fast a0 and fast b0 from release
                                                                 1.1's RTL, equivalence, sign-off and the project's own
                                                                 checks
   ``make fast-layout FAST_REV=a0``                              one fast grade layout to GDS,
                                                                 ``make fast-stage FAST_STAGE=place`` runs any flow
                                                                 target on the grade
   ``make fast-classes FAST_REV=a0 TIMING_STAGE=5_1_grt``        failing endpoints of a grade layout by class
   ``make signoff-eco``                                          release 1.1 alone: a1 and b1 from the release 1.0
                                                                 layouts, equivalence, sign-off and the project's own
                                                                 checks
   ``make eco-layout ECO_REV=a1``                                the metal-only stage of release 1.1 on the routed a0 (or
                                                                 b0 for ``b1``)
   ``make layout REV=a0``                                        one revision to GDS (``synth``, ``floorplan``,
                                                                 ``place``, ``cts``, ``route``, ``gds`` step by step)
   ``make bench``, ``make bench-verilator``                      every testbench run
   ``make bench-ones``                                           every testbench run with every register at one at the
                                                                 start, ``make eco-bench-ones``,
                                                                 ``make low-power-bench-ones`` and
                                                                 ``make field-power-bench-ones`` on the RTL of releases
                                                                 1.1, 1.3 and 1.5
   ``make bench-long``                                           the full-field run
   ``make low-power-bench``, ``make low-power-bench-verilator``  every testbench run on release 1.3's RTL, in four and in
                                                                 two states, ``make low-power-bench-long`` runs the full
                                                                 field
   ``make low-power-synth``                                      synthesis of release 1.3's RTL into
                                                                 ``build/low_power/synth``
   ``make low-power-scan-capture LOW_POWER_REV=a0``              scan capture of the end word on a release 1.3 final
                                                                 netlist, with bit 25 checked for each clip flag and for
                                                                 none, ``make low-power-scan-capture-fault`` must fail on
                                                                 a copy with that bit loaded from 0
   ``make scan-shift``, ``make four-state``                      scan flush and unknown-output checks
   ``make cases-check``                                          the case files against the reference model
   ``make power-sources``                                        renews the sign-off feed points from the final DEFs
   ``make views-handoff REV=a0``                                 hand-off views of a revision in ``build/views/REV``:
                                                                 GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
   ``make views-check REV=a0``                                   the hand-off LEF, Liberty and SDC of a revision against
                                                                 its routed layout
   ``make spare-table``                                          the integration notes' spare-group table against the
                                                                 final DEFs
   ``make count-cells REV=a0``                                   placed cells of the final layout by kind
   ``make drc-extra REV=a0``                                     the kit's extra DRC rules alone (a0, b0, a1, b1,
                                                                 fast-a0, fast-b0, low-power-a0, low-power-b0 or
                                                                 compact-c0), two to five hours
   ``make mutant-proofs``                                        the equivalence and bounded proofs of the mutant
                                                                 survivors, about three hours
   ``make mutant-proofs-field-power``                            the induction proofs of release 1.5's survivors on its
                                                                 patched copy, about 20 minutes
   ============================================================  ========================================================

The sign-off command ``signoff`` is configured in ``signoff/sfsched.toml``,
``signoff/sfsched_eco.toml``, ``signoff/sfsched_fast.toml``,
``signoff/sfsched_low_power.toml``, ``signoff/sfsched_compact.toml`` and
``signoff/sfsched_field_power.toml``.
The thread count of every layout step is fixed at 4 in the flow's make
include, and make stops when another is given, so that every recorded run
repeats. ``build/`` holds every result and is never committed.

.. ============================================================================
.. design_review.rst : findings of the design reviews and their fixes
.. ============================================================================

=======================
SFSCHED design review
=======================

1. Review
=========

The plan of SFSCHED was reviewed against its requirements before design work
began. Concrete cases were worked through it step by step: a three-subfield
field with a corner pick, the limits, the resets and mode changes, and the
cycle, timing, area and power budgets. A second review of the revised design
covered the ring reset, the decay step and the reset synchronizers. The
design was fixed after each review.

The findings are listed below with their failing case, severity, the fix now
in the design and what covers it. Bench runs are named by test (the testbench
run with ``+test=NAME``). The long full_field run orders one full field of
1,024 subfields and lies outside the time budget of the other runs. Sign-off
checks are named by group, and the project's own scripts by purpose.

2. First review
===============

The findings of the first review are listed below.

.. table:: Findings of the first review

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design                         Covered by
   ====  ========================================  ========  ========================================  ==========================
   R1    The sparse fields of the workload run     serious   ``pick_interval`` is measured only        workload run over several
         put the memory clear and the next                   between words of one field, from its      fields, one with a full
         field's load and scan, at least 533                 first pick to its end word.               neighbourhood and one with
         cycles, between the end word of one                 ``first_pick`` covers the start of a      a corner pick, and the
         field and the first pick of the next. A             field.                                    goals check
         correct design failed the pick interval
         goal.
   R2    With the copy deferred to a field         serious   The core copies a committed frame into    commit run, with commits
         boundary, a commit held ``ring_busy``               the pending copy within a few cycles in   during loading and during
         high for up to 2.06 ms and froze the                any phase, and the pending copy becomes   ordering
         blocks further along the ring.                      active between fields.
   R3    A ring reset cleared the request and      serious   ``ring_busy`` is forced high during a     ring_reset run, with the
         busy at once. Shifting resumed while the            ring reset and until the handshake is     reset in each cycle of the
         core still saw the request, so a copy               idle. Shift and commit are ignored        handshake and a commit in
         could take changing bytes, and a commit             meanwhile, and the ring bytes have no     the first ring cycle after
         after the release could be lost with                reset.                                    release
         busy low.
   R4    A core reset cleared the configured flag  serious   The configuration copies and the          core_reset and both_resets
         while the ring was idle, and                        configured flag survive a core reset.     runs
         ``chg_ready`` never rose again. A reset             Only a ring reset clears the flag.
         just after the acknowledge raced the
         ring.
   R5    In capture mode the crossing paths are    serious   Hold is repaired in all three modes.      timing, shift and capture
         paths of one clock with hold checks, but                                                      modes at the fast corner
         the flow repaired hold in func mode
         only.
   R6    A core sized from the first synthesis     serious   The trial core takes 1.3 times the        utilization check on the
         left out the scan flops, the trees, the             synthesized cell area. The outline is     routed a0 and b0 layouts
         hold cells and the ties, and gave 58%               fixed from the placed area of the first
         and 64% instead of 50% and 55%.                     full pass, at RTL freeze.
   R7    The charge and shot count of the picked   medium    Lane minima and the argmin carry {valid,  workload and random runs,
         subfield had no path to the updater and             peak, index, charge, shots}.              each pick and the model
         the sequencer.                                                                                time compared with the
                                                                                                       model
   R8    The loader's read-modify-write crossed    medium    The adders and the forwarding sit in      timing at the slow corner,
         the die to the east banks in one cycle.             each bank port.                           accumulate run
   R9    A full field has 1,024 picks, which a     medium    The count takes bits [10:0].              full_field run
         10-bit count in the end word cannot
         hold.
   R10   An update write could meet a read on the  medium    Each bank issues its update reads first,  port assertion in the bank
         single port, with a write latency of 8              and writes return no sooner than 9        port, active in all bench
         against 9 reads or with two lanes                   cycles after the first read. With two     runs
         alternating.                                        lanes the neighbours of one bank are
                                                             read before those of the other.
   R11   Comparing peaks alone broke ties by       medium    {peak, index} is compared, and a valid    ties run
         visit order, and a lane with no                     bit marks a lane minimum.
         candidate read as peak 65,535 at index
         1023.
   R12   The decay factor could not represent      medium    The factor is (D + 1) / 65,536.           decay run and the model
         1.0, and each update with zero elapsed
         steps lost one step.
   R13   Record fields as wide as the stored sums  medium    Records carry 16-bit charge and 8-bit     accumulate run, 16 and 17
         saturated after two records.                        shots against 20 and 12 stored bits.      records to one subfield
   R14   Forwarding could merge a record with the  medium    Forwarding takes only writes in flight,   accumulate run, a field
         sums of the previous field.                         and its state is cleared with the memory  ending and the next
                                                             clear.                                    starting on one subfield
   R15   The two-lane update takes 553 to 557      minor     The plan states it: the bounds would      none needed at four lanes
         cycles, not 550.                                    become 560 cycles with two lanes. Four
                                                             lanes are built and two are not.
   R16   SRAM input hold, 0.85 to 0.91 ns at the   medium    About 350 delay cells are planned at the  timing, hold at the slow
         slow corner, exceeds the launching                  SRAM inputs, and useful skew may only     and fast corners
         register's clock to output of about 0.37            advance the SRAM clock.
         ns.
   R17   The ring ports had no clock in shift and  minor     The test-mode constraints time them       timing, constrained check
         capture modes.                                      against ``core_clk``.                     in shift and capture
   ====  ========================================  ========  ========================================  ==========================

The review also recomputed and found sound the word widths, the 22-bit model
time and 17-bit stamps, the bank mapping and the neighbour splits, the
four-lane budget and the time to the first pick, the SRAM read path, the
port budgets, the row width and macro orientation, the pin counts per side,
the b0 band that holds the west and east pins, the IR drop, and the chain
lengths and shift time.

3. Second review
================

The cases of the second review are listed below.

.. table:: Cases of the second review

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design                         Covered by
   ====  ========================================  ========  ========================================  ==========================
   S1    A ring reset while a field loads cleared  serious   The configured flag gates only the first  ring_reset run
         the configured flag. A new commit could             record of a field. A field whose first
         never become active, because the field's            record was accepted finishes loading and
         first record had passed, and the block              ordering with the active configuration,
         hung.                                               and the next field waits for a commit.
   S2    Frequent neighbour updates stopped the    serious   The step count is (n >> tshift) - (stamp  decay run and the model
         temperature of a subfield from decaying,            >> tshift), so the steps of successive
         because (now - stamp) >> tshift rounds              updates add up to those of the whole
         each short interval down to zero steps              elapsed time.
         while the stamp moves on.
   S3    A reset asserted asynchronously near a    serious   In the core domain both resets are        reset_edges run, crossings
         clock edge could corrupt core state that            synchronized in assertion as well as in
         must keep working, the configured flag              release and act only on ``core_clk``
         that feeds ``chg_ready`` and the                    edges. The reset lengths include that
         clock-gate enable of the active copy.               delay.
   ====  ========================================  ========  ========================================  ==========================

4. Closure record
=================

A reading of the signed-off layouts and their record before hand-off, and
the spare cells added for release 1.0, gave the cases below.

.. table:: Cases of the closure record

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design                         Covered by
   ====  ========================================  ========  ========================================  ==========================
   C1    The reset synchronizer's test bypass      medium    The bypass is the kit's                   equiv and rtl checks, the
         was a ``?:`` that synthesis mapped                  ``sg13g2_mux2_1``, instantiated in        both_resets and
         freely. Nothing kept it from a form that            ``reset_sync`` as the test clock mux      reset_edges runs
         glitches when the synchronized reset                is.
         changes with ``test_mode`` low.
   C2    The flow cut hold from both reset ports,  serious   The flow times the resets as the tester   timing, shift and capture
         so hold into the synchronizers' first               drives them, and repairs their hold.      modes at the fast corner
         stages in the scan modes was never                                                            (release-2)
         repaired. With the spare cells in, b0
         missed it by 34 ps.
   C3    A spare-cell grid over the band alone     minor     A spare group stands in each SRAM row's   floorplan check, spares
         left the reset synchronizer by the south            gap as well.                              rule
         pins 401 um from a group.
   ====  ========================================  ========  ========================================  ==========================

5. Release 1.1 review
=====================

The clipped bit of release 1.1 changes the function, so its specification
and its plan (SFSCHED design specification, section 13) were reviewed
against the requirements before any layout work, as the plan was. The
cases worked through were a clip in each bank and pipeline stage,
forwarding between records to one subfield, the field-end record, empty
fields, the waiting end word, both resets in each phase, the clear meeting
the end word, the timing of the taps, the spare-cell counts and scan. The
logic of the plan was found to compute the specified bit. The findings are
listed below.

.. table:: Findings of the release 1.1 review

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design                         Covered by
   ====  ========================================  ========  ========================================  ==========================
   E1    The flag flops are not scanned but are    serious   ``test_mode`` holds the OR of the flags   equiv and rtl checks of
         clocked while the chains shift, so they             at 0, in the RTL patch and in the         sfsched-a1 and -b1, which
         end a shift in a data-dependent state.              netlist (the r1c4 AOI gate), so bit 25    leave ``test_mode`` free
         A release 1.0 pattern that captures bit             captures as in release 1.0.
         25 of the order output with
         ``pick_valid`` low expects 0 and would
         get the flags.
   E2    The plan gave no tap distances for        medium    The taps and their slack before and       eco-1
         b0, and a distant group could eat the               after the change are recorded for both
         carry's slack.                                      outlines.
   E3    The flag logic has no tester pattern.     medium    Accepted and stated, with a functional    none (listed)
                                                             pattern that covers it at the tester.
   E4    The tap rule bounded the fanout of the    minor     The rule holds for the carries too:       fanout check of
         other taps but not of the carries.                  seven loads at most before the change.    sign-off
   E5    "One netlist" overstated what a1 and b1   minor     One logical netlist on the same spare     frozen and equiv checks
         share, since their repair buffers                   instances, with the tap names of each
         already differ.                                     outline in its own table.
   E6    The plan counted one gate behind the      minor     Two gates, the OAI and the AOI, as        eco-1
         carry, not two, and gave no slack for               corrected, with the paths' slack.
         the new paths.
   E7    ``pick_valid`` could be read as the       minor     The plan names the argmin unit's          equiv check, the clip cases
         port, which is high while earlier words             registered ``pick_valid``.
         wait, and would drop the bit.                                                                 of the accumulate run
   E8    The baseline slack figures named no run.  minor     The figures name their runs.              eco-1
   ====  ========================================  ========  ========================================  ==========================

6. Fast grade review
====================

The plan of the fast grade (SFSCHED design specification, section 14) was
reviewed against the grade's targets. The review read the locked limits and
the sign-off configuration of the grade, the constraints of
``constraints/fast`` with the shared files that they source, the clock step
of ``flow/fast``, the release layouts re-timed at 6.0 ns, the grade's first
a0 and b0 layouts (``macro_clocks.rpt``, the final timing reports and the
DEFs) and the timing of the grade's a0 sign-off. No layout, synthesis or
sign-off step was run for the review. The cases worked through were the read
path at the slow, typical and fast corners, the cost of the SRAM clock
advance at the SRAM inputs and at the capture registers in the functional,
shift and capture modes, the clock nets that the advance leaves, every value
that the constraints derive from the period, the outline, pins, spare
groups, scan chains and power grid against release 1.0, the cycle bounds
with a stage added, and the figures of section 14 against the reports that
they come from. The findings are listed below.

.. table:: Findings of the fast grade review

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design                         Covered by
   ====  ========================================  ========  ========================================  ==========================
   F1    The grade's RTL keeps release 1.1's       medium    A patch of the grade alone drops the      none (listed)
         ``clipped = |bank_clipped &&                        ``test_mode`` term and its comment, and
         !test_mode``, which was made for                    release 1.1's sources stay as they are.
         unscanned flags. In the grade the flags             The grade's own patterns then cover the
         are scanned, but with ``test_mode`` at 1            flag path.
         their OR never reaches bit 25, so scan
         cannot test the OR gates or the end
         word's leg of bit 25, and the comment
         beside the line is wrong.
   F2    The advance moves each ``A_CLK`` onto a   medium    Each step also bounds the ``A_CLK`` slew  fast-3 macro_clocks.rpt,
         tree net of level 9 to 13 with 1 to 6               (100 ps at the slow corner, the basis of  clocks check of sign-off
         other loads, driven from 66 to 489 um               the macro's clock to output) and the
         away. In release 1.0 each macro had its             driver's distance, or the advance ends
         own leaf buffer with 9 to 14 um of wire.            in a leaf buffer (sg13g2_buf_8) beside
         Only fanout is checked. In a0 the bank 3            the pin, driven from the chosen branch.
         charge RAM hangs on an sg13g2_buf_1, and            ``macro_clocks.rpt`` records both.
         its ``A_CLK`` slew is 186 ps at the slow
         corner and 117.5 ps at the typical one,
         against sign-off's limit of 150 ps and
         55 ps or less at every register.
   F3    Capture registers do not stay at the      medium    The capture registers are placed beside   setup slack of
         macro pins. In the grade bit 13 of a0's             their ``A_DOUT`` pins and fixed before    sfsched-fast-a0 and -b0
         bank 1 charge word sits 380 um from its             global placement, and a placement check   (listed)
         ``A_DOUT`` pin. In b0 bits 12 to 14 of              holds them within 150 um (section 10.1).
         bank 1's and bits 12 and 13 of bank 3's             Their paths into stage 4, the grade's
         charge word sit 631 to 661 um away, and             worst at sign-off (+0.087 ns in a0), are
         bit 1 of bank 2's thermal word 372 um.              then budgeted with the read path.
         These four macros took all four steps,
         and the three in b0 ended at +0.052,
         +0.239 and +0.068 ns, short of 0.25 ns,
         before repair and routing gained 0.22 to
         0.30 ns. The four buffered paths of
         section 14.2 are such registers too (up
         to 764 um in b0).
   F4    The advance stops after four steps        minor     The script reports every macro left       fast-3 macro_clocks.rpt
         without a message while the read slack              short of its margin, and the flow stops
         is still under the margin, and the flow             unless ``MACRO_READ_MARGIN`` is lowered
         goes on to repair.                                  on purpose.
   F5    Section 14.2 explains the late macro      minor     The text is corrected. The advance is     none needed
         clocks by the tree balancing both kinds             judged by the timed slack, as the script
         of sink. Without derates the re-timed               already does, and not by the arrival
         b0's bank 0 thermal RAM is clocked 0.07             difference.
         ns before its capture register (1.752 /
         1.05 against 1.653 / 0.95). The lateness
         is the 5% derate on the unshared clock
         path, and a step up the tree shortens
         the shared path and gives back part of
         the reconvergence credit (0.02 to 0.15
         ns in these paths).
   F6    Section 14 keeps release 1.0's scan       minor     The plan states that the grade keeps the  scan flush and chain list
         chains, but the grade's chains are                  eight chains, their ports and the domain  check of the grade
         stitched anew. With the four flags they             split, and has its own chain list and     (fast-checks)
         hold 1,267 flops in chains 0 to 4 and               patterns.
         1,265 in chain 5, against 1,266 in each
         in release 1.0, so release 1.0's chain
         description and patterns do not apply.
   F7    The interface specification gives         minor     A table of speed grades in section 2      interface specification,
         ``core_clk`` as 144 MHz (6.944 ns) only,            gives 6.944 ns and 6.0 ns and states      section 2
         and the grade's design description names            that the cycle bounds and reset lengths
         it as its specification.                            count cycles of either.
   F8    The grade's a0 sign-off reads its worst   minor     The grade repairs setup with a margin of  setup slack of
         setup path (``u_bank2.thermal_word[1]``             0.1 ns (``SETUP_SLACK_MARGIN``), and the  sfsched-fast-a0 and -b0
         to ``u_lane2.decay_step[1]``) at +0.087             plan states the allowance for every
         ns, 0.10 ns worse than the flow's +0.190            class of path.
         ns. The plan allows 0.06 ns for the read
         paths only, the flow repairs setup with
         no margin, and b0 has not been signed
         off.
   ====  ========================================  ========  ========================================  ==========================

The second layout of the grade (fast-3) took up F2, F4 and F8. The clock
step now gives the driver of a macro clock pin whose slew passes 100 ps at
the slow corner the strength of an sg13g2_buf_8, and writes the slew, the
wire length and any macro left short of its margin to ``macro_clocks.rpt``.
The flow continues after such a report, because repair and routing gained
0.22 to 0.30 ns on those paths in fast-2, and sign-off's slack is the
judge. Setup is repaired to a margin of 0.1 ns. The texts of F5, F6 and F7
were corrected. F1 is not taken up, because the grade keeps release 1.1's
RTL unless a timing report gives a reason to change it, so the OR of the
flags and bit 25 of the end word are covered by the bench's clip cases and
sign-off's gate-level runs but by no scan pattern, as in release 1.1. F3 is
not taken up either. The capture registers of four macros are pulled up to
661 um from their pins by their loads, and the clock advance and repair
cover those paths (section 14.2), so they stay listed with sign-off's slack
as their cover.

The figures of sections 14.1 and 14.2 follow from the re-timing reports,
including +0.085 and +0.205 ns after a 0.3 ns advance and +0.45 ns with the
typical figures. Every value of the grade's constraints that depends on the
period follows 6.0 ns. The scan ports take 1.2 ns in the functional mode, as
sign-off states, and so do ``scan_en`` and the resets in the flow's
constraints, while the crossing and reset bounds are 6.0 ns and the shift
and capture modes are release 1.0's at 40 ns. In the grade's layouts the die
and all 129 pins equal release 1.0's in both revisions. After the advance
the SRAM inputs keep 3.12 ns or more of setup and the capture registers 1.50
ns or more of hold at the fast corner in the routed layouts, and the
layouts' delay cells fall from 488 and 473 in release 1.0 to 246 and 233.
The a0 sign-off timing has no failing path in any mode or corner, the scan
paths into the capture registers keep 0.118 ns or more of hold at the fast
corner in shift, and the workload run at 6.0 ns gives 287 and 279 cycles.
The power and static-drop estimates scale with the frequency as stated, and
294,166 cycles take 1.765 ms at 6.0 ns.

Not checked were the sign-off of b0, which had not been run, the SRAM's
minimum cycle time, which its Liberty view does not give and whose datasheet
was not read, coupling on the longer macro clock branches, the DRC, antenna,
IR drop and power of the grade's layouts, the gate-level and four-state
runs, the spare groups beyond their count, and the +19.70 and +19.67 ns
scan-mode slack of release 1.0, for which no record was found.

The cases named for this review and what covers them are listed below.

.. table:: Named cases

   +----------------------------------------------------+----------------------------------------------------+
   | Case                                               | Covered by                                         |
   +====================================================+====================================================+
   | The read-path budget taken from typical figures (a | Re-timing of release 1.0's b0 at 6.0 ns (sections  |
   | 0.1 ns setup and no output buffer) leaves bank 3's | 14.1 and 14.2) and setup at the slow corner in     |
   | read path in b0 short after a 0.3 ns advance.      | sfsched-fast-b0                                    |
   +----------------------------------------------------+----------------------------------------------------+
   | A grade built from release 1.0 sends 0 in the      | Release 1.1's bench run with ``+period_ns=6`` on   |
   | ``clipped`` bit where release 1.1 sends 1.         | the grade, the gate-level runs of sign-off, and    |
   |                                                    | the grade's scan flush with its chain list check   |
   |                                                    | (fast-checks)                                      |
   +----------------------------------------------------+----------------------------------------------------+
   | The scan ports in the functional mode keep the     | Sign-off's SDC check of sfsched-fast-a0 and -b0    |
   | base grade's 1.389 ns where the SDC gives 1.2 ns.  | against ``signoff/sfsched_fast.toml`` (1.2 ns)     |
   +----------------------------------------------------+----------------------------------------------------+
   | A stage added in a lane spends 2 cycles a pick,    | The bench's pick_interval and first_pick goals of  |
   | not 1.                                             | 300 cycles in the workload run, and the full-field |
   |                                                    | run at 6.0 ns (fast-bench-long)                    |
   +----------------------------------------------------+----------------------------------------------------+

7. Low-power release review
===========================

The plan of release 1.3 (SFSCHED design specification, section 15, in draft)
was reviewed against the goal of 55.0 mW on the workload run and every other
target of release 1.0. The review read sections 1 to 5, 10 and 13 of the
specification, the SFSCHED interface specification, release 1.1's RTL, the
draft of the release 1.3 RTL patch, sign-off's per-instance power and timing of a1
and b1 (64.79 and 65.28 mW, as in eco-1), the typical Liberty views of the
SRAM and of sg13g2_slgcp_1 and sg13g2_sdfrbpq_1, the workload's case
generator, and sign-off's notes on its function checks and on clock gates.
The draft patch was simulated on release 1.1's patched copy in all twelve
bench runs and the full-field run, with monitors that counted the open
cycles of each gate, the SRAM accesses by kind and the sequence at each
macro's pins, and with a four-state check of every gated clock from reset.
No synthesis, layout, timing or sign-off step was run.

The cases worked through were the power budget from the measured power of
each gated group, the gates across both resets, test mode, scan shift and
capture, the memory clear, the first record after the clear and the pick
entering the updater, the timing of the enables and of the gated branches,
and the area of the alternatives against the floorplan check. The findings
are listed below.

.. table:: Findings of the low-power release review

   ====  ========================================  ========  ========================================  ==========================
   No.   Failing case                              Severity  Fix in the design (proposed)              Covered by
   ====  ========================================  ========  ========================================  ==========================
   L1    The lane gate of stages 2 to 5 opens      medium    The data of each stage take a gate of     full-field power run on
         while any of four stages holds a                    their own, enabled by the candidate and   the gated netlist, beside
         candidate or an update, so one candidate            update flags of the stage before (four    sign-off's power of both
         keeps it open for four cycles. In the               gates a lane). They are then closed in    layouts
         full-field run about half of the scanned            about 55% of the full-field cycles and
         elements are candidates, as the plan                98% of the workload's. Section 15.2
         says, but the gate is open in 75% of the            gives the full field's figure from a
         cycles and closed in 25%. It saves about            measured run.
         3.5 mW there, a quarter of its workload
         figure and not half.
   L2    Means 4 gates the charge and thermal      medium    The 256 write-data registers take a gate  sign-off's power of both
         request registers on any request, and               of their own, enabled by the write        layouts
         every scan read is one. The gates are               request alone, which is high in 7 to 8%
         open in 86% (charge) and 89% (thermal)              of the workload's cycles. This saves 1.8
         of the workload's cycles, and the means             to 2.0 mW. The addresses stay on the
         saves about 0.3 mW, not 1.5 mW.                     request gate.
   L3    Several enables are not a few levels of   medium    Each of these gates takes a wider enable  setup of every clock-
         OR over pipeline flags. The minimum                 from local registers, and the exact load  gating check at the slow
         gate's passes a 26-bit comparison                   condition stays on the D pins:            corner and hold at the
         (+1.344 ns to the D pins in b1 at the               scan_start or result_candidate for the    fast corner in sign-off,
         slow corner), the order output's starts             minimum, push or entry_valid[0] for the   placed timing of both
         at the pick_ready port (+1.022 ns, the              order output, input_taken or head_valid   revisions
         block's worst port path), the loader's              for the loader. The flow reports the
         take the ready bits of four bank ports              enable check of every gate at each
         (+1.914 ns) and the request gates take              corner.
         the sequencer's phase, which reaches the
         bank registers with +2.254 ns. At a gate
         placed at the root of its subtree each
         of these checks loses the subtree's
         insertion delay and the gate's setup.
   L4    About 990 register-to-register paths      medium    The plan budgets the hold cells in area   hold in all three modes at
         without logic now cross from the free               and power. At 16.33 um2 each, 1,000       the fast corner in sign-
         clock to a gated branch or between two              would take 0.7 points of b0. The clock    off, placed cells by kind,
         gates: capture registers into stage 1,              step reports the skew between each gated  utilization in the
         stage 1 into stage 2, the result into               subtree and the free registers that feed  floorplan check
         the minimum, the loader into the record             it or take its data.
         stages, the best candidate into the
         pick. The scan chains, stitched by
         location, cross the same branches. The
         tree builder balances gated against free
         branches coarsely, and release 1.1 holds
         +0.089 ns (func) and +0.075 ns (shift)
         at the fast corner in b1. The plan's
         table gives the means no area, and its
         margin names the hold cells without
         counting them.
   L5    The 1,024-bit candidate vector is priced  medium    Both forms are priced with their logic,   placement of both
         by its flops alone. 1,024                           clock power and hold cells, and the plan  revisions with the chosen
         sg13g2_sdfrbpq_1 take 65,028 um2, which             states that the vector does not fit       form, the floorplan check
         is 2.8 points of b0's core of 2,324,582             release 1.0's outlines. The 256-bit map,  and global-route overflow
         um2, not 3.5. With the set and clear                about 25,000 um2 or 1.1 points with its
         decode and four 256-to-1 flag selects it            logic, stays the fallback.
         takes about 102,000 um2 (4.4 points), so
         b0 reaches about 58.9% and a0 53.6%,
         above the floorplan check's limits of
         57% and 52%. Its own clocked flops would
         also cost about 8 mW unless gated.
   L6    The plan does not keep release 1.3's      serious   Release 1.3 keeps its settings, hooks     make signoff from a clean
         layout apart from releases 1.0 to 1.2.              and constraints in folders of its own,    checkout, rebuilding
         Its layouts are named a0 and b0 like                as the fast grade does, and builds and    releases 1.0 to 1.2 with
         release 1.0's and have no build folder              signs off in its own build folder under   the figures recorded in
         of their own. If the floorplan check                its own names. The floorplan check holds  runs/signoff.csv
         held the 150 um capture-register rule               the 150 um rule for release 1.3's
         for every layout, the fast grade's                  layouts only and reports the distance
         capture registers (up to 661 um, finding            for the others.
         F3) would stop make signoff.
   L7    The draft patch gates registers that the  minor     Section 15 lists every gate with its      equivalence of the final
         plan does not list: the argmin unit's               registers and enable, and states the      netlists with release
         pick registers, the loader's queue and              test-mode change, which release 1.3 can   1.3's RTL, scan flush of
         output registers and the order output's             make because its flags are scanned (fast  both layouts
         entries, 290 registers and 2.1 to 2.3 mW            grade review, F1).
         on the workload. It also drops test_mode
         from the OR of the clip flags, so bit 25
         of the end word captures the flags in
         scan test, unlike release 1.1.
   L8    The power split mislabels some figures.   minor     The text is corrected.                    none needed
         The lanes' 14.96 mW are their registers
         alone, because the logic cells of the
         flat netlist fall in the 0.68 mW of
         combinational logic. An idle clocked
         flop costs 6.2 uW (the spare flops of
         b1), not 5 uW. The clock network below a
         gate is 1.5 to 1.6 uW a register at the
         leaf buffers and 2.1 to 2.5 uW over the
         whole tree, so 2.4 uW is the upper end.
   L9    Two reset cases are not yet made. Every   minor     The four-state run checks the gated       own tests in
         gated clock, the two of release 1.1                 clocks from the first low phase after     tests/low_power, run by
         included, is unknown in the first high              the synchronized reset asserts. The own   make low-power-tests
         phase after the synchronized reset                  test presents a record in the first
         asserts, because the latch took its                 cycle after a clear that follows a core
         enable before the reset acted, so a                 reset, a ring reset and both.
         four-state check that starts at the
         reset fails on release 1.1 as well. No
         bench run presents a record in the first
         cycle after the clear that follows both
         resets (the earliest is 310 cycles after
         it).
   ====  ========================================  ========  ========================================  ==========================

The savings below are recomputed from sign-off's per-instance power of b1
and the share of cycles in which each gate of the draft is closed, counted
in the workload run (20,067 cycles) and the full-field run (297,227 cycles).
The lower figure adds the leaf clock buffers above each register, the higher
one its share of the whole tree. The full-field figures take the workload's
power per register, because no full-field power was measured.

.. table:: Recomputed savings, b1 (mW)

   ======================================  =========  ========  ============  ========  ============
   Gated group                             Registers  Closed,   Saving,       Closed,   Saving, full
                                                      workload  workload      full      field
                                                                              field
   ======================================  =========  ========  ============  ========  ============
   Means 1, stages 2 to 5 and write-back   1,664      95.1%     12.5 to 13.6  25.2%     3.3 to 3.6
   Means 1, lane minimum                   236        99.3%     1.6 to 1.7    98.1%     1.6 to 1.7
   Means 2, stage 1                        312        19.4%     0.5           9.7%      0.2
   Means 3, record stages                  576        99.5%     3.9 to 4.3    99.6%     3.9 to 4.3
   Means 4 as drafted, request registers   320        12.6%     0.3           9.5%      0.2
   Means 4, write data gated on writes     320        92.5%     1.8 to 2.0    98.8%     1.9 to 2.1
   Means 5, weight and centre              204        97.7%     1.4 to 1.5    97.0%     1.4 to 1.5
   Other gates of the draft                290        99.6%     2.1 to 2.3    99.6%     2.1 to 2.3
   Means 1 to 5 as drafted                 3,312                20.2 to 21.9            10.6 to 11.6
   Every gate of the draft                 3,602                22.2 to 24.2            12.7 to 13.9
   ======================================  =========  ========  ============  ========  ============

On the workload the five means save 20.2 to 21.9 mW as drafted, before the
gates, hold cells and tree changes are paid for, against the 10.3 mW that b0
must lose (9.8 mW in a0). The goal is therefore cleared with about 10 mW of
margin, and the fixes of L1 and L2 add about 2 mW more. A full field saves
about 11 to 14 mW by the same count, more than half of it outside the lanes.

The review found sound the group and unit figures of section 15.1 against
sign-off's reports, including the 0.17 mW of the ring and the copies, and
the claim that every SRAM read of release 1.1 is still made. In every run
the read and write counts and the running signature of enables, addresses
and write data at each of the eight macros equal release 1.1's. The draft
passes all twelve bench runs in four states, the two reset runs from a
random state, and orders the full field in 294,166 cycles, with 287 and 279
cycles in the workload. Every enable is formed in the cycle of its load from
registers that the core reset clears (and the pick_ready port in the order
output), the gated registers keep release 1.1's resets, and scan_en opens
every gate in a shift. After the first high phase that follows the
synchronized reset, no gated clock was unknown in 21,000 to 40,000 samples
of each of five bench runs in four states. The 256-bit map skips at least
90% of the workload's empty reads, because no workload field loads more than
25 subfields.

Not checked were the timing of the enables, the skew of the gated branches
and the hold cells, for which no netlist or tree exists, and which were
judged from release 1.1's reports and sign-off's notes. The power of the
full field was not measured. The behaviour of the gated registers in scan
capture under a pattern generator, the scan flush, the equivalence, the
mutants and the gate-level runs were not run. The draft patch was read as it
stood at the time of the review.

The cases named for this review and what covers them are listed below.

.. table:: Named cases

   +----------------------------------------------------+----------------------------------------------------+
   | Case                                               | Covered by                                         |
   +====================================================+====================================================+
   | A saving counted on written subfields alone is     | Sign-off's power of both layouts and the power of  |
   | small on the workload. Its sparse fields make      | the full-field run                                 |
   | 63,488 scan reads of a subfield, of which 506      |                                                    |
   | (0.8%) are of written subfields and all but        |                                                    |
   | another 506 of empty ones, so skipping the written |                                                    |
   | ones saves about 0.2 mW of the macros' 25.3 mW at  |                                                    |
   | 26.0 pJ a read. This plan's lane gates key on      |                                                    |
   | candidates (W = 0 and s > 0), so its workload      |                                                    |
   | saving does come from the empty subfields, but in  |                                                    |
   | a full field, where half the reads are of written  |                                                    |
   | subfields, the lane gates save about a quarter of  |                                                    |
   | their workload figure (L1).                        |                                                    |
   +----------------------------------------------------+----------------------------------------------------+
   | If an SRAM read were skipped, the capture          | The own stale-word test at bank address 0 in       |
   | registers would keep the macro's last word. When a | tests/low_power, and sign-off's mutants on the     |
   | bank's address 0 holds an empty or written         | valid bit that travels with each address (in this  |
   | subfield and follows a candidate read, the lane    | plan the stage flags)                              |
   | would take the stale words as a candidate at index |                                                    |
   | 0, which wins ties, and pick a written subfield    |                                                    |
   | again. This plan skips no read. In all twelve      |                                                    |
   | bench runs and the full-field run the draft gives  |                                                    |
   | each macro the same sequence of enables, addresses |                                                    |
   | and write data as release 1.1. The case applies to |                                                    |
   | the vector and the map, which need a valid bit     |                                                    |
   | with each address, and here to the gated data      |                                                    |
   | stages, which rely on the flags that stay on the   |                                                    |
   | free clock.                                        |                                                    |
   +----------------------------------------------------+----------------------------------------------------+
   | An enable loaded into a register from the state    | The own test with a record in the first cycle      |
   | that raises a handshake opens its gate one cycle   | after the clear and after each reset, and the      |
   | late. A charge record accepted in the first cycle  | four-state run with no unknown gated clock after   |
   | after the memory clear, or a pick as it enters the | reset, both in tests/low_power                     |
   | updater, is then lost. The draft forms every       |                                                    |
   | enable in the cycle of its load, and copies with   |                                                    |
   | the record enable or the take registered fail the  |                                                    |
   | workload and core_reset runs. The bench makes the  |                                                    |
   | first-cycle record after plain clears and after a  |                                                    |
   | core or ring reset alone, but not after both.      |                                                    |
   +----------------------------------------------------+----------------------------------------------------+
   | A 1,024-bit candidate vector takes about 65,000    | Placement of both revisions with the chosen form,  |
   | um2 in scan flops and about 4 points of            | the floorplan check and global-route overflow,     |
   | utilization with its logic, which moves b0 from    | against the 256-bit map priced beside it           |
   | 55% to about 59% in its narrow channels. The plan  |                                                    |
   | prices it at 3.5 points to 58% and leaves the      |                                                    |
   | logic out (L5). No means of this plan adds area    |                                                    |
   | beyond the gates and the hold cells (L4).          |                                                    |
   +----------------------------------------------------+----------------------------------------------------+
   | Release 1.3 edits made in place in release 1.0's   | make signoff from a clean checkout, rebuilding     |
   | RTL or in the common flow files would change       | releases 1.0 to 1.2 with their recorded figures    |
   | releases 1.0 to 1.2. The plan patches a copy of    |                                                    |
   | release 1.1's sources, and the draft patch applies |                                                    |
   | to that copy but not to release 1.0's RTL (1 of 12 |                                                    |
   | hunks fails). The layout folders, names and the    |                                                    |
   | capture-register rule are not yet kept apart (L6). |                                                    |
   +----------------------------------------------------+----------------------------------------------------+

Release 1.3 took up L3, L4, L6, L7, L8 and L9 and declined L1, L2 and
the vector of L5. The plan's first layout (lp-1) met the goal with about
11 mW to spare on both revisions (44.1 mW), so no gate was split or added
after the review. In lp-1's mutant draw three mutants on the stage flags
were caught (20, 30 and 95), and four that only drop a flag's reset survived
(32, 106, 109 and 111). Such a flag is loaded at the first edge after reset,
before any element enters the lane, so by reasoning, not by proof, no output
can differ. The candidate vector and the map were not built, so their area
rests on the pricing of section 15.4 and no placement covers them. Each
finding and what answers it are listed below.

.. table:: Answers to the low-power release review

   ====  ========================================================================  ===============================
   No.   Answer                                                                    Evidence
   ====  ========================================================================  ===============================
   L1    Declined. The lanes keep one gate for stages 2 to 5, and the full         full-field-power, lp-1
         field's power is reported as measured by sign-off's power check on the
         full-field run, not as half the workload's saving.
   L2    Declined. The request registers keep one gate each, and section 15.2      sign-off power of both layouts
         gives their saving as measured. Splitting off the write data is listed
         as a further 1.8 to 2.0 mW.
   L3    Every gating check is reported at both corners behind the tree            clock_gates.rpt of lp-1,
         (``clock_gates.rpt``). The worst, the lane minimum's gate, keeps 1.00     slack check of sign-off
         ns of setup at the slow corner, and the order output's 1.02 ns, so the
         enables were not widened.
   L4    Hold is repaired in all three modes as before, and sign-off's hold        slack check of sign-off,
         slack and placed cells are recorded in lp-1.                              placed cells in lp-1
   L5    The vector is priced with its logic in section 15.4 and does not fit      section 15.4
         release 1.0's outlines. The 256-bit map stays the fallback.
   L6    Release 1.3 builds in ``build/low_power`` with its own settings,          make signoff, floorplan check
         hooks and configuration (``sfsched-low-power-$rev``), and the floorplan
         check holds the 150 um rule only where ``CAPTURE_REACH`` is given.
   L7    Section 15.3 lists every gate, and section 15.5 states the test-mode      equivalence of both layouts,
         change, which the scanned flags allow.                                    scan capture of the clip leg
   L8    Corrected in section 15.1.                                                none needed
   L9    ``gate_clocks`` checks from the third core edge after the core reset      make low-power-tests
         synchronizers release, and ``late_enable`` sends a record as soon as
         the loader can take it after the memory clear, after a core reset,
         after a ring reset and after both.
   ====  ========================================================================  ===============================

8. Compact outline review
=========================

The plan of release 1.4 (SFSCHED design specification, section 16, in
draft) was given to one reviewer who had not worked on it, with the
specification and nothing else of the project: no runs, layouts, reports
or other documents. The reviewer worked the outline on the row grid, the
utilization window, the area budget by class, the band and centre-column
densities, the pin spans and pitches, the capture distances and spare
reach in the shorter band, the static drop against the feed points and
the scan chains by calculation, with the sizes of the kit's LEF and
Liberty files. No layout, timing or sign-off step was run for the review. No case
broke a limit. Two were rated medium: the band density, whose map had no
limit, and the utilization window, which was stated for placement while
the figure of 68% is the routed one. The findings are listed below with
the test or run that covers each.

.. table:: Findings of the compact outline review

   ====  ==========================================  ========  ==========================================  ==============================
   No.   Case worked                                 Severity  Fix in the plan                             Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   C1    The height on the row grid against          holds     The basis text was corrected: the core is   sign-off's die-area goal
         2,000,000 um2. 2,124.96 x 941.2 um is                 4,343 sites, section 8.1 gives the 22.68    (1,992,023 um2 in compact-1),
         2,000,012 um2, so the height must be at               um margins of the south and north sides,    the floorplan check's
         most 941.19 um. With a0's margins 236                 and the thinner margins are stated as off   die_area rule and its fault
         rows fit: a die of 937.44 um, 1,992,023               the grid or under the least margin.         case one row taller
         um2. A 237th row needs 941.22 um and is                                                           (941.22 um, 2,000,055 um2)
         55 um2 over.
   C2    a0's outline goal and utilization do not    holds     None. The c0 pins are checked against       the floorplan check held to
         apply to c0. At 68% c0 fails a0's 52%                 a0's by place and order.                    c0's figures, its outline
         ceiling and b0's 57%, so it needs its own                                                         fault case, compact-pins with
         window, which the plan gives.                                                                     its swapped-pin fault case
   C3    Band density of about 66%. The budget       medium    The comparison with a0 is made on the       the placed density map and
         takes 66.4% of the band between the                   same basis (43.5%), the placement           the trial global route of
         keep-outs and 62.1% of the free core.                 density of 0.70 is stated, and the map is   compact-1, read and committed
         a0's band is 43.5% on the same basis,                 read in the centre column and along the     before detailed routing
         not 41%. The ring and configuration                   pin edges together with the congestion.
         copies alone would fill 80% of the                    A pass or fail limit on the map was not
         centre column. The map has no limit.                  added: the map is read, beside the trial
                                                               global route's overflow.
   C4    The utilization window of 58% to 70% is     medium    Both figures are stated, about 66% placed   the floorplan check on c0's
         stated before the tree, while 68% is the              and 68.6% routed, and the check holds the   placed layout in CI and on
         routed figure. A layout at 69.9% placed               window on the routed layout too.            its routed layout at sign-off
         would route near 72.5%.
   C5    The static drop rises about 1.5 times       holds     The baseline is release 1.3's a0 (0.10%,    sign-off's IR check on c0 at
         (0.15% from 0.10%). The 1.5 holds for the             0.12% on a full field), the 1.5 is stated   the workload and on the full
         band's logic current only. The macros'                for the band, and the macros and strap      field
         current is unchanged, and a strap's end               ends are named. A run with the feeds
         beyond its last feed may hold the worst               shifted by 100 um was not made.
         point.
   C6    Scan chains of the built design: 9,063      holds     Section 11 restates the chains as built,    the scan flush on c0's final
         flops, 7,600 in six core chains and 1,463             and section 16.6 names the flush on c0's    netlist with its own chain
         in two ring chains of 732 and 731, 50.7 us            own chain list.                             list (compact-checks)
         a pattern.
   C7    Capture registers in the shorter band may   minor     None.                                       the floorplan check's capture
         land in pin-edge strips at 66% density.                                                           rule on c0 (48.5 um at most)
   C8    Spare reach in the shorter band: about      holds     The rule's section reference was            the floorplan check's spares
         239 um in the band and 259 um in the                  corrected to section 8.6.                   rule (260 um at most)
         gaps, under 300 um.
   C9    The west and east pins at 12.18 um span     holds     The reason for the spreading is stated.     compact-pins and the views
         597 and 402 um, centred on the band.                                                              check of the abstract's pins
   C10   "Each read input pin keeps its antenna      minor     The rule is stated as the 61 inputs that    the floorplan check's
         diode" was not defined in the                         reach a gate, each with its diode beside    port_diodes rule
         specification.                                        the gate nearest to its pin.
   C11   The area budget by class adds up. The       holds     The plan now says the routed area.          make area-classes on c0
         plan said placed area where it meant the
         routed one.
   ====  ==========================================  ========  ==========================================  ==============================

9. Full-field power review
==========================

The plan of release 1.5 (SFSCHED design specification, section 17, in
draft) was given to one reviewer who had not worked on it, with the design
and interface specifications and nothing else of the project: no RTL,
runs, layouts or reports. The reviewer worked the map's port by phase, the
read ahead cycle by cycle, the skip rules, resets, the power budget and
the floorplan by calculation, with the kit's LEF, Liberty and SRAM models. No
simulation, layout or sign-off step was run for the review. No case broke
the function or a limit. Four were rated medium, all for what the plan
left unstated: the cycle in which the scan starts after the update, where
the loop stalls, which scripts must take the ninth macro, and the missing
build and sign-off subsection. The findings are listed below with the test
or run that covers each.

.. table:: Findings of the full-field power review

   ====  ==========================================  ========  ==========================================  ==============================
   No.   Case worked                                 Severity  Fix in the plan                             Covered by
   ====  ==========================================  ========  ==========================================  ==============================
   P1    Two loader sets meet on the map's port.     holds     The plan now says that the set comes from   the own test two_banks (a
         Records to bank 0, bank 1, none and bank              the loader's output register.               held write meets another
         0 are taken in cycles t, t + 1 and t + 3.                                                         bank's charge write in every
         The last read holds bank 0's first write                                                          field, 43 cycles), its fault
         to t + 5, where bank 1 also writes. Sets                                                          copy that sets the flag with
         issued with the charge write would meet                                                           the charge write, the map's
         there and lose a flag. Sets issued at the                                                         port assertion in every run;
         take come one a cycle.                                                                            the locked bench reaches the
                                                                                                           case in 11 of its 12 runs
   P2    The saving is about 13.6 mW, neither 13.0   holds     The saving is given as 13.6 mW with its     sign-off's power check on the
         nor 13.4. Scan reads removed save 13.22               parts, and the map's idle cycles are        full-field run, by group, and
         mW, idle banks cost 0.15 mW, the map's                listed.                                     on the workload run
         reads 1.30 mW, its writes and idle 0.02
         mW. The gates save 2.21 mW and 34 new
         registers cost 0.27 mW. Expected 50.52
         and 50.42 mW, 4.5 mW under 55.0 mW, and
         19.33 mW on the workload.
   P3    The four-cycle read ahead, worked cycle     holds     None. A tag carried with the flag in        the read-activity test (each
         by cycle for addresses 0, 3, 4, 252 and               simulation was proposed and not added,      bank's scan reads equal the
         255. Each flag reaches scan_candidate in              since the tests below fail on a flag one    count of section 17.3 on the
         the cycle its address is swept, and the               cycle off.                                  workload and a full field),
         drain stays at 10 cycles, so a lowest                                                             stale_words with tied
         peak at addresses 253 to 255 is picked                                                            candidates at the last bank
         right.                                                                                            addresses and its fault copy
                                                                                                           with the flag a cycle early
   P4    A skipped element can never become the      holds     The plan states that the lane's candidate   stale_words and its fault
         minimum, provided that the candidate test             test takes the valid bit.                   copy that skips the read at
         takes the valid bit.                                                                              bank address 0
   P5    The written flag is written 15 cycles       holds     None.                                       the read-activity test on a
         before the next scan's first map read.                                                            full field (no written
                                                                                                           subfield read)
   P6    Every core reset passes through the         holds     None.                                       late_enable and gate_clocks
         clear, and a ring reset leaves the map.                                                           on release 1.5, the bench's
                                                                                                           reset runs
   P7    The first scan of a field reads bank        holds     None.                                       the workload run and the
         addresses 0 to 3 in full, 152 macro                                                               read-activity test (2.67
         reads on the workload.                                                                            empty reads a pick)
   P8    The loaded flag's margin is about five      minor     The argument is given from the scan's       the read-activity and
         cycles for a field's last record, not                 start, once the record stages are idle.     two_banks tests; no case of
         hundreds.                                                                                         its own with the field-end
                                                                                                           record alone carrying shots
   P9    The reads of addresses 0 to 3 in update     medium    The plan states the update's 19 cycles      the read-activity test, whose
         cycles 15 to 18 are right only if the                 and that the scan starts after them, four   counts fail on a flag one
         scan starts in update cycle 19, which the             cycles after the first read ahead.          cycle off (stale_words fault)
         plan did not state.
   P10   A stall between update cycle 15 and scan    medium    The plan states that the loop waits for     the bench's backpressure run
         cycle 3 would misplace flags, and the                 pick_ready only before update_start.        with pick_ready low, on
         plan did not say where the loop stalls.                                                           release 1.5's RTL
   P11   Scripts that find the SRAM master or        medium    The spare script finds the band from the    the floorplan check's
         count eight macros would miss the map or              two SRAM rows alone, the capture rule       band_macros rule, its capture
         move the spare groups.                                takes 264 registers, and the floorplan      rule (264 registers) with a
                                                               check holds the map to the band.            fault case on the map
   P12   No build and sign-off subsection, no        medium    Section 17.8 was added.                     make signoff-field-power
         check named for 55.0 and 44.1 mW.
   P13   The map's new paths cross 0.6 to 1.44 mm    holds     None.                                       sign-off's timing check
         of the band with several ns to spare.
   P14   The map's place clears the spare groups     minor     The keep-out at the north and south edges   the floorplan check's
         by 102 to 128 um, and its south keep-out              is given. The density near bank 3 in b0     keep-out rule, the placed
         was not given.                                        is read at placement.                       density map of fp-1
   P15   The map's logic is about 3,600 um2, not     minor     The figures were corrected.                 the floorplan check's
         2,500, and b0 comes to about 55.7%.                                                               utilization on fp-1
   P16   Idle banks with A_REN high cost 0.15 mW     minor     The wrapper's ties are stated. Driving      sign-off's power by group
         on a full field, and the map wrapper's                A_REN only when enabled was not taken.
         ties were not stated.
   P17   The map's read path leaves 1.16 ns after    holds     None.                                       sign-off's timing check
         a clock to output of 5.28 ns, and each of
         its 27 inputs needs one delay cell.
   P18   Scan grows to 9,097 flops, chains of        minor     Section 11's table is brought up to date.   the scan flush on release
         about 1,273, and sections 11 and 12 were                                                          1.5's final netlists
         not updated.
   P19   The flags were priced at 11 mW in section   minor     Section 17.1 gives one basis and names      none
         15.4 and about 13 mW in section 17.1.                 the earlier figure.
   ====  ==========================================  ========  ==========================================  ==============================

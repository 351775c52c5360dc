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
   R15   The two-lane update takes 553 to 557      minor     The plan states it, and the bounds        none needed at four lanes
         cycles, not 550.                                    become 560 cycles if LANES is set to 2.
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


.. ============================================================================
.. mutants.rst : mutants that the testbench does not catch
.. ============================================================================

=============================================
mutants: survivors of the testbench
=============================================

1. Result
=========

The sign-off command's mutant check puts 30 mutants into the RTL, 20 of
them in control logic, and runs the twelve testbench runs on each. Run
mutants-2 (``--only bench,coverage,mutants`` at ``3aefccc``) gave the
figures below, against those of signoff-4 at ``d1565ca``.

=====================================  ==================  ==================
Figure                                 signoff-4           mutants-2
=====================================  ==================  ==================
Testbench runs                         11                  12
Line coverage                          98.6%               98.6%
Branch coverage                        97.1%               97.7%
Mutants caught, all                    27 of 30            28 of 30
Mutants caught, control                17 of 20            17 of 20
=====================================  ==================  ==================

2. Caught by a new run
======================

Survivor 13 held the select of the test clock mux at 0, so the ring domain
stayed on ``ring_clk`` in test mode. No run set ``test_mode``. The
``test_clock`` run now holds ``ring_clk`` still in test mode and shifts two
frames through the ring on ``core_clk``, checking each byte on
``ring_out``. The mutant fails it::

  BENCH FAIL at 4280.000 ns: ring_busy still high 100 core_clk cycles after the resets

3. Survivors
============

The five mutants below survive. For each, the reason it is believed to be
invisible at the ports is given, worked out from the RTL around the mutated
line and the unit's handshakes with its neighbours. None of them was proved,
by an equivalence check or otherwise, so each remains a listed weakness of
the testbench.

====  =======================================  ==================================================
No.   Mutant                                   Why no run sees it
====  =======================================  ==================================================
12    First stage of the commit request        During a core reset the clock runs, so the stage
      synchronizer never reset                 reloads the request within one cycle. A request
                                               that is high through a core reset is then seen one
                                               cycle sooner, and ``ring_busy`` falls one cycle
                                               earlier, inside the interface's bound of 8 ring
                                               cycles.
14    Clock of the configuration-copy gate     The active copy loads on the falling edge of the
      inverted                                 same cycle. The pending copy is held steady by the
                                               handshake around that edge, and nothing reads the
                                               active copy in that half cycle.
98    Argmin pick registers load on every      After the last lane result of a scan the argmin
      cycle, not only at ``take``              inputs stay unchanged until the pick has been used
                                               by the kernel update, so reloading gives the same
                                               value.
99    Update elements marked as candidates     Candidate marks of update passes do not reach the
                                               argmin, which takes its result only after the
                                               drain of a scan pass.
113   Stage-2 candidate flag of lane 1 never   The flag is written in the first cycle of every
      reset                                    scan before any stage reads it.
====  =======================================  ==================================================

Survivors 12 and 14 concern timing that the interface allows to vary, so a
check that caught them would have to be tighter than the specification. For
98, 99 and 113 a sequential equivalence check of each mutant against the RTL
would settle the question. That check was not run.

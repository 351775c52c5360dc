.. ============================================================================
.. bench.rst : run record of the testbench and its timing checks
.. ============================================================================

==============================================
bench: run record of the SFSCHED testbench
==============================================

1. Testbench
============

The testbench ``tb/sfsched_tb.sv`` drives the charge, pick and ring ports of
one ``sfsched`` and checks every pick word against the case files in
``tests/cases``. The case files are written by ``model/gen_cases.py`` from
the reference model ``model/sfsched_model.py``. Where a run uses a frame or
field that no case file holds, the testbench orders the field with its own
copy of the model, which the case files keep bit-exact. Besides the words it
holds the ports to the handshake, reset, busy and loading rules of the
SFSCHED interface specification. A run ends with ``BENCH PASS`` or with
``BENCH FAIL`` lines, and a watchdog ends any run in which nothing moves for
40,000 core cycles.

The twelve runs are listed in ``design.json``. ``make bench-verilator`` runs
them in Verilator, as the sign-off command does, and ``make bench`` runs them
in the four-state simulator, where both_resets and reset_edges start from a
random register state.

2. Runs
=======

Each run is listed below with what it checks beyond the checks that every
run makes (section 3).

.. table:: Testbench runs

   ============== =====================================================================
   Run            Checks
   ============== =====================================================================
   workload       five fields with ``pick_ready`` high, one with a full neighbourhood
                  and one with corner picks, measuring ``pick_interval`` and
                  ``first_pick`` and holding both to 300 cycles
   backpressure   random ``pick_ready``, stalls of 3,000 and 4,000 cycles with the
                  order output full, one across an end word and the next load, and
                  bursts of stalls, after which the waiting words leave back to back
   ties           equal peaks under a flat frame, peaks saturated at 65,535, and
                  mirrored neighbours under a symmetric kernel, lower index first
   accumulate     16 and 17 records to one subfield in each bank, records interleaved
                  over banks, a field ending and the next starting on one subfield,
                  empty fields
   commit         commits while a field loads, while it is ordered, with shift and
                  commit on one edge, while busy, inside the memory clear and twice
                  while idle, and a commit racing a field's first record at 0 to 7
                  core cycles
   core_reset     core reset while loading, while ordering with words waiting, in
                  the memory clear, during a commit handshake and while idle
   ring_reset     ring reset while loading, while ordering, with a frame pending and
                  in each cycle of the commit handshake, the next field waiting for
                  a commit
   both_resets    both resets at their minimum lengths, the core's inside the ring's,
                  in three phases of a field
   decay          four frames with tshift 7, 5, 3 and 0, clusters that decay step by
                  step, and sweep fields that bring 1,363 of 1,443 stored frame bits
                  to a pick word
   reset_edges    core reset close to ring_clk edges during a handshake, ring reset
                  close to core_clk edges before a first record, core reset close to
                  a first record with a frame pending
   random         ten random fields, frames and commits in any phase, random
                  ``pick_ready`` and resets (seed 1)
   test_clock     scan capture with ``ring_clk`` held, two frames shifted on
                  ``core_clk``, each byte on ``ring_out`` 182 shifts later
   ============== =====================================================================

3. Checks made in every run
===========================

The checks below are made in every run that reaches the state in question,
with the section of the interface specification that each follows.

.. table:: Checks of every run

   ============================================ ===============================================
   Check                                        Interface specification
   ============================================ ===============================================
   each word equals the model's, in order       5.2 Predicted peak, 5.3 Update, 3.2 Pick word
   a waiting word is held until taken           2 Ports
   no record while a field is ordered           1 Function
   no record inside the memory clear            5.4 Timing of the loop, 6 Resets
   ports take no transfer in a reset            6 Resets
   busy on the edge after a commit, and at      4.2 Commit and copies
   most 8 ring_clk cycles
   busy high at once in a ring reset            6 Resets
   busy falls on the third ring_clk edge after  6 Resets
   a ring reset
   a burst takes at most n - 1 + p cycles       5.5 Loading rate
   ``ring_out`` shows ring byte 181             4.1 Frame
   ============================================ ===============================================

4. Checks at the specification's wording
=========================================

4.1 How they were found
-----------------------

Every check that compares a time or a count was read against the section of
the interface specification that it follows. A check was taken as following
the specification's looser wording where its limit was the specification's
own figure, or where the specification gave no figure and the check only
waited. The RTL's behaviour at each such check was then measured with a copy
of the testbench that printed the measured figure (all twelve runs, seeds 1
to 5, ``build/bench_check/probe``). The git history holds no stricter form of
any check, because the testbench was committed once it passed. The three
checks named in section 4.2 carried a comment that conceded the looser form
("may take the old or the new frame", "a little more for the loader's input
stage", "a watchdog, not a timing check"). The other checks found at the
specification's wording are listed in section 4.3.

The measured figures of the three are given below.

.. table:: The three checks, before this change

   ======================= ====================== ========================== ===============================
   Check                   Specification          Testbench limit            RTL, probe runs
   ======================= ====================== ========================== ===============================
   commit racing a first   4.2 Commit and copies, either frame, whole, for   old frame for a record released
   record                  "within a few core     a first record during the  0 to 2 core cycles after the
                           cycles"                handshake                  commit edge, new frame for 3 to
                                                                             7, in all five seeds (40 races)
   ``ring_busy`` after a   6 Resets, no figure    100 core_clk cycles in     falls on ring_clk edge 3 after
   ring reset                                     test_clock, none in the    the release in 159 of 159
                                                  other runs                 releases
   loading rate of a       5.5 Loading rate, one  n - 1 + p + 2 cycles       at most n - 1 + p in 191 of 191
   burst                   record a cycle, one                               bursts, exactly that in 71, up
                           every two in one bank                             to 3 cycles less in the others
   ======================= ====================== ========================== ===============================

4.2 Decisions
-------------

**Commit racing a field's first record (4.2 Commit and copies).** The
outcome is left free and the check stays as it was. Which frame the field
takes depends on the core cycle of the copy, which follows the request
synchronizer. In the RTL the boundary fell between the third and fourth
``core_clk`` edge after the commit edge for every clock phase tried, but in
silicon a synchronizer that resolves late moves it by an edge, and no port
shows the copy. Section 7 of the interface specification (Meeting cases) now
has a row and a sentence that say the field runs with either frame, whole,
and the next field with the new one.

**ring_busy after a ring reset (6 Resets).** The behaviour is exact and the
check is tightened. The ring's synchronizer releases on the second
``ring_clk`` edge after ``ring_rst_n`` rises, and the busy register clears
on the third, because the minimum ring reset has already let the core's
acknowledge fall. Section 6 now states the third edge, and the first
``core_clk`` edge in scan test, where the synchronizers are bypassed. The
ring-side monitor times every release in every run (32 releases in the
twelve runs at seed 1). A release that falls on a ``ring_clk`` edge may
count that edge, so the fall is then allowed one edge early. The test_clock
run checks that ``ring_busy`` is high until the first ``core_clk`` edge after
the resets and low after it, in place of the 100-cycle watchdog.

**Loading rate (5.5 Loading rate).** The bound is tight and the check is
tightened. A burst of n records with p same-bank neighbours never took more
than n - 1 + p cycles, and took exactly that in 71 of 191 bursts, so the two
cycles of slack are gone. Shorter times stay allowed, because the loader's
two-entry queue takes short same-bank runs at one record a cycle, and the
exact count would need a cycle model of the queue. Section 5.5 now states
the bound and the bursts that it covers (a burst that opens a field or starts
at least 6 cycles after the previous handshake). Bursts of fewer than three
records are not rated.

4.3 Other checks at the specification's wording
-----------------------------------------------

The checks below also sit at the specification's figure with the RTL inside
it. They were left as they are, and are listed so that they are not taken
for exact checks.

.. table:: Other checks with room to the RTL

   ===================================== =================== ==================== ====================================
   Check                                 Specification       Testbench limit      RTL, probe runs
   ===================================== =================== ==================== ====================================
   ``ring_busy`` after a commit          4.2, at most 8      8 ring_clk cycles    one and the same edge in 338 commits
                                         ring_clk cycles                          with the core quiet, 6 by the probe's
                                                                                  count, which depends on the phase
   pick interval, first pick             5.4, 300 cycles     300 cycles           287 and 279 (workload)
   record after the end word             5.4, 256 cycles     250 cycles after the 256 cycles after it, in 381 of 381
                                         from queuing        end word at the port fields with ``pick_ready`` high
   ``chg_ready`` after a core reset      6, after the clear  257 cycles after the 258 or 259 cycles, when configured
                                         of 256 cycles       release
   ===================================== =================== ==================== ====================================

Two reset checks are looser than the specification. The ports are checked to
be idle from the fourth ``core_clk`` edge after ``core_rst_n`` falls
(``RESET_SYNC``), where section 6 gives the second edge and the RTL has them
low when sampled at the third. A first record is taken as unconfigured from
the eighth ``core_clk`` edge after ``ring_rst_n`` falls (``FLAG_CLEAR``),
where section 6 gives four edges and the RTL clears the flag on the third.
Neither was changed.

5. Fault runs
=============

Each tightened check was run on mutated copies of the RTL in
``build/bench_check/fault_*``, with the testbench before and after the
change. The mutants and their results are listed below (seed 1, all twelve
runs).

.. table:: Fault runs

   ========= ==================================================== ================ ================
   Fault     Change                                               Before, runs     After, runs
                                                                  failed           failed
   ========= ==================================================== ================ ================
   busy1     ``config_ring.sv``, ``request_last`` reset to 1, so  0 of 12          12 of 12
             busy falls one edge late after a ring reset
   rate2     ``field_loader.sv``, ``queue_room`` reads            1 of 12 (ties)   6 of 12
             ``input_ready`` in place of ``chg_ready``
   rate1     ``field_loader.sv``, ``queue_room`` only with an     2 of 12          9 of 12
             empty queue
   ========= ==================================================== ================ ================

The first failure of busy1 in workload and in test_clock was::

  BENCH FAIL at 426.000 ns: ring_busy still high after ring_clk edge 3 after ring_rst_n rose
  BENCH FAIL at 360.000 ns: ring_busy is still high after the first core_clk edge after the resets

The first failure of rate2 in workload was::

  BENCH FAIL at 8127.952 ns: 13 records with 1 same-bank pairs took 14 cycles to load, over the 13 of the loading rate

Before the change the testbench caught rate2 only in ties, on a burst of 137
records that ran 11 cycles over, and did not catch busy1 at all.

6. Results
==========

The testbench after the change passed all twelve runs in both simulators and
in the sign-off command's bench group. The runs are given below.

.. table:: Runs of the changed testbench

   ===================================================== ======== ========================================
   Command                                               Exit     Result
   ===================================================== ======== ========================================
   ``make bench-verilator SIM_BUILD=build/bench_check/`` 0        12 BENCH PASS, 3.1 s of runs after a
   ``sim SIM_JOBS=4``                                             build of about 20 s
   ``make bench SIM_BUILD=build/bench_check/sim``        0        12 BENCH PASS, 5 s
   the twelve runs at seeds 2 to 9, Verilator            0        96 BENCH PASS
   ``signoff run ... --only design,bench``               0        PARTIAL, design 14 of 14, bench 16 of
   (``build/bench_check/signoff_bench``)                          16 in 14 s, rtl_simulation_s 4.12
   ``make cases-check``                                  0        case files unchanged
   ===================================================== ======== ========================================

The sign-off command gave bench_pick_interval 287 and bench_first_pick 279.
It gave no bench_cycles figure, because the testbench prints no
``FIGURE cycles`` line. The model and the case files were not changed.

Run mutants-3 (``--only bench,coverage,mutants``, ``build/bench_check/
mutants_3``, 155 s) was made after the change, with the RTL that builds the
reset synchronizer's bypass from the kit's mux cell. Its figures are given
below against mutants-2.

.. table:: Coverage and mutants

   =====================================  ==================  ==================
   Figure                                 mutants-2           mutants-3
   =====================================  ==================  ==================
   Line coverage                          98.6%               98.6%
   Branch coverage                        97.7%               97.7%
   Mutants caught, all                    28 of 30            27 of 30
   Mutants caught, control                17 of 20            15 of 20
   =====================================  ==================  ==================

The survivors of mutants-3 are 12, 14 and 30 (all) and 98, 99, 105, 106 and
109 (control). Every mutant that both runs drew has the same verdict, except
four. Mutants 30, 106 and 109 (registers of ``predictor_lane`` left without
reset) were proved equivalent in mutants-2, and 105 (a charge RAM's write
pin) was set aside. In mutants-3 their proofs reached the frame limit or
found a difference, so they count as survivors and were not redrawn. That
also left out mutants 33, 112 and 114, which mutants-2 had drawn in their
place and caught. None of the tightened checks caught a survivor. Both
figures stay above the bars of 26 of 30 and 14 of 20.

7. Not checked
==============

- The race of a commit with a first record keeps its loose check, so a design
  that took the old frame long after the copy would pass while ``ring_busy``
  is high.
- The checks of section 4.3 and the two looser reset checks were not
  changed.
- The long full_field run was not made.
- Why the four proofs of mutants-3 ended otherwise than in mutants-2 was not
  looked into.

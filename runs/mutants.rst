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

The five mutants below survive the testbench. For 12 and 14 the reason each
is believed to be invisible at the ports is worked out from the RTL around
the mutated line and the unit's handshakes with its neighbours, and was not
proved. Survivor 113 was proved equivalent to the RTL from reset (section 4),
so it is no weakness of the testbench. Survivors 98 and 99 stayed undecided
in every check of section 4 and remain listed weaknesses, with 12 and 14. No
check found a difference for either.

====  =======================================  ==================================================
No.   Mutant                                   Why no run sees it, or the proof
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
98    Argmin pick registers load on every      Undecided. The sequential check gave no answer in
      cycle, not only at ``take``              1,061 s (mutant-proof-4), the induction left the
                                               257 pick signals unproven (mutant-proof-5), and the
                                               bounded search found no difference in 297 cycles
                                               from reset, short of the end of the first scan
                                               (mutant-proof-6).
99    Update elements of lane 3 marked as      Undecided. The sequential check gave no answer in
      candidates                               1,751 s (mutant-proof-7), the induction left lane
                                               3's ``step_candidate`` unproven (mutant-proof-8),
                                               and the bounded search found no difference in 298
                                               cycles (mutant-proof-9).
113   Stage-2 candidate flag of lane 1 never   Equivalent from reset (mutant-proof-11).
      reset
====  =======================================  ==================================================

Survivors 12 and 14 concern timing that the interface allows to vary, so a
check that caught them would have to be tighter than the specification.

For 98 the reasoning of the earlier list still stands. The pick registers
are read only in the pick and update phases, and from the drain's last cycle
to the next scan start the lane minima and the argmin tree do not change, so
both designs hold the same pick there. In a scan the mutant's pick follows
the tree, but the updater's neighbour registers reach an SRAM only with
``neighbour_valid``, and a lane uses ``pick_charge`` only for update elements.

For 99 the update elements of a pick can set lane 3's minimum during the
update pass. The last of them reaches the minimum two cycles before the next
``scan_start`` clears its valid bit, so no take sees it. The stale peak and
index that remain behind an invalid lane reach the pick only when every lane
is invalid, and such a pick ends the field with the pick count as its word.

3.1 The draw at release 1.0
---------------------------

With the kit's mux cell in the reset synchronizer (``65a8061``) the mutant
check drew and judged a few mutants differently. Run mutants-3, and the
mutant check of signoff-5 and release-2, caught 27 of 30 mutants and 15 of
20 in control logic (bars 26 and 14), with 98.6% of lines and 97.7% of
branches covered. Mutant 113 was not drawn. Four survivors are new, listed
below with the reason each is believed to be invisible at the ports. None of
the four was proved here.

====  =======================================  ==================================================
No.   Mutant                                   Why no run sees it
====  =======================================  ==================================================
30    ``u_lane0.product_candidate`` never      Proved equivalent by the mutant check's own proof
      reset                                    in mutants-2. The flag is written in the first
                                               cycle of every scan before any stage reads it, as
                                               for 113, which mutant-proof-11 proved for lane 1.
106   ``u_lane0.result_candidate`` never       As 30 (equivalent in mutants-2).
      reset
109   ``u_lane0.partial_update`` never reset   As 30 (equivalent in mutants-2).
105   Read enable of bank 2's charge RAM also  Set aside in mutants-2 as a read that no output
      high during writes                       uses. ``charge_word`` captures the read data
                                               every cycle, but only a read marked by the bank
                                               port's side-band is used, and a write cycle is
                                               never marked. Both enables high is the macro's
                                               defined write-through (SFSCHED design
                                               specification, section 5.1), so no port rule of
                                               the macro is broken and no assertion can catch
                                               it. It stays listed.
====  =======================================  ==================================================

The proofs of 30, 106 and 109 stopped at their limit in mutants-3, where
mutants-2 had proved them. The likely cause is that the mutant check cuts
instances out of its proofs, so that the core reset now comes from a cut-out
mux cell. That was not checked.

4. Equivalence proofs
=====================

4.1 Checks
----------

Each mutant is built as a copy of ``rtl/`` with one edit from
``tests/mutant_proofs/NNN.FILE.sed``. Mutants 99 and 113 lie in one lane
instance, so their edit tests the lane's ``BANK`` parameter and leaves the
other three lanes as they are. Mutant 113 is a plain flip-flop without reset
that also loads during the reset, as in the sign-off command's mutant. Three
checks compare the RTL with each mutant, and ``make mutant-proofs`` reruns
them from the table ``tests/mutant_proofs/jobs.csv``. It fails when a job
gives an answer other than the one recorded there. It is not part of CI and
takes about three hours, one job at a time.

The checks and the environment that each assumes are listed below.

==========  ========================================================================
Check       Method and environment
==========  ========================================================================
sequential  The equivalence checker on the two netlists, each synthesized with
            ``tools/synth.tcl``. Both designs start from a reset of ``core_rst_n``
            and ``ring_rst_n`` held low for four cycles, with ``test_mode`` and
            ``scan_en`` held at 0. Both clocks are listed and the glitch rule is
            off, so clock pulses and crossings are not judged. The eight SRAMs are
            compared at their pins, and their read data are free inputs common to
            both designs. The budget is given in section 4.2.
bounded     A miter of the two RTL designs (Yosys) searched frame by frame from
            reset with ABC's ``bmc3``. Every output port and SRAM pin is
            compared, and the read data are free and common as above.
induction   Yosys's equivalence cells pair every register and wire by name. The
            pairs must agree in the first 8 cycles from reset (ABC's ``bmc3`` on
            the registers and ports) and must stay equal once they have been equal
            for four cycles (``equiv_induct -seq 4``). With both it is a proof from
            reset for any number of cycles.
==========  ========================================================================

The bounded and induction checks use a model with three assumptions beyond
the sequential check's. ``ring_clk`` is ``core_clk``, both resets are held
low for cycles 0 to 3 and high after, and every register powers up at 0.
Inputs that are not held are free in every cycle. The three clock gates of
the configuration registers are modelled as enables of the same flip-flops
(``model.config_ring.sed``, ``model.config_shadow.sed``), which is how the
gate acts with ``scan_en`` at 0. Registers without reset are set before they
are read, except the ring bytes, which the free ``ring_in`` can fill. The
flag of mutant 113 is cleared within three cycles of the reset, so starting it
at 0 hides nothing.

The first scan can start about 270 cycles after reset: four reset cycles,
two synchronizer cycles, the 256-cycle clear and a load of one record. A
commit of the configuration fits inside the clear. The scan then takes 256
cycles, the drain 11 and the update 19, so a bounded search must reach about
565 cycles to cover one scan pass and one update pass. Every bounded run was
given 600 cycles.

4.2 Runs
--------

The runs are listed in the following table. The sequential runs used two
threads, the others one. Exit 0 is an equivalence, 1 a difference and 2 no
answer.

================  ======  ==========  ================  ====  ========  =====================================
Run               Mutant  Check       Limit             Exit  Time      Result
================  ======  ==========  ================  ====  ========  =====================================
mutant-proof-1    1       sequential  300 s             1     6 s       difference at ``ring_busy``
mutant-proof-2    1       bounded     100 cycles        1     92 s      difference in cycle 3
mutant-proof-3    1       induction   8 cycles          1     114 s     registers differ in cycle 1
mutant-proof-4    98      sequential  2,400 s           2     1,061 s   no answer
mutant-proof-5    98      induction   8 cycles          2     431 s     257 pairs unproven
mutant-proof-6    98      bounded     600 cycles        2     1,585 s   none in 297 cycles
mutant-proof-7    99      sequential  2,400 s           2     1,751 s   no answer
mutant-proof-8    99      induction   8 cycles          2     285 s     1 pair unproven
mutant-proof-9    99      bounded     600 cycles        2     1,585 s   none in 298 cycles
mutant-proof-10   113     sequential  1,800 s           2     1,061 s   no answer
mutant-proof-11   113     induction   8 cycles          0     303 s     equivalent
================  ======  ==========  ================  ====  ========  =====================================

Mutant 1 (``u_ring_reset.stages`` never reset) is caught by the testbench
and serves as the fault case: each check reports it. The sequential check
names ``ring_busy``, which falls while ``ring_rst_n`` is still low because
the ring reset synchronizer no longer holds.

Mutant 113 was proved equivalent in mutant-proof-11. Its base case and step
ended with these lines::

  No output asserted in 8 frames.
  Found 30319 $equiv cells in proof_top:
    Of those cells 30319 are proven and 0 are unproven.
    Equivalence successfully proven!

The 30,319 pairs are the same count as in a run of the RTL against itself.
The base case compares registers and ports only. The mutant changes no
combinational logic, so equal registers and inputs give equal wires.

The sequential check could not settle 98, 99 or 113. In each run it paired
the registers by name, found that the mutated registers differ under that
pairing and that no port showed it, and used up the share of its budget
given to the search for another relation. mutant-proof-4 and mutant-proof-10
ran with the checker's default share, which stops the search at about
1,060 s whatever the budget. ``tools/mutant_proofs.mk`` now asks for the
budget less 100 s. With that, mutant-proof-7 searched for 1,750 s of its
2,400 s and still gave no answer. mutant-proof-10 was run from a
job file with the same keys as the make target's but with a budget of
1,800 s. An earlier run of 98 with a budget of 600 s also gave no answer,
after 470 s.

The induction cannot prove 98 or 99, because the mutated registers do differ
from the RTL's for a while, and a proof by named pairs cannot express that
the difference is masked. For 99 every other pair was proved on the
assumption that lane 3's ``step_candidate`` agrees, and for 98 every pair
outside the pick signals.

The bounded searches of 98 and 99 slowed sharply once the first scan began,
near cycle 275. From there the lanes compute on free SRAM data in both
designs, and each further cycle took close to a minute. Both stopped at the
search's limit of 1,500 s, about 25 cycles into the first scan, so no update
pass was covered. The search logs ended with these lines::

  No output asserted in 297 frames. Resource limit reached (timeout 1500 sec).
  No output asserted in 298 frames. Resource limit reached (timeout 1500 sec).

``bounded.sh`` was edited while these two runs were searching, and its
closing lines then failed with a shell error. Their verdict was read from the
search logs above, and the script as it stands gives exit 2 for such a log.

4.3 Open
--------

Survivors 98 and 99 stay open. A proof for either needs an invariant that
ties the mutant's pick or lane minimum to the RTL's by phase, given to the
sequential check as a hint or proved by hand, or a bounded search that gets
past the scan, for example on a model where the unchanged lanes are taken
from one design. The testbench gained no run from this work, since no
difference was found.

5. Release 1.3's draw with the gate-activity test
=================================================

Mutant 92 of release 1.3's draw holds the neighbour gate's enable at 1
(``bank_port.sv:356``, ``request_update[0]`` stuck at 1 in
``neighbour_valid | request_update[0]`` of bank 0). The gate then never
closes, which changes power and no output, so no functional run can catch
it. The clock-gating test ``gate_activity`` (``make low-power-tests``) runs
the bench's workload case, counts the open cycles of every gated clock and
holds each to the bound that section 15.3 of the design specification
derives from its registers' loads. On the unchanged RTL every gate stays
within its bound (bank 0's neighbour gate 479 cycles of 521, out of 21,452
``core_clk`` cycles). On a copy with the enable term stuck at 1
(``make low-power-tests-fault``) the test fails::

  BENCH FAIL at 149240.448 ns: u_bank0.u_neighbour_gate opened in 21452 cycles, over its bound of 521

Release 1.3's draw was run again on the RTL with the test in place
(``signoff run signoff/sfsched_low_power.toml -D rev=a0 --only
design,bench,mutants``, in a clone of ``7ae10ce`` with the test's commits,
7 min 35 s). It gave the figures of lp-1: 28 of 30 caught (three replaced
as proved equivalent) and 15 of 20 in control logic (one equivalent, one
set aside), with survivors 14, 32, 92, 98, 106, 109 and 111. The draw runs
only the design description's bench, so it cannot see the new test. The
test was tried as an extra bench of the sign-off configuration, and the
draw's build failed on it, because the draw builds the bench against a
flattened netlist in which the test's hierarchical references to the gates
do not exist::

  ERROR mutants  the bench does not build: %Error: tests/low_power/clock_gates.svh:6:33:
  Can't find definition of 'u_ring' in dotted scope/variable: 'dut.u_ring'

The extra bench was therefore not kept, and mutant 92 stays a survivor of
the draw, caught by the project's own test. Survivor 98
(``!element_update`` stuck at 1) raised the lane minimum gates' counts by
11 to 17 cycles and stayed under their bounds.

6. Release 1.5's draw
=====================

The sign-off of release 1.5's a0 (``sfsched-field-power-a0``) draws its
mutants from release 1.5's patched RTL and runs the bench's twelve runs on
each. Its mutant check took 518 s. The bench covered 98.8% of the lines and
98.0% of the branches. The figures are listed below against those of
release 1.3's draw in lp-1 (section 5).

=====================================  ==================  ==================
Figure                                 lp-1, release 1.3   a0, release 1.5
=====================================  ==================  ==================
Mutants caught, all                    28 of 30            29 of 30 (96.7%)
Mutants caught, control                15 of 20            16 of 20 (80%)
Proved equivalent and redrawn, all     3                   3
Proved equivalent, control             1                   1
Set aside, control                     1                   1
=====================================  ==================  ==================

Both figures are above the check's limits of 85% and 70%. Mutant 15 survived
in the whole draw, and 92, 99, 107 and 110 in the control draw. Mutant 106
was set aside (section 6.4).

6.1 Survivors against release 1.5's own tests
---------------------------------------------

Each survivor was made as a copy of ``build/field_power/src`` with the one
change, confined to the instance that the draw names. The lane mutants test
the lane's ``BANK`` parameter. Where a module has no such parameter, the
copy holds a second module with the change, and only the named instance
uses it (``bank_port`` for ``u_bank0``, ``sync_2ff`` for
``u_shadow.u_request_sync``). A design description was written for each copy
by ``scripts/eco_design.py``, and ``make field-power-tests`` was run with
``FIELD_POWER_DESIGN`` pointing at it. The copies are not kept. The edits
of 92 (on all four bank ports) and 99 are fault cases of ``make
field-power-tests-fault``, and those of 107 and 110 are in
``tests/mutant_proofs``. The outcomes are listed below.

====  =========================================  ==========================================
No.   Mutant                                     Outcome
====  =========================================  ==========================================
15    ``u_shadow.u_request_sync.first_stage``    Every test passes. Open, a commit
      never reset                                request is seen one cycle sooner after
                                                 a core reset (section 6.2).
92    ``request_update[0]`` stuck at 1 in the    ``gate_activity`` fails.
      enable of bank 0's neighbour gate
99    ``!element_update`` stuck at 1 in lane     ``gate_activity`` fails.
      3's ``step_candidate``
107   ``u_lane0.result_candidate`` never reset   Every test passes. Equivalent from reset,
                                                 proved in mutant-proof-13 (section 6.3).
110   ``u_lane0.partial_update`` never reset     Every test passes. Equivalent from reset,
                                                 proved in mutant-proof-14 (section 6.3).
====  =========================================  ==========================================

The two failures were these::

  BENCH FAIL at 149240.448 ns: u_bank0.u_neighbour_gate opened in 21452 cycles, over its bound of 521
  BENCH FAIL at 149240.448 ns: u_lane3.u_minimum_gate opened in 234 cycles, over its bound of 172

The open cycles of the two gates in the workload run are given below.

============================  =====  =============  ======
Gate                          Bound  Unchanged RTL  Mutant
============================  =====  =============  ======
``u_bank0.u_neighbour_gate``  521    479            21,452
``u_lane3.u_minimum_gate``    172    139            234
============================  =====  =============  ======

Mutant 92 is release 1.3's survivor 92 at its new line, and it fails as in
section 5. With the change in bank 0 alone, the other three neighbour gates
stay within their bounds (471, 467 and 459 cycles). The fault case of
``make field-power-tests-fault`` changes all four bank ports and fails on
bank 0's gate, as before.

Mutant 99 marks lane 3's update elements as candidates. Their results then
reach the lane minimum's comparison, and each one lower than the minimum
opens ``u_minimum_gate``, which the RTL opens only at ``scan_start`` and for
scanned candidates. The minimum itself is cleared at the next
``scan_start``, so no word changes (section 3). Section 5 records a rise of
11 to 17 cycles in the lane minimum gates for the same term on release 1.3,
under the bounds. Here lane 3's gate opens 95 more times, and why the rise
is larger was not examined. ``make field-power-tests-fault`` now also runs
``gate_activity`` on a copy with this change and requires the failure of
``u_lane3.u_minimum_gate``.

Both mutants stay survivors of the draw, which runs only the design
description's bench (section 5).

6.2 Survivor 15
---------------

The synchronizer takes the ring's commit ``request`` into the core domain
and is reset by the synchronized core reset. The mutant is release 1.0's
survivor 12 under a new number. The reasoning below was worked out from the
RTL. The bench's twelve runs with the probe (``make
field-power-bench-probe``) printed the same lines on the mutant as on the
RTL, and no run was made that holds a request through a core reset alone.

The core clock runs through every core reset (SFSCHED interface
specification, section 6), so the unreset first stage loads ``request`` at
every edge of the reset. At power-up both resets are low with both clocks
running, and the ring reset holds ``request`` at 0, so the stage is known
from the first ``core_clk`` edge. ``gate_clocks`` therefore passes. The two
designs differ only where ``request`` is high through a core reset alone,
which the interface allows for a commit under way. In the RTL
``request_synced`` rises on the second edge after the synchronized reset
releases, and in the mutant on the first. The acknowledge, the pending copy
and the fall of ``ring_busy`` then come one ``core_clk`` cycle sooner, which
moves ``ring_busy`` by at most one ``ring_clk`` cycle. The copy takes the same
frame, because the ring holds its bytes while busy. The interface bounds the
commit at 8 ``ring_clk`` cycles (section 4.2) and does not fix the cycle, so
a test that caught the mutant would be tighter than the specification.

No proof was run. The models of section 4 hold both resets low together
from power-up, where the two designs agree, so they cannot reach the one
case that differs. Survivor 15 stays open, as 12 did.

6.3 Survivors 107 and 110
-------------------------

Both flags are on the free ``core_clk`` and load the previous stage's flag
at every edge, ``result_candidate`` from ``product_candidate`` and
``partial_update`` from ``factor_update``. Their sources keep the
asynchronous reset. ``result_candidate`` is read only by the enable of
``u_minimum_gate``, and ``partial_update`` only by ``product_update`` and the
enable of ``u_pipeline_gate``. ``product_update`` and every register behind
those gates keep their asynchronous reset. The flag's value in each cycle of
a core reset is listed below.

=======================================  ==============================  ==============================
Cycle                                    RTL flag                        Mutant flag
=======================================  ==============================  ==============================
First cycle of the synchronized reset    0                               the source's value before
                                                                         the reset
Each later cycle of the reset, seven     0                               0, loaded from the cleared
or more                                                                  source
Each cycle after release                 the source's value one cycle    the source's value one cycle
                                         before                          before
=======================================  ==============================  ==============================

The mutant flag thus differs in one cycle inside the reset, when every
register that it reaches is held by its reset, and a gate that opens then
loads nothing. At power-up the synchronized reset takes effect on the
second ``core_clk`` edge, and the flag is known from the third, well
before the core reset releases. ``gate_clocks`` checks from the third edge
after release and passes. From the second cycle of a reset on, every
register of the two designs agrees, and both mutants are equivalent to the
RTL.

The induction of section 4 proved both on release 1.5's RTL. The proof
scripts now take a source folder (``MUTANT_SOURCE``), the map macro's pins
and a model edit that removes the map's port assertion, whose
``$onehot0`` the proof's front end does not read. ``make
mutant-proofs-field-power`` runs the jobs of
``tests/mutant_proofs/jobs_field_power.csv`` on ``build/field_power/src``.
Release 1.0's mutant 1, the ring reset synchronizer never reset, is
unchanged in release 1.5 and serves as the fault case. The three jobs ran
side by side, each on one thread, with the results below.

================  ======  ==========  ==========  ====  ======  ===================================
Run               Mutant  Check       Limit       Exit  Time    Result
================  ======  ==========  ==========  ====  ======  ===================================
mutant-proof-12   1       induction   8 cycles    1     249 s   registers differ in cycle 1
mutant-proof-13   107     induction   8 cycles    0     469 s   equivalent
mutant-proof-14   110     induction   8 cycles    0     495 s   equivalent
================  ======  ==========  ==========  ====  ======  ===================================

mutant-proof-13 and mutant-proof-14 each ended with these lines::

  No output asserted in 8 frames.
  Found 30905 $equiv cells in proof_top:
    Of those cells 30905 are proven and 0 are unproven.
    Equivalence successfully proven!

``make mutant-proofs-field-power`` then ran the three jobs one after another
in 19 min and gave each its recorded answer (234, 426 and 454 s)::

  mutant-proofs: 3 of 3 jobs gave their recorded answer, 0 of them undecided

The proof holds under the model of section 4.1, and three of its
assumptions matter here. Every register powers up at 0, so the power-up
cycle rests on the reasoning above. The resets fall only once, so a later
core reset is covered by the table above and not by the proof. The 32
gates of releases 1.3 and 1.5 are not modelled as enables, so both
designs load their gated registers at every cycle alike, and the proof does
not cover the gates' timing. The mutated flags themselves are on the free
clock.

6.4 Set-aside mutant 106
------------------------

Mutant 106 ties ``A_REN`` of bank 2's charge RAM high, so the macro also
reads during writes. It is release 1.0's 105 (section 3.1), which the draw
now sets aside by its rule, without proof, as a change to a RAM's idle pins
or unused reads. Both enables high is the macro's defined
write-through (SFSCHED design specification, section 5.1). On a copy with
the change in bank 2 alone every own test passes. ``read_activity`` still
counts 582 scan reads on the workload, because it counts the bank port's
read requests, and a write cycle is never a scan read. It stays listed.

6.5 Open
--------

- Survivor 15 stays open, with the reasoning of section 6.2 and no proof.
- Survivors 92 and 99 are caught by ``gate_activity`` but stay survivors of
  the draw, which runs only the design description's bench.
- Mutant 106 stays listed as in release 1.0.
- The equivalence of 107 and 110 holds under the proof's model. The
  power-up cycle and later core resets rest on the reasoning of section 6.3.

7. The draws after the power-up mend
====================================

The power-up mend (``76e27e6``) added the port reset synchronizer, the
port registers and the checks' reset inputs to the RTL of every release,
so the mutant check draws from slightly different sources. The sign-off
runs of signoff-12 drew on the mended RTL of each release. Every
survivor is one of the survivors of the draw before the mend, most of
them under a number one higher, because the draw's numbering counts one
more site ahead of them. The figures and survivors of each release's
a0, a1 or c0 run (b0 and b1 draw the same mutants from the same RTL) are
listed below.

.. table:: Draws of signoff-12

   ========  ==============  ==============  ==========================  ======================================
   Release   All             Control         Survivors, all              Survivors, control
   ========  ==============  ==============  ==========================  ======================================
   1.0       27 of 30        15 of 20        12, 14, 30                  99, 100, 106, 107, 110
   1.1       27 of 30        15 of 20        13, 15, 31                  99, 100, 106, 107, 110
   1.2       27 of 30        15 of 20        13, 15, 31                  99, 100, 106, 107, 110
   1.3       28 of 30        16 of 20        14, 32                      93, 99, 107, 110
   1.4       28 of 30        16 of 20        14, 32                      93, 99, 107, 110
   1.5       29 of 30        16 of 20        15                          93, 100, 108, 111
   ========  ==============  ==============  ==========================  ======================================

The survivors are the same mutants as before, by their text in the
sign-off report:

- Release 1.0: 12, 14 and 30 keep their numbers; control 98, 99, 105,
  106 and 109 of section 3 are now 99, 100, 106, 107 and 110 (argmin
  pick registers loading on every cycle, lane 3's update elements as
  candidates, bank 2's charge read enable high in writes, and lane 0's
  ``result_candidate`` and ``partial_update`` without reset). The
  undecided mutants of section 3 are 99 and 100 now.
- Releases 1.3 and 1.4: 14 and 32 keep their numbers; 92, 98, 106 and 109
  of section 5 are now 93, 99, 107 and 110. Survivor 111 of section 5 is not
  among them: the draw counts 16 of 20 in control logic against 15 of 20.
- Release 1.5: 15 keeps its number; 92, 99, 107 and 110 of section 6 are
  now 93, 100, 108 and 111. 93 and 100 fail ``gate_activity`` as 92 and
  99 did (``make field-power-tests-fault``, signoff-12).

The figures are those of each run's report. The proofs of sections 4 and
6.3 ran on the RTL before the mend and were not run again. Their mutants
lie in the predictor lanes and the argmin unit, which the mend does not
touch, but the mended top level is not what they proved.

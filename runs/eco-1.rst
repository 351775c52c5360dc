.. ============================================================================
.. eco-1.rst : release 1.1, the clip flag as a metal-only change
.. ============================================================================

=====================================================================
eco-1: release 1.1 of a1 and b1 on the spare cells
=====================================================================

1. Change
=========

Release 1.1 adds the ``clipped`` bit of the end word (SFSCHED interface
specification, section 3.2) to the routed release 1.0 layouts, in the metal
layers alone (SFSCHED design specification, section 13). The stage
``eco/clip_flag.tcl`` reads the routed database of a0 or b0, connects 23
spare cells, removes the wires of the 67 nets whose pins changed, routes
them again incrementally and writes a1 or b1. The RTL change is
``eco/rtl.patch``, and the model and bench changes are ``eco/model.patch``
and ``eco/tb.patch``, applied to a copy in ``build/eco/src``.

The spares used are listed below by group and cell. They are the same
instances in a1 and b1.

=============  ==========================================================  =========================
Group          Cells used                                                  Function
=============  ==========================================================  =========================
``r2c1``       o21ai_1_0, inv_2_0, a21oi_1_0, sdfrbpq_1_0                  bank 0 flag
``r2c4``       o21ai_1_0, inv_2_0, inv_2_1, a21oi_1_0, sdfrbpq_1_0         bank 1 flag, charge carry
                                                                           inverted
``r0c1``       o21ai_1_0, inv_2_0, a21oi_1_0, sdfrbpq_1_0                  bank 2 flag
``r0c4``       o21ai_1_0, inv_2_0, inv_2_1, a21oi_1_0, sdfrbpq_1_0         bank 3 flag, shot carry
                                                                           inverted
``r1c1``       nor2_1_0, buf_2_0                                           flags 0 and 2, sent east
``r1c4``       nor2_1_0, a21oi_1_0, mux2_1_0                               flags 1 and 3, test_mode,
                                                                           bit 25 of the word
=============  ==========================================================  =========================

The placed picture below marks the used spares in red over a1's cells, the
drivers of the tapped nets in yellow and the other spare groups in blue
(``make eco-picture ECO_REV=a1``). ``doc/eco_spares_b1.png`` shows b1.

.. image:: ../doc/eco_spares_a1.png

The 67 nets rerouted are the 23 new nets, the 23 existing nets that were
tapped or lost loads (eight carries, four ``record_stage_valid[2]``, four
copies each of ``clear_valid`` and the core reset, one copy each of
``pick_valid`` and ``test_mode``, and the output of bit 25's AND gate), and
the 21 tie nets whose loads changed. The full list is in the stage's report
``eco_connections.rpt``.

Sign-off's frozen check counts 68 rerouted nets in each layout, one more
than the stage. Its items and figures name no net, and the goals check
gives only the count::

  "name": "nets_rerouted", "status": "pass", "text": "68 (at least 1)"

The wiring of every net was compared in the DEFs of the check's folder
(``frozen/start.def`` and ``frozen/final.def``) and in the release DEFs,
with the same result. The 68th net is ``net9173`` in a1 and
``u_lane0.step_shots[7]`` in b1, a net that the change does not connect to.
It ran in Metal2 over a spare output that is open in release 1.0, the Y pin
of ``spare_r0c4_inv_2_0`` (now ``eco_clip3_flag_n``) in a1 and the Q pin of
``spare_r2c1_sdfrbpq_1_0`` (now ``eco_clip0_flag``) in b1. The new Via1 on
that pin overlaps the old wire, 60 nm and 65 nm off its centre. The
router's log of the stage records one Metal2 short after its first pass and
none after the second, and the repair moved a piece of the neighbour aside,
two tracks in a1 and one in b1. In a1 the check's DEFs show::

  start.def   NEW Metal2 ( 1200000 293160 ) ( * 312480 )
  final.def   NEW Metal2 ( 1200000 293160 ) ( * 304500 )
              NEW Metal2 ( 1200000 304500 ) ( 1200960 * )
              NEW Metal2 ( 1200960 304500 ) ( * 312480 )

Both nets keep their pins and gain 0.96 um of Metal2. The stage lists only
the nets whose wires it removed, so the repair of a neighbour is missing
from its report.

2. What failed on the way
=========================

The first tap table took each carry from the nets that matched the adder's
carry out on 60 random vectors of the sum's inputs. Two of them, the charge
carries of banks 2 and 3, were partial terms of the carry that agreed with
it on those vectors. The first a1 reported a clip in fields of the decay
and random runs at gate level where the RTL reported none, and the
equivalence checker gave no verdict on that netlist after 553 s (exit 2),
which counts as a failure. The taps were then checked on 1,500 vectors
aimed at the sums around each maximum, two taps were replaced, and the
changed netlists of a1 and b1 were proved equal to the patched RTL by the
equivalence checker before sign-off (``make eco-equivalence``).

The review of the change found that the flags, which are not scanned but
are clocked while the chains shift, would change what bit 25 captures
under release 1.0's scan patterns (SFSCHED design review, section 5, E1).
The OR of the flags now goes through the r1c4 AOI gate with ``test_mode``,
in the RTL patch and in the netlist, in place of the NAND gate of the
first plan.

A rebuild of the stage started with a different thread count rewrote a1
while a sign-off run was reading it, and that run was stopped and made
again. The stage's content stamp holds the thread count on purpose, since
the router repeats exactly only at a fixed count. The count is now fixed in
one place (``PROJECT_THREADS`` in the flow's make include), and make stops
when another value is given, so no call can start such a rebuild unasked.

3. Timing
=========

The taps are listed below with their loads, wire capacitance and the worst
slack through them at the slow corner (setup) and the fast corner (hold),
in the functional mode, from the flow's timing with the routed parasitics
(``make eco-timing``), before the change (a0) and after it (a1).

===============================  ========  ===========  ==========  =========  ========  ===========  ==========  =========
Net                              Loads a0  Wire a0 fF   Setup a0    Hold a0    Loads a1  Wire a1 fF   Setup a1    Hold a1
===============================  ========  ===========  ==========  =========  ========  ===========  ==========  =========
``_21236_`` bank 0 charge        6         8.6          1.125       0.491      7         28.6         0.922       0.517
``_21092_`` bank 0 shots         5         5.3          1.965       0.491      6         37.0         1.727       0.560
``_22154_`` bank 1 charge (inv)  2         1.4          1.102       0.496      3         20.1         0.833       0.549
``_21974_`` bank 1 shots         6         10.2         1.603       0.497      7         33.6         1.499       0.531
``_22442_`` bank 2 charge        4         6.2          1.269       0.487      5         17.8         1.074       0.518
``_22369_`` bank 2 shots         3         1.8          1.920       0.496      4         24.3         1.723       0.558
``net13172`` bank 3 charge       6         12.2         1.026       0.494      7         32.2         0.902       0.519
``_22650_`` bank 3 shots (inv)   3         3.2          1.116       0.467      4         31.4         0.667       0.514
===============================  ========  ===========  ==========  =========  ========  ===========  ==========  =========

The largest cost is 0.45 ns on bank 3's inverted shot carry, a
sg13g2_nand2b_1 that now drives 28 fF more wire to its group. In b1 the
same tap loses 0.33 ns (1.548 to 1.222 ns) and no tap ends below 1.14 ns.
The worst paths through the new logic are listed below.

================================================  ========================================  ===========  ===========
Path                                              End                                       a1 (ns)      b1 (ns)
================================================  ========================================  ===========  ===========
charge word through a carry and the OAI and AOI   a flag flop's D, setup                    +0.902       +1.173
``record_stage_valid[2]`` to the flag             bank 2's flag flop, hold                  +0.295       +0.325
flag to itself                                    a flag flop, hold                         +0.320       +0.307
``pick_valid`` or a flag through the word mux     ``u_output.entries[0][25]``, setup        +3.607       +4.073
================================================  ========================================  ===========  ===========

4. Sign-off and the project's checks
====================================

With the patches of ``eco/`` applied and both changed layouts proved equal
to the patched RTL by the equivalence checker, ``signoff run
signoff/sfsched_eco.toml -D rev=REV -D base=BASE --record`` ran on a1 and
on b1 at commit ``17b96c6`` (eco-1)::

  PASS  frozen       7 of 7 items passed, 550 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS sfsched-a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/sfsched_eco.toml -D rev=REV -D base=BASE --release``
then ran on each, in the same tree (release-3)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS sfsched-b1: 31 passed; not applicable: rebuilt, levels, faults

As at every release of over 10,000 cells, the kit's extra DRC rules and the
density rules were left out of both.

The main figures are given below beside those of release 1.0 (release-2).

=====================================  ==================  ==================  ==================  ==================
Figure                                 a0, release-2       a1, eco-1           b0, release-2       b1, eco-1
=====================================  ==================  ==================  ==================  ==================
Setup slack, slow corner               +0.782 ns           +0.619 ns           +0.699 ns           +0.704 ns
Hold slack, fast corner                +0.068 ns           +0.068 ns           +0.075 ns           +0.075 ns
Clock skew, clock-pin slew             0.136 ns, 58 ps     0.136 ns, 58 ps     0.122 ns, 62 ps     0.122 ns, 62 ps
Port skew                              0.079 ns            0.080 ns            0.063 ns            0.063 ns
Static IR drop                         0.10%               0.10%               0.08%               0.08%
Power, workload run                    64.8 mW             64.8 mW             65.3 mW             65.3 mW
Placed cells                           41,707              41,707              41,350              41,350
Cells added, removed, moved, resized                       0, 0, 0, 0                              0, 0, 0, 0
Nets rerouted (sign-off's count)                           68                                      68
DRC markers, LVS, router violations    0, clean, 0         0, clean, 0         0, clean, 0         0, clean, 0
Coverage, lines and branches           98.6%, 97.7%        98.6%, 97.7%        98.6%, 97.7%        98.6%, 97.7%
Mutants caught, all and control        27/30, 15/20        27/30, 15/20        27/30, 15/20        27/30, 15/20
=====================================  ==================  ==================  ==================  ==================

The mutant check drew the patched RTL. Its only mutant in the changed
logic (bank 0's flag left out of the OR) was caught by the both_resets run,
and the survivors are those of release 1.0 under the numbers 13, 15, 31,
98, 99, 105, 106 and 109.

The project's own checks on a1 and b1 are listed below.

=============================================  ==========================================================================
Check                                          Result
=============================================  ==========================================================================
Equivalence with the patched RTL               ``Verdict: EQUIVALENT`` on a1 and b1 (``make eco-equivalence``)
Pins, a1 against a0 and b1 against b0          the DEFs' pin sections are the same; a1 against b0 differs, as it must
Pin comparison, routed a1 against b1           ``125 pins agree (west, east and south identical, north x kept)``
Floorplan rules, a1 and b1                     10 PASS each, ``spares 26 groups, 416 cells, 6463 um2``, with the used spares listed
Floorplan fault cases, a1 and b1               an open spare listed as used, and the used spares unlisted, each fail ``spares``
Scan flush, a1 and b1 at 6_final               ``52 spare flops left out of the chains``, chains 6 x 1,266 and 732 + 731, ``SCAN SHIFT PASS``
Four-state run, patched RTL, a1 and b1         ``FOUR STATE PASS``
Full-field run on the patched RTL              ``1025 words, ordered in 294166 core cycles, 2.043 ms``, ``BENCH PASS``
Hand-off views, a1 and b1 (views-3)            ``views-check a1: PASS``, ``views-check b1: PASS``; LEF of a1 the same file as a0's
=============================================  ==========================================================================

The scan flush reports the 52 spare flops apart, the four flags among them,
and the chains that it flushed are those of release 1.0.

In views-3 the view check of pins compared a1 and b1 with a0 in the way it
compares b0 with a0, and for a1 it reported the north pins as 0.00 um
lower. The check now compares each layout with its own base, a1 with a0
and b1 with b0, and requires every pin to be identical. Run again on the
views in ``build/views`` (``make views-check-pins REV=a1`` and ``REV=b1``),
it printed::

  compare_views_pins: a1 against a0, every pin identical
  compare_views_pins: PASS, 125 pins identical in a1
  compare_views_pins: b1 against b0, every pin identical
  compare_views_pins: PASS, 125 pins identical in b1

5. Clean checkout
=================

A clean checkout of ``29f4a0c`` with an empty ``build/`` then ran ``make
signoff SIGNOFF_FLAGS=--record`` (signoff-6), which builds release 1.0 from
the RTL, signs off a0 and b0 with their own checks, and then builds and
checks release 1.1 as above. It ended with exit status 0 after 91 minutes::

  SIGNOFF PASS sfsched-a0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable outside the project's own folder. The
``runs/signoff.csv`` that the run wrote is the same file as the committed
one, so every recorded figure of the four layouts came out the same. Both
changed netlists were proved equal to the patched RTL, and the own checks
of section 4 passed again.

6. Not checked
==============

- The kit's extra DRC rules and the density rules were not run on a1 and
  b1.
- The flag logic has no tester pattern (SFSCHED design specification,
  section 13.4).
- The nets of the router's Metal2 short in section 1 are inferred from the
  changed wiring, because the router's log does not name them.

.. ============================================================================
.. lanes.rst : choice of the predictor lane count
.. ============================================================================

====================================
lanes: choice of the lane count
====================================

1. Figures
==========

The specification first sized the block at about 31,000 placed cells and
accepted two or four predictor lanes, the lane count being the parameter
that moves the size most. The four-lane RTL at ``abbac22`` was synthesized
(synth-2) and placed, and the two-lane size was estimated from the per-unit
figures of the same synthesis, since no two-lane RTL exists. The figures are
given below.

==========================================  ======================  =================
Figure                                      4 lanes                 2 lanes
==========================================  ======================  =================
Synthesized cells, macros included          34,107 (synth-2)        23,600 (est.)
Predictor lanes (about 4,400 cells each)    4                       2
Decay lookup ports (about 975 cells each)   4                       2
Placed cells, sign-off's count              40,839 (signoff-4)      26,700 (est.)
Distance of the placed count from 31,000    +9,839                  -4,300 (est.)
Pick interval, specification's bound        300 cycles              560 cycles
Pick interval, measured or planned          287 (workload)          553 to 557 (plan)
Full field of 1,024 picks                   2.04 ms (full_field)    about 4 ms (est.)
==========================================  ======================  =================

The two-lane estimate removes two lanes and two of the four decay lookup ports
and adds about 300 cells for the bank alternation. It scales the placed count
by the four-lane ratio of placed to synthesized cells at ties-1 (1.13), when
the four-lane block had 38,493 placed cells.

The 34,107 cells are those of synth-2, the synthesis at ``abbac22``, with the
eight macros. The first synthesis, synth-1, ran before the RTL commits and
had 33,821 cells without the macros (synth-1 record).

2. Choice
=========

``LANES`` stays at 4. Four lanes are the configuration in which the function
is described, one lane for each bank, and they meet the locked sign-off goals
``bench_pick_interval`` and ``bench_first_pick``, which bound both figures at
300 cycles (287 and 279 measured). They order a full field of 1,024 picks in
294,166 cycles, 2.04 ms. Two lanes would scan for 512 cycles instead of 256
and read up to 9 + 6 neighbours instead of 9 in an update, so the
four-lane budget of 290 cycles grows to 552, and the bank alternation adds
one to five more. A pick then takes up to 560 cycles, the field about 4 ms,
and both goals would fail at every sign-off run.

At synthesis the four-lane netlist came nearer the estimate of 31,000 than
the two-lane one would have (34,107 against about 23,600). The placed
four-lane block of signoff-4 has 40,839 cells in a0 and 40,538 in b0, 32%
over the estimate. The specification's planned size is corrected to the
measured one, with nothing added or taken away to meet the old figure, and
stays well inside the specification's ceiling of 62,000 cells.

The repair buffers and inverters of the placed block (6,015 in a0) were
counted by reason in repair-1. Most of them build the fanout trees that the
kit's limit of eight loads needs, so they are not a reserve that the block
could shed.

.. ============================================================================
.. signoff-1.rst : first whole sign-off run of a0
.. ============================================================================

====================================
signoff-1: first whole run of a0
====================================

1. Result
=========

The sign-off command ran once in full on the routed a0 of route-a0-2, with
the configuration of ``e41f2b9`` (feed points where the chip's TopMetal2
straps cross, the kit's extra DRC rules left out). Every check passed but
``record``, which had no row of figures to compare with yet. The verdict
lines were::

  PASS  slack        63 of 63 items passed, 147 s
  PASS  gatesim      22 of 22 items passed, 161 s
  PASS  ir           2 of 2 items passed, 430 s
          note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 140 points of power.sources
  PASS  lvs          10 of 10 items passed, 620 s
  PASS  drc          3 of 3 items passed, 685 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sfsched: run once with --record, and commit it
  SIGNOFF FAIL sfsched (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The main figures of the run are given below.

=====================================  ===================  ==================
Figure                                 Value                Target
=====================================  ===================  ==================
Setup slack, func, slow corner         +0.629 ns            0 or more
Hold slack, every mode, fast corner    +0.045 ns            0 or more
Clock latency, skew, clock-pin slew    1.957 ns, 0.167 ns,  slew 150 ps or less
                                       54 ps
Port skew                              0.086 ns             0.3 ns or less
Placed cells, utilization              40,775, 49.5%        about 50%
Die                                    2,124.96 x 1,273.86  about 1.7:1
Power, workload run                    64.8 mW              (recorded)
Static IR drop                         0.11% (1.27 mV)      2% per rail
Router violations, DRC markers         0, 0                 0
Line and branch coverage               98.6%, 97.1%         90%
Mutants caught                         27 of 30, 17 of 20   26, 14
=====================================  ===================  ==================

2. Before it
============

A whole run of an earlier snapshot of route-a0-1 failed gatesim in every
run, from random start states and from all ones::

  fail synth/test=workload: fails from seed1, ones: BENCH FAIL at 10.416 ns: pick word 694fa9c9 arrived with none expected

The core reset takes effect two clock edges after the pin falls, so a
register that started with pick_valid high showed a word before the reset
had acted, and the testbench had pick_ready high from time zero. The
testbench now holds pick_ready low until the power-up reset has acted
(``87e3d09``), and gatesim passed 22 of 22 on that snapshot and in this run.
The snapshot's DRC was stopped after its extra rules had run for 25 minutes
on one core each.

3. Not checked
==============

The kit's extra DRC rules and the density rules were not run. The IR drop
assumes chip straps every 200 um per net on TopMetal2, which the chip's
grid must provide. The b0 layout was not run here.

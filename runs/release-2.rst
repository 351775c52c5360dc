.. ============================================================================
.. release-2.rst : release 1.0, spare-cell layouts from a clean checkout
.. ============================================================================

=====================================================================
release-2: release 1.0 of a0 and b0 with spare cells
=====================================================================

1. Change
=========

Release 1.0 is the first layout with spare cells for metal-only fixes: 26
groups of eleven cells and five ties over the central band and in the two
SRAM row gaps (SFSCHED design specification, section 8.6). With the spares
in, three faults came up and were mended before this run:

- The flow cut hold from both reset ports, so hold into the reset
  synchronizers' first stages in the scan modes was never repaired. With
  the spares in, b0 missed it by 34 ps in shift and capture
  (``core_rst_n`` to ``u_core_reset.stages[0]``). The flow now times the
  resets as the tester drives them (``431f01e``).
- The SRAM inputs, which sign-off's extraction reads about 20 ps worse than
  the flow's, are repaired against 50 ps more hold uncertainty, in the flow
  only. A global hold margin of 0.15 ns was tried on a0 first and added
  4,000 hold buffers for 29 ps; the SRAM pins alone cost about 140.
- The first grid of 24 groups left ``u_core_reset.stages[0]``, by the south
  pins, 401 um from a group, which the floorplan check's spares rule failed.
  Each SRAM row's gap now holds a group as well. The scan flush then
  stopped on the 52 spare flops, which stay out of the chains by design, and
  now counts them apart (``63df99d``).

The reset synchronizer's test bypass became the kit's mux cell in the same
release (``65a8061``).

2. Runs
=======

A clean checkout of ``63df99d`` with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` (signoff-5), which builds both revisions from the
RTL and signs each off, with exit status 0. ``signoff run
signoff/sfsched.toml -D rev=REV --release`` then ran on each (release-2)::

  SIGNOFF PASS sfsched-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sfsched-b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures are given below beside those of signoff-4, the last
layout without spares.

=====================================  ==================  ==================  ==================  ==================
Figure                                 a0, signoff-4       a0, release-2       b0, signoff-4       b0, release-2
=====================================  ==================  ==================  ==================  ==================
Setup slack, slow corner               +0.725 ns           +0.782 ns           +0.700 ns           +0.699 ns
Hold slack, fast corner                +0.045 ns           +0.068 ns           +0.039 ns           +0.075 ns
Clock skew, clock-pin slew             0.150 ns, 54 ps     0.136 ns, 58 ps     0.161 ns, 59 ps     0.122 ns, 62 ps
Port skew                              0.075 ns            0.079 ns            0.087 ns            0.063 ns
Placed cells                           40,839              41,707              40,538              41,350
Spare cells among them                 0                   416                 0                   416
Cell area                              871,378 um2         880,069 um2         868,604 um2         878,226 um2
Utilization, sign-off's figure         49.5%               49.8%               54.4%               54.8%
Utilization, spares left out           49.5%               49.6%               54.4%               54.5%
Static IR drop                         0.11%               0.10%               0.08%               0.08%
Power, workload run                    64.8 mW             64.8 mW             64.7 mW             65.3 mW
DRC markers, router violations         0, 0                0, 0                0, 0                0, 0
Mutants caught, all and control        28/30, 17/20        27/30, 15/20        28/30, 17/20        27/30, 15/20
=====================================  ==================  ==================  ==================  ==================

The SRAM inputs no longer hold the worst hold path. In both revisions it
now runs from a ring input port to its first register in the scan modes
(``ring_in[5]`` in a0, ``ring_in[6]`` in b0), and in the functional mode
between two registers (+0.075 and +0.089 ns). The utilization without spares is the floorplan check's
planning figure. The mutant figures fell with the kit's mux cell in the
reset synchronizer, which the mutant proofs cut out (``runs/mutants.rst``).

3. The project's own checks
===========================

=============================================  ==========================================================================
Check                                          Result
=============================================  ==========================================================================
Pin comparison, routed a0 against b0           ``125 pins agree (west, east and south identical, north x kept)``
Floorplan rules, a0 and b0                     10 PASS each, ``spares 26 groups, 416 cells, 6463 um2, every register within 297 um`` (273 um in b0)
Routed fault cases on a0                       ``FAIL port_diodes chg_valid has 0 diodes`` and ``FAIL routing_layers chg_ready is routed on TopMetal1``, as they must
Scan flush, a0 and b0 at 6_final               ``52 spare flops left out of the chains``, ``SCAN SHIFT PASS``
Four-state run, RTL, a0 and b0 at 6_final      ``FOUR STATE PASS``
Full-field run                                 ``1025 words, ordered in 294166 core cycles, 2.043 ms``, ``BENCH PASS``
Hand-off views, a0 and b0                      written; checked in views-2
Spare-group table of the integration notes     ``make spare-table`` matches; fails on a copy with one centre moved by 1 um
=============================================  ==========================================================================

The placed cells by kind (``make count-cells``) are given in the SFSCHED
design specification, section 12.

4. Not checked
==============

As at every release of over 10,000 cells, the kit's extra DRC rules were
left out, and the density rules were not run because the layout has no
fill::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

The extra rules were run on these layouts in runs of their own afterwards,
and found no marker (drc-extra-2). The spare cells were not exercised by a trial fix.

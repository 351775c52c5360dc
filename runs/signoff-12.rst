.. ============================================================================
.. signoff-12.rst : every release built again after the power-up mend
.. ============================================================================

=====================================================================
signoff-12: releases 1.0 to 1.5 after the power-up mend
=====================================================================

1. Run
======

The power-up mend (``76e27e6``) changes the RTL that every release shares,
so every delivered layout was built again from its RTL and signed off. The
machine had been replaced and ``build/`` was empty. The releases were run
in parts from fresh clones, each with ``SIGNOFF_FLAGS=--record``, with at
most two full sign-off runs on the machine at once after one was lost to
the out-of-memory killer (below).

.. table:: Parts of signoff-12

   ====  ============  ==========================================  =====================  ============================
   Part  Clone of      Targets                                     From and to            Result
   ====  ============  ==========================================  =====================  ============================
   A     ``7424f17``   ``signoff-base``                            22:10 to 23:19         every step passed but the
                                                                                          spare table (below)
   A     ``7fdc2c8``   ``spare-table``, ``signoff-eco``            00:16, then 00:44 to   every step passed
                                                                   01:47
   B     ``7424f17``   ``signoff-low-power``,                      23:26 to 00:16, then   every step passed
                       ``signoff-compact``                         00:17 to 01:19, then
                                                                   01:24 to 01:40
   C     ``cc12de6``   ``signoff-fast``                            23:26 to 00:16, then   every step passed
                                                                   00:17 to 00:24
   D     ``7424f17``,  release 1.0's layouts and views, then       22:11 to 23:35, then   every step passed
         ``cc12de6``   ``signoff-field-power``                     23:39 to 00:11
   ====  ============  ==========================================  =====================  ============================

The clones were advanced, between runs or with only documents changing,
to ``ad65818`` (B, C and D), ``3fa82d7`` (B) and ``7fdc2c8`` (A). Between ``7424f17``
and ``7fdc2c8`` the commits change the documents, a fault case of release
1.5 (``cc12de6``), the spare-group tables of the integration notes
(``ad65818``), the Makefile's ``signoff`` target and release 1.1's stage
(``7fdc2c8``); none of them is an input of the layouts or sign-off runs of
releases 1.0 and 1.2 to 1.5.

What stopped the parts, and how each went on:

- The first run of part B was killed by the kernel's out-of-memory killer
  at 22:39 (its sign-off run of release 1.3's a0, 9.0 GB), with three
  sign-off runs and an own test run on the machine. It was started again
  at 23:26, once two runs had ended. A first run of part C was stopped at
  23:10 for the same reason and started again at 23:26.
- ``make spare-table`` (part A), ``field-power-pins`` (part D) and the
  pins targets of releases 1.2 and 1.3 compare the spare-group tables of
  the SFSCHED integration notes with the layouts. The spare cells moved
  with the rebuild, so the tables were generated again from the new
  layouts (``ad65818``), and the steps that follow were run one by one.
- The pins and views checks of releases 1.2 and 1.3 read release 1.0's
  final DEFs and views, which only part A had built; they were copied in
  from part A's clone, and the remaining steps of both parts were run one
  by one. Part D built release 1.0's layouts and views itself, and its
  two final DEFs equal part A's (SHA-256), as do release 1.3's two final
  DEFs built in parts B and D and c0's built in part B and in the working
  tree.
- Release 1.5's fault case ``flag_on_write`` did not apply to the mended
  top level; its patch was rebased (``cc12de6``) and part D started again.
- Release 1.1's metal-only stage stopped at its first tap, because its
  taps named nets of the release 1.0 layouts of ``817cc15``. The taps were
  found again on the rebuilt layouts by ``eco/find_taps.py``, bank 3's
  charge carry needed two of its loads behind a spare buffer
  (``7fdc2c8``), and ``make signoff-eco`` then ran whole in part A's clone
  (SFSCHED design specification, section 13).

2. Results
==========

Every sign-off run gave SIGNOFF PASS, with 28 checks passed (29 with the
frozen check for a1 and b1); the lock check does not apply in a clone
without the lock folder beside it. Every own check passed, and every
fault case failed as it must. The figures below are read from each run's
report.

.. table:: Layouts of signoff-12

   ============  ========  ========  ========  ===========  ========  =======  ========  ==========
   Layout        Verdict   Setup     Hold      Skew, ns,    Drop      Util.    Cells     Power
                                               slew, ps
   ============  ========  ========  ========  ===========  ========  =======  ========  ==========
   1.0 a0        PASS      +0.716    +0.073    0.132, 60    0.104%    49.6%    40,923    64.85 mW
   1.0 b0        PASS      +0.595    +0.067    0.142, 52    0.077%    54.8%    41,169    65.34 mW
   1.1 a1        PASS      +0.717    +0.072    0.135, 60    0.104%    49.6%    40,923    64.85 mW
   1.1 b1        PASS      +0.594    +0.067    0.142, 52    0.077%    54.8%    41,169    65.34 mW
   1.2 fast a0   PASS      +0.338    +0.045    0.190, 52    0.117%    50.3%    42,891    75.89 mW
   1.2 fast b0   PASS      +0.355    +0.067    0.178, 53    0.090%    55.2%    41,580    75.25 mW
   1.3 a0        PASS      +0.836    +0.067    0.174, 52    0.101%    49.9%    41,047    43.60 mW
   1.3 b0        PASS      +0.615    +0.074    0.131, 58    0.069%    54.9%    41,064    44.68 mW
   1.4 c0        PASS      +0.788    +0.083    0.149, 61    0.073%    68.2%    40,407    43.76 mW
   1.5 a0        PASS      +0.847    +0.061    0.198, 62    0.079%    51.1%    43,001    45.84 mW
   1.5 b0        PASS      +0.689    +0.071    0.134, 58    0.075%    55.6%    40,841    45.65 mW
   ============  ========  ========  ========  ===========  ========  =======  ========  ==========

Setup is the worst slack of every mode at the slow corner, hold of every
mode and corner, in ns. Utilization and cells are sign-off's figures
(the floorplan check's utilization, spares apart, is in the datasheet).
Power is sign-off's power check on the configuration's workload: the
workload run, or the full-field run for release 1.5, whose workload power
is 17.99 and 17.95 mW (``make workload-power``). Release 1.3's full field
came out at 63.84 and 64.73 mW, and c0's at 63.73 mW
(``make full-field-power``).

3. The gate-level runs at power-up
==================================

Sign-off's gatesim check runs the locked bench on the synthesized and the
final netlist of each layout, also from every register at one. It passed
24 of 24 items on every layout of signoff-12. On the release 1.1 layout
a1 of the RTL before the mend (``817cc15``, built again in a worktree with
the locked bench copied in), the same check failed 22 of 24 items, run
gatesim-a1-before::

  FAIL  gatesim      2 of 24 items passed, 131 s
        fail synth/test=workload: fails from ones: BENCH FAIL at 10.416 ns:
        pick word ffffffff arrived with none expected, ...

4. Release bars
===============

``signoff run signoff/sfsched_field_power.toml -D rev=a0 --release`` in
part D's clone, with the rows that its sign-off run had recorded, gave::

  SIGNOFF PASS sfsched-field-power-a0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The same for b0 gave::

  SIGNOFF PASS sfsched-field-power-b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both record checks passed 17 of 17 items (release-8). A first run on b0
was stopped at 01:01, with three sign-off runs on the machine and 8 GB of
memory left, and was run again from 01:25.

The same runs of ``signoff/sfsched.toml`` on release 1.0's a0 and b0, side
by side in part A's clone at ``97e9ca6`` from 02:04 to 02:31, gave::

  SIGNOFF PASS sfsched-a0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sfsched-b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check at 17 of 17 on each. The runs of
``signoff/sfsched_low_power.toml`` on release 1.3's a0 and b0, side by
side in part B's clone at ``3fa82d7`` from 02:32 to 02:59, gave::

  SIGNOFF PASS sfsched-low-power-a0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sfsched-low-power-b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check at 17 of 17 on each. The release bars of releases
1.1, 1.2 and 1.4 were not run again on signoff-12's layouts.

5. Layout changes seen
======================

Release 1.5's a0 came out with 1,722 hold buffers and 1,521 fanout
buffers, against 501 and 649 in a rebuild of release 1.5's a0 from the RTL
before the mend (``817cc15``, same flow), with 2% more cell area and a
clock skew of 0.198 ns. Its b0 did not grow (878,647 um2 of cells against
893,255 recorded before). The cause was not traced. The cell areas of the
other layouts of releases 1.0, 1.2 and 1.3 moved by -1.5% to +0.2%
against their recorded figures.

The kit's extra DRC rules were not run on any layout of signoff-12.

6. Commits after the runs
=========================

``714925f`` adds ``eco/find_taps.py``, the generator of release 1.1's tap
tables, and changes only the comments of ``eco/taps_a0.tcl`` and
``eco/taps_b0.tcl``, whose entries its output reproduces. The tables are in
the stamp of release 1.1's stage, so a build at a later commit runs that
stage again. It was run again in part A's clone at ``97e9ca6`` (``make
eco-layout`` for a1 and b1), and both final DEFs came out equal to those
that signoff-12 signed off (SHA-256). ``06e3a6e`` puts release 1.1's
stage back into ``make signoff``. The other commits after ``7fdc2c8``
change records and documents.

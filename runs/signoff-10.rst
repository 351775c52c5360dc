.. ============================================================================
.. signoff-10.rst : one make signoff through releases 1.0 to 1.4
.. ============================================================================

=======================================================================
signoff-10: releases 1.0, 1.1, 1.2, 1.3 and 1.4 from one clean checkout
=======================================================================

1. Run
======

A fresh clone of ``ebf169d`` with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--record`` from 03:03:07 to 06:46:43, and the
command exited with status 0 after 13,416 s (3 h 44 min). It built every
release from the RTL in turn, ran the sign-off command on each of the nine
layouts and ran every own check of the five releases. The run was under
five hours, so it was not split. The machine also ran the kit's extra DRC
rules on the working tree's c0 (drc-extra-6) from 03:03 to 04:43, at the
lowest scheduling priority. The commits after ``ebf169d`` change records,
documents and the tools' notes, not the layouts' inputs or the checks.

The parts took about the times below, read from the dates of the files
that each part wrote first.

.. table:: Parts of signoff-10

   ============================  ===================  ==========
   Part                          From and to          Time
   ============================  ===================  ==========
   Release 1.0, a0 and b0        03:03 to 03:47       44 min
   Release 1.1, a1 and b1        03:47 to 04:32       45 min
   Release 1.2, fast a0 and b0   04:32 to 05:17       45 min
   Release 1.3, a0 and b0        05:17 to 06:20       63 min
   Release 1.4, c0               06:20 to 06:47       27 min
   ============================  ===================  ==========

2. Result
=========

Every sign-off run gave SIGNOFF PASS. The checks listed as not applicable
are those of signoff-9: lock (the clone has no locked copy beside it),
frozen (a1 and b1 passed it), rebuilt, levels, faults and record (with
``--record`` the figures are written, not compared).

.. table:: Sign-off runs of signoff-10

   ======================  =========  ===========  ===================
   Layout                  Verdict    Checks       Report written at
   ======================  =========  ===========  ===================
   a0 (release 1.0)        PASS       28 passed    03:24:09
   b0 (release 1.0)        PASS       28 passed    03:42:12
   a1 (release 1.1)        PASS       29 passed    04:09:38
   b1 (release 1.1)        PASS       29 passed    04:28:56
   fast a0 (release 1.2)   PASS       28 passed    04:55:48
   fast b0 (release 1.2)   PASS       28 passed    05:13:44
   a0 (release 1.3)        PASS       28 passed    05:40:39
   b0 (release 1.3)        PASS       28 passed    05:59:05
   c0 (release 1.4)        PASS       28 passed    06:35:30
   ======================  =========  ===========  ===================

The run rewrote ``runs/signoff.csv`` with ``--record``, and ``git status``
in the clone showed no change to it or to any other committed file, so
every recorded sign-off figure of the nine layouts, c0's row of compact-1
included, came out as committed. The final DEFs of all nine layouts are
byte for byte those in the working tree's build folder (SHA-256
compared), so c0's is that of compact-1 and release-6, and the eight
others are those of signoff-9.

.. table:: Sign-off figures of signoff-10

   ===================  ============  ==========  ===========  ===========
   Layout               Synth cells   Power       Setup        Hold
   ===================  ============  ==========  ===========  ===========
   a0 (release 1.0)     34,172        64.785 mW   +0.782 ns    +0.068 ns
   b0 (release 1.0)     34,172        65.281 mW   +0.699 ns    +0.075 ns
   a1                   34,144        64.787 mW   +0.619 ns    +0.068 ns
   b1                   34,144        65.284 mW   +0.704 ns    +0.075 ns
   fast a0              34,146        75.268 mW   +0.284 ns    +0.060 ns
   fast b0              34,146        75.458 mW   +0.298 ns    +0.072 ns
   a0 (release 1.3)     32,898        44.098 mW   +0.898 ns    +0.069 ns
   b0 (release 1.3)     32,898        44.086 mW   +0.908 ns    +0.064 ns
   c0 (release 1.4)     32,898        43.380 mW   +0.864 ns    +0.083 ns
   ===================  ============  ==========  ===========  ===========

Every own check passed, since the run stops at the first one that fails.
For release 1.4 the log shows c0's equivalence proved, ``compare_pins``
with 125 pins agreeing (south and north x kept, west and east order kept)
and failing on the swapped copy, the pin, feed-point and spare tables
agreeing, the floorplan check passing with its outline and clock-gate
fault cases failing as they must, the scan flush, two four-state passes,
the views check, the scan capture with its fault case, and sign-off's
full-field power of 63.346 mW with 0.11% of static drop (``--only
power,ir``, reported as SIGNOFF PARTIAL, as intended). Release 1.3's
full-field power came out at 64.138 mW (a0) and 64.036 mW (b0), as in
signoff-9.

3. What it closes
=================

This is the first ``make signoff`` from a clean checkout through all five
releases. Release 1.4's figures in the SFSCHED releases datasheet, section
6, now rest on this run as well as on compact-1 and release-6.

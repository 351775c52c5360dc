.. ============================================================================
.. signoff-9.rst : one make signoff through releases 1.0 to 1.3
.. ============================================================================

=================================================================
signoff-9: releases 1.0, 1.1, 1.2 and 1.3 from one clean checkout
=================================================================

1. Run
======

A fresh clone of ``169b4f1`` with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--record`` from 20:24:23 to 00:10:23, and
the command exited with status 0 after 13,560 s (3 h 46 min). It built
every release from the RTL in turn, ran the sign-off command on each of
the eight layouts and ran every own check of the four releases. The
machine also ran the kit's extra DRC rules on release 1.3's layouts
(drc-extra-5, ``runs/drc-extra.rst``) during the whole run, at the lowest
scheduling priority from 21:52.

The parts took about the times below, read from the dates of the files
that each part wrote.

.. table:: Parts of signoff-9

   ============================  ===================  ==========
   Part                          From and to          Time
   ============================  ===================  ==========
   Release 1.0, a0 and b0        20:24 to 21:19       55 min
   Release 1.1, a1 and b1        21:19 to 22:14       55 min
   Release 1.2, fast a0 and b0   22:14 to 23:05       51 min
   Release 1.3, a0 and b0        23:05 to 00:10       65 min
   ============================  ===================  ==========

2. Result
=========

Every sign-off run gave SIGNOFF PASS. The checks that the command listed as
not applicable, with its reasons, are: lock (the clone holds no locked copy
of the limits beside it, so nothing was compared), frozen (release 1.0,
1.2 and 1.3 freeze nothing; a1 and b1 passed it), rebuilt (no rebuilt view
is listed), levels (no hardened block), faults (no fault case is listed)
and record (with ``--record`` the figures are written, not compared).

.. table:: Sign-off runs of signoff-9

   ======================  =========  ========================  ===================
   Layout                  Verdict    Checks                    Report written at
   ======================  =========  ========================  ===================
   a0 (release 1.0)        PASS       28 passed                 20:51:15
   b0 (release 1.0)        PASS       28 passed                 21:13:19
   a1 (release 1.1)        PASS       29 passed                 21:45:42
   b1 (release 1.1)        PASS       29 passed                 22:09:35
   fast a0 (release 1.2)   PASS       28 passed                 22:40:36
   fast b0 (release 1.2)   PASS       28 passed                 23:01:31
   a0 (release 1.3)        PASS       28 passed                 23:30:47
   b0 (release 1.3)        PASS       28 passed                 23:47:53
   ======================  =========  ========================  ===================

The run rewrote ``runs/signoff.csv`` at 23:47:52 with ``--record``, and
``git diff`` in the clone showed no change to it or to any other committed
file: every recorded sign-off figure of the eight layouts, from which the
tables of the SFSCHED releases datasheet, sections 2 to 5, are taken, came
out as committed. The final DEFs of all eight layouts are byte for byte
those in the working tree's build folder, and release 1.3's two are also
those of signoff-8 (SHA-256 compared).

The figures in the sign-off reports of the run, which the datasheet's tables
round:

.. table:: Sign-off figures of signoff-9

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
   ===================  ============  ==========  ===========  ===========

Every own check passed, since the run stops at the first one that fails.
These results were read in the run's log (views check, scan flush and
four-state run: eight passes each, one a layout):

- pins: 125 pins agree between a0 and b0 in releases 1.0, 1.1, 1.2 and
  1.3 (west, east and south identical, north x kept);
- floorplan check: every item that it holds passed on every layout, and
  its fault cases
  failed as they must (``chg_valid has 0 diodes``, ``chg_ready is routed on
  TopMetal1``, and in release 1.3 a capture register 439.8 um from its
  pin);
- capture registers: held in release 1.3, largest distance 48.1 um (a0)
  and 55.4 um (b0); reported and not held elsewhere, as the SFSCHED design
  specification (section 14.2) gives them: one at 216.1 um in a0 and a1,
  11 over 150 um, up to 764.3 um, in b0 and b1, one at 487.8 um in fast
  a0, and 43.4 um at most in fast b0;
- scan flush, four-state run, views and their checks on every layout,
  the spare tables of releases 1.0, 1.2 and 1.3, the project's own
  equivalence of the final netlists with their RTL for
  releases 1.1, 1.2 and 1.3 (release 1.0's by the sign-off command's
  equiv check), and release 1.3's clock-gating tests and bit 25 scan
  capture with its fault case;
- full field: 294,166 core cycles, 2.043 ms at 6.944 ns (releases 1.0,
  1.1 and 1.3) and 1.765 ms at 6.0 ns (release 1.2);
- sign-off's power on the full-field run of release 1.3: 64.138 mW (a0)
  and 64.036 mW (b0), each run as ``--only power,ir`` and so reported as
  SIGNOFF PARTIAL, as intended.

3. What it closes
=================

This is the first ``make signoff`` from a clean checkout that ran through
all four releases to its end. signoff-8 had stopped after a1.

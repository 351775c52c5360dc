.. ============================================================================
.. release-1.rst : release sign-off of both revisions
.. ============================================================================

==========================================
release-1: release sign-off of a0 and b0
==========================================

1. Result
=========

``signoff run signoff/sfsched.toml -D rev=REV --release`` ran on the layouts
of signoff-4 with the twelve-run testbench, at commit ``02d8eb1``, one
revision after the other. A release run holds the block to the release
bars, allows nothing on a pending list, and compares its figures with
``runs/signoff.csv``. Both revisions passed::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS sfsched-b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff-4 for the layout (setup +0.725 and
+0.700 ns, hold +0.045 and +0.039 ns, 40,839 and 40,538 placed cells) and
those of mutants-2 for the testbench (28 of 30 mutants, 17 of 20 in
control logic, 97.7% of branches).

2. Not checked
==============

As at every release of over 10,000 cells, the kit's extra DRC rules were
left out, and the density rules were not run because the layout has no
fill::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

.. ============================================================================
.. signoff-3.rst : whole sign-off of both revisions from a clean checkout
.. ============================================================================

==============================================================
signoff-3: whole sign-off of a0 and b0 from a clean checkout
==============================================================

1. Result
=========

A fresh clone of commit ``8b65290`` with an empty build folder ran
``make synth``, then ``make layout`` for a0 and b0 side by side at four
threads each, then ``make signoff SIGNOFF_FLAGS=--record``. Both layouts
reached GDS in about four minutes, and the sign-off command passed on both,
with the same figures as signoff-2 (setup +0.629 and +0.702 ns, hold +0.045
and +0.043 ns, 40,775 and 40,477 placed cells)::

  SIGNOFF PASS sfsched-a0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked copy
of the limits beside it; it passes in the working tree.

The pin comparison passed. The make target then stopped with exit status 2
at the floorplan check of the routed a0. Every rule up to scan_chains
passed, and the routing-layer rule ended in a Tcl error::

  Error: check_floorplan.tcl, 420 Invalid method. Must be one of: ... getBBox getLength ...

The rule read each signal wire with a ``getShapes`` method that the open
tool's database binding does not have. On a placed layout no net has a wire,
so the branch never ran in CI, and the check's output filter hid the error
line. In signoff-2 the check had been run by hand on these layouts, but
before this branch existed.

2. Changes it led to
====================

- The routing-layer rule now reads each signal wire point by point with the
  database's wire decoder (about 4 s on a0), and the make target passes
  ``Error`` and ``N/A`` lines through its filter.
- On the routed layouts of this run the repaired rule passed: ``signals
  Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 unused``.
- The new port-diode rule, written at the same time, failed on both layouts
  of this run, which have no diodes at their inputs (``chg_data[0] has 0
  diodes; ...``). That led to the layout change of signoff-4.

3. Not checked
==============

The scan flush, four-state run, full-field run and hand-off views of this
run were not reached; they ran in signoff-4 on the changed layout. The
kit's extra DRC rules and density rules were not part of this run.

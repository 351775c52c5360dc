.. ============================================================================
.. release-6.rst : release bars of release 1.4
.. ============================================================================

=============================================
release-6: release 1.4's release bars
=============================================

``signoff run signoff/sfsched_compact.toml -D rev=c0 --release`` ran on the
layout of compact-1 at ``457d138``, in the working tree with the
``runs/signoff.csv`` row that compact-1 had written. It passed every check,
the lock check included, and the record check found every figure equal to
the recorded one::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-compact-c0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the die area (1,992,023 um2 against at most 2,000,000 um2),
the workload power (43.38 mW against at most 55.0 mW) and both 300-cycle
bounds (287 and 279 cycles). The run took 16 min. The kit's extra DRC rules
were left out, as for every release of over 10,000 cells.

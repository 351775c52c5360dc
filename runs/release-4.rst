.. ============================================================================
.. release-4.rst : release bars of the fast grade
.. ============================================================================

=============================================
release-4: the fast grade's release bars
=============================================

``signoff run signoff/sfsched_fast.toml -D rev=a0 --release`` and
``-D rev=b0`` ran one after the other on the layouts that signoff-7 built in
its clean checkout of ``bd15837``, with the ``runs/signoff.csv`` that it had
written. Both passed, and the record check found every figure equal to the
recorded one::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-fast-a0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS sfsched-fast-b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The kit's extra DRC rules were left out, as for every release of over
10,000 cells, and the lock check had no locked copy to read in the clean
checkout. ``signoff lock`` in the working tree gave LOCK PASS.

.. ============================================================================
.. release-7.rst : release bars of release 1.5
.. ============================================================================

=============================================
release-7: release 1.5's release bars
=============================================

``signoff run signoff/sfsched_field_power.toml -D rev=a0 --release`` and
the same for b0 ran one after the other on the layouts of fp-1 at
``72205a2``, in the working tree with the ``runs/signoff.csv`` rows that
fp-1 had written. Both passed every check, the lock check included, and
the record check found every figure equal to the recorded one::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-field-power-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfsched-field-power-b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the die area, both 300-cycle bounds (287 and 279 cycles) and
the full-field power (45.43 mW in a0 and 45.60 mW in b0 against at most
55.0 mW). The runs shared the machine with the two clean checkouts of
signoff-11 and took about 27 and 20 min. The kit's extra DRC rules were
left out, as for every release of over 10,000 cells.

.. ============================================================================
.. signoff-11.rst : releases 1.0 to 1.5 from clean checkouts
.. ============================================================================

=======================================================================
signoff-11: releases 1.0 to 1.5 from three clean checkouts
=======================================================================

1. Run
======

One ``make signoff`` through releases 1.0 to 1.5 was expected to take
about five hours and ten minutes on this machine (signoff-10's 3 h 44 min
for releases 1.0 to 1.4, and about 85 min for release 1.5), so it was run
in parts from fresh clones with an empty ``build/``, side by side, each
with ``SIGNOFF_FLAGS=--record``:

.. table:: Parts of signoff-11

   ====  ===========  =====================================  ====================  ===========================
   Part  Clone of     Targets                                From and to           Result
   ====  ===========  =====================================  ====================  ===========================
   A     ``4800153``  ``signoff-base``, ``signoff-eco``,     10:04 to 13:23        exit 0 after 11,918 s
                      ``signoff-fast``, ``signoff-compact``
   B     ``00012bc``  ``signoff-low-power``                  12:10 to 12:20, then  exit 0 after 3,334 s from
                                                             13:25 to 14:21        the resumption
   C     ``00012bc``  ``signoff-field-power``                12:10 to 13:00, then  every step passed, the last
                                                             13:07 to 13:48        ones run one by one
   ====  ===========  =====================================  ====================  ===========================

The commits between ``4800153`` and ``00012bc`` change release 1.5's make
files and fault cases, the proofs of its mutant survivors, the README,
records and documents, none of the inputs of releases 1.0 to 1.4's layouts
or sign-off runs. The first attempt at
release 1.3 and 1.5 in one part (a clone of ``7343a00`` from 10:34) was
stopped at 10:58, when the kernel's out-of-memory killer ended its first
sign-off run (8.9 GB), with four sign-off runs and five DRC processes on
the machine at once. The part was then split in two, B and C, from a
clone each of ``00012bc``. Part B was stopped once more at 12:20, after it
had built release 1.3's layouts, because the free memory had fallen to
2.6 GB with three parts and the kit's extra DRC rules running, and was
resumed in the same clone at 13:25 once part A had ended. The extra DRC
run was stopped for good.

Part C stopped at ``field-power-pins``, because that target reads release
1.3's final DEFs, which part B built in its own clone. Its two sign-off
runs had passed by then. Release 1.3's two layouts were built in the same
clone (``make low-power-layout``, both equal to the working tree's), and
the remaining steps of ``signoff-field-power`` were run one by one there.
The views checks of releases 1.3 and 1.5 compare the abstracts' pins with
release 1.0's views and layouts, so release 1.0's ``build/views/a0``,
``build/views/b0`` and its two final DEFs were copied from part A's clone
into the clones of parts B and C. ``make signoff-field-power`` now builds
release 1.3's layouts itself where they are missing, and the Makefile says
what a second part needs from the first.

2. Results
==========

Every sign-off run that the parts reached gave SIGNOFF PASS, with 28
checks where release 1.0 to 1.5's own runs have 29: a clone has no lock
folder beside it, so the lock check does not apply there, as in
signoff-10. Every own check that the parts reached passed, the fault cases
failing as they must.

.. table:: Layouts of signoff-11

   ========  =========  ============================  ================================
   Release   Layouts    Sign-off                      Final DEF against the working tree
   ========  =========  ============================  ================================
   1.0       a0, b0     PASS, PASS (part A)           equal, equal
   1.1       a1, b1     PASS, PASS (part A)           equal, equal
   1.2       fast a0,   PASS, PASS (part A)           equal, equal
             fast b0
   1.3       a0, b0     PASS, PASS (part B)           equal, equal (parts B and C)
   1.4       c0         PASS (part A)                 equal
   1.5       a0, b0     PASS, PASS (part C)           equal, equal
   ========  =========  ============================  ================================

The final DEFs were compared by SHA-256 with the working tree's, whose
layouts are those of the recorded runs (fp-1 for release 1.5, signoff-10
for the others). ``runs/signoff.csv`` came out of every part without a
change, so every recorded sign-off figure came out again. Release 1.5's
workload power came out at 17.658 and 17.792 mW, as in fp-1.

Release 1.3's full-field power came out at 64.138 and 64.036 mW, as
recorded. The whole of ``make signoff`` therefore ran once, in parts, from
clean clones, and passed for releases 1.0 to 1.5. It was not run as one
command, and part C's last steps were run by hand after the stop described
above.

.. ============================================================================
.. drc-extra.rst : the kit's extra DRC rules on the final layouts
.. ============================================================================

===============================================
drc-extra: the kit's extra DRC rules
===============================================

1. Result
=========

The whole sign-off runs leave out the kit's extra DRC rules, as a release of
over 10,000 cells does. They were run on their own with the drc check of
the sign-off command, from a copy of the configuration without its Decks
section and with six times the time-out (``make drc-extra REV=a0``, with the
copy as that target writes it). The rules run as six decks of one core each.

On the final a0 layout of signoff-4 every deck ended without a marker, and
the check passed::

  PASS  drc          3 of 3 items passed, 7472 s
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

=======  ============  ==========  ===========
Deck     Rules run     Markers     Run time
=======  ============  ==========  ===========
extra0   194           0           4,640 s
extra1   1             0           676 s
extra2   1             0           643 s
extra3   1             0           638 s
extra4   2 (latch-up)  0           7,347 s
extra5   93            0           270 s
=======  ============  ==========  ===========

The same run on the a0 layout of signoff-3, before the port diodes, also
passed with no marker in 6,630 s.

2. Not checked
==============

The b0 run of the extra rules was started on the layout of signoff-4 but
had not ended when this record was written. The density rules were not
run, because the layout has no fill.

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
section and with six times the time-out. The rules run as six decks of one
core each. ``make drc-extra`` now writes the copy with an empty Decks
section instead, which leaves the same defaults. With that copy all six
decks were seen to start on b0, and the run was then stopped.

On the final layouts of signoff-4 every deck ended without a marker, and
the check passed on both revisions, with the earlier copy::

  PASS  drc          3 of 3 items passed, 7472 s      (a0)
  PASS  drc          3 of 3 items passed, 4473 s      (b0)
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks and their run times are given below.

=======  ============  ==========  ===========  ===========
Deck     Rules run     Markers     a0           b0
=======  ============  ==========  ===========  ===========
extra0   194           0           4,640 s      3,457 s
extra1   1             0           676 s        427 s
extra2   1             0           643 s        491 s
extra3   1             0           638 s        494 s
extra4   2 (latch-up)  0           7,347 s      4,361 s
extra5   93            0           270 s        243 s
=======  ============  ==========  ===========  ===========

The b0 core is 9% smaller than the a0 core, and fewer other jobs shared the
machine during the b0 run. The same run on the a0 layout of signoff-3,
before the port diodes, also passed with no marker in 6,630 s.

2. Release 1.0 layouts (drc-extra-2)
====================================

``make drc-extra REV=a0`` and ``REV=b0`` ran side by side on the release 1.0
layouts (signoff-5, at ``63df99d``), in the clean checkout of that run, with
the current configuration copy (empty Decks section). Every deck ended
without a marker, and the check passed on both revisions::

  PASS  drc          3 of 3 items passed, 7759 s      (a0)
  PASS  drc          3 of 3 items passed, 5697 s      (b0)
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks' run times are given below. They are longer than those of
section 1, because the two revisions shared the machine.

=======  ==========  ===========  ===========
Deck     Markers     a0           b0
=======  ==========  ===========  ===========
extra0   0           4,768 s      3,997 s
extra1   0           554 s        493 s
extra2   0           598 s        573 s
extra3   0           600 s        561 s
extra4   0           7,631 s      5,581 s
extra5   0           291 s        269 s
=======  ==========  ===========  ===========

The SRAMs are black boxes to the decks and were not checked inside.

3. Release 1.1 layouts (drc-extra-3)
====================================

``make drc-extra REV=a1`` and ``REV=b1`` ran side by side on the release 1.1
layouts of eco-1 (in the working tree, from 05:31), with release 1.1's own
configuration and base (``signoff/sfsched_eco.toml``), while the fast
grade's layouts and sign-off runs, and signoff-7, shared the machine. Every
deck ended without a marker, and the check passed on both layouts::

  PASS  drc          3 of 3 items passed, 15278 s      (a1)
  PASS  drc          3 of 3 items passed, 11709 s      (b1)
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks ended at about the times below, counted from the start. They
are read from the dates of the decks' reports, because the run was shared.

=======  ==========  ===========  ===========
Deck     Markers     a1           b1
=======  ==========  ===========  ===========
extra0   0           10,500 s     9,100 s
extra1   0           1,600 s      1,400 s
extra2   0           1,900 s      1,800 s
extra3   0           3,100 s      2,700 s
extra4   0           15,300 s     11,700 s
extra5   0           2,600 s      2,400 s
=======  ==========  ===========  ===========

4. Fast grade layouts (drc-extra-4)
===================================

``make drc-extra REV=fast-a0`` and ``REV=fast-b0``, with the target as
``78bc44e`` commits it, ran on the fast grade's layouts from 14:40, beside
release 1.3's layouts and sign-off runs. The layouts are those of
signoff-7, rebuilt in the working tree to the same final DEFs. Every deck of both layouts ended without a
marker, and the check passed on both::

  PASS  drc          3 of 3 items passed, 17123 s      (fast a0)
  PASS  drc          3 of 3 items passed, 12709 s      (fast b0)
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks ended at about the times below, counted from the start and read
from the dates of their reports.

=======  ==========  ===========  ===========
Deck     Markers     fast a0      fast b0
=======  ==========  ===========  ===========
extra0   0           11,300 s     9,600 s
extra1   0           1,300 s      1,100 s
extra2   0           1,600 s      1,500 s
extra3   0           2,900 s      2,600 s
extra4   0           17,100 s     12,700 s
extra5   0           2,500 s      2,400 s
=======  ==========  ===========  ===========

5. Release 1.3 layouts (drc-extra-5)
====================================

``make drc-extra REV=low-power-a0`` (from 20:26) and ``REV=low-power-b0``
(from 21:17), with the target as ``169b4f1`` holds it, ran on release
1.3's layouts in the working tree, whose final DEFs are byte for byte
those of lp-1 and of signoff-9. signoff-9 shared the machine, and from
21:52 both runs had the lowest scheduling priority. Every deck of both
layouts ended without a marker, and the check passed on both::

  PASS  drc          3 of 3 items passed, 17024 s      (release 1.3 a0)
  PASS  drc          3 of 3 items passed, 12685 s      (release 1.3 b0)
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks ended at about the times below, counted from the start and read
from the dates of their reports.

=======  ==========  ===========  ===========
Deck     Markers     a0           b0
=======  ==========  ===========  ===========
extra0   0           11,900 s     10,100 s
extra1   0           1,700 s      1,500 s
extra2   0           2,000 s      2,000 s
extra3   0           3,100 s      3,100 s
extra4   0           17,000 s     12,700 s
extra5   0           2,600 s      2,800 s
=======  ==========  ===========  ===========

6. Release 1.4 layout (drc-extra-6)
===================================

``make drc-extra REV=compact-c0`` ran on c0 from 03:03, at the lowest
scheduling priority beside signoff-10, in the working tree, whose final
DEF is that of compact-1 and release-6. Every deck ended without a marker,
and the check passed in 6,004 s::

  PASS  drc          3 of 3 items passed, 6004 s
  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The decks ended at about the times below, counted from the start and read
from the dates of their logs. Release 1.3's a0 took 17,024 s in
drc-extra-5, beside signoff-9 as c0 ran beside signoff-10.

=======  ==========  ===========
Deck     Markers     c0
=======  ==========  ===========
extra0   0           6,000 s
extra1   0           950 s
extra2   0           1,470 s
extra3   0           2,080 s
extra4   0           5,070 s
extra5   0           2,140 s
=======  ==========  ===========

7. Not checked
==============

The density rules were not run, because the layout has no fill.

.. ============================================================================
.. views-1.rst : checks of the hand-off views of a0 and b0
.. ============================================================================

=====================================================
views-1: checks of the hand-off views of a0 and b0
=====================================================

1. Views checked
================

The views in ``build/views/a0`` and ``build/views/b0`` were built from the
final layouts in the flow's results. Those layouts are the ones of signoff-4.
Their DEFs hold 40,847 cells besides fill in a0 and 40,546 in b0, which less
the eight SRAMs are the 40,839 and 40,538 placed cells of signoff-4, and the
views' netlist, GDS and nominal SPEF are byte copies of the layouts'
results. The checks were run from the working tree at ``63df99d``, with the
check scripts not yet committed.

``make views-check REV=a0`` and ``REV=b0`` ran four checks, each with two
threads. Both ended with exit code 0, in 20 s and 22 s::

  views-check-lef b0: PASS
  compare_views_pins: PASS, 106 pins equal, 19 north pins 113.40 um lower in b0
  views-check-timing b0: PASS
  views-check-sdc b0: PASS (check_setup, for information:)
  views-check b0: PASS

2. What each check compared
===========================

The abstract was read by openroad with the kit's technology LEF and compared
with the PINS section of the routed DEF: all 127 pins (125 signal pins, VDD
and VSS) in name, direction, use, layer and every shape, relative to the die
origin. The size equalled the die, and the obstructions covered the outline
on Metal1 to Metal5 (and TopMetal1). Each signal pin touched its own edge on
a layer whose tracks run across that edge. In a top holding only the block,
the router's pin access found 394 valid planar access points and no pin
without one. The b0 pins were compared with a0: the 106 west, east and south
pins were equal, and the 19 north pins lay exactly 113.40 um lower, the
difference in height.

For the Liberty check, the flat netlist was timed by the router's timer with
the SPEF and libraries of each corner, one corner a session, and each model
in a wrapper in a session of its own, both with ``constraints/views.sdc``. The worst setup
and hold slack of each port were compared. The model's arcs count from its
clock pin, while the budgets count from the reference register, so each
model slack was moved by that register's flat arrival before the
comparison. The flat slacks were taken without clock reconvergence credit,
which the flat block gains between a port register and the reference
register and which no model can show. Six ports were left out, the two
clocks, the two resets (bound without clock latency) and ``scan_in[7:6]``
(core-to-ring bound), and 23 ports are untimed in both (the 13 unread ``chg_data`` bits, the
eight ``scan_out`` and the two test controls).

The hand-off SDC was read by OpenSTA on the netlist with the slow libraries.
The session printed no warning and no error. Its ``check_setup`` report, kept
apart, lists the two reset inputs without input delay, two unconstrained
endpoints and 1,463 register clock pins with several clocks. The last was
not examined further.

3. Figures
==========

The worst port slacks of the flat block without credit are given below,
with the largest difference of any port between it and the model, and the
largest credit that the flat block takes.

.. table:: Worst port slacks of the Liberty check (ns), and differences (ps)

   ====  ======  ===========  ==========  ==========  ===========  ===========
   Rev   Corner  Setup, in    Setup, out  Hold, min   Difference   Credit
   ====  ======  ===========  ==========  ==========  ===========  ===========
   a0    slow    1.211        2.156       0.244       2.6          101.8
   a0    typ     1.975        2.602       0.149       0.7          63.9
   a0    fast    2.416        2.846       0.079       0.6          42.5
   b0    slow    0.843        2.293       0.297       2.6          139.6
   b0    typ     1.767        2.665       0.172       0.9          82.3
   b0    fast    2.284        2.871       0.095       0.8          34.6
   ====  ======  ===========  ==========  ==========  ===========  ===========

The worst input setup slack is on ``pick_ready`` at every corner, and the
worst hold slack at the fast corner is on ``scan_in`` in a0 (79 ps) and on
``ring_in`` in b0 (95 ps). The reference arrivals and the fast-corner hold
slacks by port group are given in the SFSCHED integration notes, section
8.2.

The margin is 20 ps for every port. Most fast-corner hold slacks at the
ports lie between 79 and 122 ps, below 5% of any budget (140 ps and more),
so a margin by share would let a model hide a hold miss. The largest
difference seen was 2.6 ps.

4. Fault cases
==============

``make views-check-fault REV=a0`` made six faulty copies in
``build/views_check/fault/a0`` and ended with exit code 0, each check having
failed on its own fault. The pin pulled under the obstruction stopped the
router's pin access with an error, no access point for ``chg_data[0]``
(SFSCHED log excerpts, section 10). The other five faults gave these lines::

  FAIL chg_data[0] shapes differ: DEF only {Metal3 0 456440 720 456640}, LEF only {Metal3 0 456445 720 456645}
  FAIL the obstructions on Metal2 leave part of the outline open
  FAIL pick_valid setup: flat 2.868, model 2.815, difference -53.4 ps
  2:Warning 366: sfsched.sdc line 18, port 'chg_dat[0]' not found.
  FAIL ring_in[0] (north): b0 has INPUT north Metal4 1028060 1273140 1028260 1273860, a0 gives INPUT north Metal4 1028060 1159740 1028260 1160460

The cases were a pin moved by one manufacturing-grid step (5 nm), a pin
pulled 5.04 um inside the west edge under the obstruction, the Metal2
obstruction left out, the first clock-to-output rise table of ``pick_valid``
scaled by 1.05 at the fast corner, one misspelled port in the SDC, and a b0
ring pin left at its a0 y in the pin table.

5. Release 1.0 layouts (views-2)
================================

The views of the release 1.0 layouts (signoff-5, at ``63df99d``) were built
and checked again in the same clean checkout, with the check scripts of
``db0c693``: ``make views-handoff``, ``make views-check`` for a0 and b0 and
``make views-check-fault REV=a0``, each with exit status 0. Every check
passed::

  compare_views_timing: a0 fast PASS, every compared slack within 20 ps
  views-check a0: PASS
  views-check b0: PASS
  views-check-fault a0: every fault case failed its check

The figures that changed with the spare cells are given below.

=====================================  ==========  ==========  ==========  ==========
Figure                                 a0 (v-1)    a0 (v-2)    b0 (v-1)    b0 (v-2)
=====================================  ==========  ==========  ==========  ==========
Largest model-to-flat difference       2.6 ps      2.5 ps      2.6 ps      2.9 ps
Worst port hold slack, fast corner     0.079 ns    0.080 ns    0.095 ns    0.089 ns
=====================================  ==========  ==========  ==========  ==========

The integration notes, section 8, give the views-2 figures.

6. Pins against each base
=========================

The pin check compared every revision but a0 with a0 as if it were b0, so
b1 was compared with a0 rather than with b0, and a1 passed with its north
pins 0.00 um lower. The old script, run again on the present tables of a1
and b1, gives these lines in that order::

  compare_views_pins: PASS, 106 pins equal, 19 north pins 0.00 um lower in b0
  compare_views_pins: PASS, 106 pins equal, 19 north pins 113.40 um lower in b0

The check now compares each layout with its own base and prints the
relation on its first line. The base is set by ``VIEW_BASE_NAME`` and
``VIEW_BASE_DIR`` and is derived from the revision by default. A speed
grade, whose views lie in a folder of its own, is compared with the release
1.0 layout of the same revision. a0 is the reference and has no base. The
relations are given below, with what the check did with each layout before
the change.

=========================  ==========  ==================================  ==========================================
Layout                     Base        Pins required                       Before
=========================  ==========  ==================================  ==========================================
b0                         a0          west, east and south identical,     the same
                                       north 113.40 um lower
a1                         a0          every pin identical                 north pins taken as 0.00 um lower
b1                         b0          every pin identical                 compared with a0, north pins lower
speed grade, a0 or b0      a0 or b0    every pin identical                 a0 skipped as the reference, b0 with a0
=========================  ==========  ==================================  ==========================================

The checks were run from the working tree on ``e00d7f6``, with the changed
check not yet committed. ``build/views`` held no b0 views, so ``make
views-handoff REV=b0`` first wrote them from the release 1.0 results
(31 s, bound to two cores). ``make views-check-lef`` passed on a0 and b0
with 127 pins, 394 valid access points and no pin without one, and on a1
and b1. ``make views-check-pins`` then printed, each with exit status 0::

  views-check-pins: a0 is the reference, every other layout is compared with its base
  compare_views_pins: b0 against a0, west, east and south pins identical, north pins exactly 113.40 um lower
  compare_views_pins: PASS, 106 pins equal, 19 north pins 113.40 um lower in b0
  compare_views_pins: a1 against a0, every pin identical
  compare_views_pins: PASS, 125 pins identical in a1
  compare_views_pins: b1 against b0, every pin identical
  compare_views_pins: PASS, 125 pins identical in b1

``make views-check-fault REV=a0`` now makes seven faulty copies and ended
with exit status 0. The new case moves ``pick_data[25]`` one
manufacturing-grid step up in a copy of a1's pin table, and the check of a1
failed on it::

  compare_views_pins: a1 against a0, every pin identical
  FAIL pick_data[25] (east): a1 has OUTPUT east Metal3 2124240 623185 2124960 623385, a0 gives OUTPUT east Metal3 2124240 623180 2124960 623380

The case ``north_kept`` failed on ``ring_in[0] (north)`` as before. No
speed-grade views existed yet, so the speed-grade default was tried on
copies of the a0 and b0 pin tables in a folder under ``build/views_check``.
Each was compared with its release 1.0 layout and passed, and the b0 table
put in place of a0's failed with 20 differences, the height and the 19
north pins.

7. Not checked
==============

- The abstract was not placed and routed in a real top, so only pin access
  was tried, not a routed connection to each pin.
- The capacitance-scaled SPEF corners were compared only with themselves,
  since the flat and the model read the same file. How near they come to a
  corner extraction is not known.
- The models' area, power and pin capacitance, and the timing of the shift
  and capture modes, were not compared.
- The GDS was not compared with the LEF or streamed into a top.

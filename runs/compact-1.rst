.. ============================================================================
.. compact-1.rst : first layout and sign-off of the compact outline c0
.. ============================================================================

=================================================================
compact-1: release 1.4 in 1,992,023 um2 on the first layout
=================================================================

1. Run
======

Release 1.3's RTL was laid out in the compact outline c0 with
``make compact-layout``, on the layout inputs committed at ``5e0f4c7``
(outline and pins) and ``11222b1`` (the release's make include), with
``PLACE_DENSITY`` at 0.70 in ``flow/compact/config.mk`` and every other
setting, hook and constraint of release 1.3. The whole layout takes under
three minutes at four threads, so the first pass ran from synthesis to the
routed GDS at once, as a trial of the outline and the settings. Its saved
placement was then read (density map, trial global route and worst paths,
section 2) before the routed result was taken. Nothing there asked for a
change, so the routed layout of that pass is c0's, and it was signed off
with ``signoff/sfsched_compact.toml`` as committed at ``593fb39``.

The first sign-off run passed 29 checks and failed only the record check,
because ``runs/signoff.csv`` had no row for ``sfsched-compact-c0``. The run
was repeated with ``--record``, which wrote the row, and gave:

::

  PASS  ir           2 of 2 items passed, 594 s
  PASS  lvs          10 of 10 items passed, 780 s
  PASS  drc          3 of 3 items passed, 905 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sfsched-compact-c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are both 300-cycle bounds (287 and 279 cycles), the die area
(1,992,023 um2 against at most 2,000,000 um2) and the workload power
(43.38 mW against at most 55.0 mW). The run took 16 min, and its row was
committed at ``457d138``.

2. Placement
============

The density map of the placed layout (``make compact-density``) is listed
below in bins of 104 x 45 um, north at the top, with ``--`` where the
macros and their keep-outs cover a bin. The figures are standard-cell area
over the free area of each bin or region, fill left out.

::

  bins of 104.2 x 44.6 um, standard cells over free area, fill left out
    870.2 |  --  --  --  --  --  --  --  --   0  12  55  20  --  --  --  --  --  --  --  --
    825.6 |  --  --  --  --  --  --  --  --   5  36  79  68  --  --  --  --  --  --  --  --
    780.9 |  --  --  --  --  --  --  --  --  64  67  58  67  --  --  --  --  --  --  --  --
    736.3 |   6  28  48  61  62  40  41  71  75  70  76  74  67  68  62  19  52  73  38   9
    691.7 |   7  67  63  67  64  64  32  59  71  71  71  46  67  63  68  70  63  63  39   0
    647.1 |  38  74  60  66  69  63  70  63  66  75  66  70  58  79  72  73  68  70  68  39
    602.5 |  55  64  66  60  59  68  70  76  75  70  66  72  73  70  68  70  67  65  62  59
    557.9 |  56  53  61  65  56  60  55  61  66  56  65  59  66  63  51  55  58  51  54  59
    513.3 |  59  65  64  63  71  61  68  60  68  25  71  73  67  68  70  60  67  66  64  69
    468.7 |  50  66  65  62  67  62  60  52  47  11  55  70  67  66  40  60  67  62  57  64
    424.1 |  43  61  67  58  62  65  68  64  27   4  25  63  66  66  28  66  71  68  68  69
    379.5 |  61  63  63  71  69  61  64  63  35  25  73  65  69  64  70  63  61  59  59  61
    334.9 |  59  59  60  56  56  62  61  58  67  67  64  66  61  61  50  63  57  60  56  61
    290.3 |  64  63  64  70  68  59  65  73  71  69  65  68  66  74  77  71  56  61  66  59
    245.7 |  57  72  58  68  71  65  76  73  74  74  70  72  72  67  75  75  71  60  71  40
    201.1 |  17  68  64  68  62  68  27  58  72  68  76  62  60  75  74  44  66  68  19   0
    156.5 |   8  25  58  56  57  41  30  70  80  67  72  71  68  60  68  30  67  69  41   6
    111.9 |  --  --  --  --  --  --  --  --  68  68  60  67  --  --  --  --  --  --  --  --
     67.3 |  --  --  --  --  --  --  --  --   5  33  77  65  --  --  --  --  --  --  --  --
     22.7 |  --  --  --  --  --  --  --  --   0  10  55  11  --  --  --  --  --  --  --  --
  largest bin 80%

The regions of the plan are compared below with release 1.3's a0, placed
by the same flow (signoff-9's placement, read with the same script).

.. table:: Placed density by region, release 1.3's a0 and c0

   ======================================  ===========  ===========
   Region                                  a0           c0
   ======================================  ===========  ===========
   Whole free core                         39.3%        58.4%
   Band between the SRAM rows              40.9%        59.6%
   50 um along the south row's pin edge    33.4%        50.9%
   50 um along the north row's pin edge    41.1%        52.7%
   Centre column between inner macros      35.7%        56.7%
   Largest bin                             69%          80%
   ======================================  ===========  ===========

The band holds 794,800 um2 of the 833,700 um2 placed, and the rest sits in
the central gaps of the macro rows with the port registers. The pin-edge
strips stay below the band's mean, because the capture registers are few
and the keep-outs take the first 7.56 um. The centre column is no denser
than the band: the ring and configuration copies spread over the whole
band with the lanes that read them, and the bins of 25% and less at the
middle (x 960 to 1,070 um) are a hole that global placement left, not a
blockage. The plan's 66% assumed every routed cell in the band, and the
placed band is at 59.6% before the tree and hold cells.

The trial global route of the placed layout (``congestion-report``) gave
no overflow on any layer, with 21.8% of the tracks used against 16.7% in
release 1.3's a0.

.. table:: Trial global route at placement (usage of tracks)

   ==========  ===========  ===========
   Layer       a0, 1.3      c0
   ==========  ===========  ===========
   Metal2      25.3%        31.4%
   Metal3      25.9%        34.1%
   Metal4      14.3%        17.6%
   Metal5      11.1%        16.0%
   Total       16.7%        21.8%
   ==========  ===========  ===========

The worst setup path at placement (``timing-report``, ideal clocks) is
+0.702 ns at the slow corner, from ``u_bank0.charge_word[12]`` to
``u_bank0.clipped``, the clip flag's carry chain, as in release 1.3. Hold
is repaired behind the tree.

3. Area by class
================

The standard-cell area of release 1.3's a0 and of c0 is split by class
below (``make area-classes``), placed and routed.

.. table:: Standard-cell area by class, release 1.3's a0 and c0 (um2)

   ===================================  =========  =========  =========  =========  ==========
   Class                                a0 placed  c0 placed  a0 routed  c0 routed  c0 - a0
   ===================================  =========  =========  =========  =========  ==========
   Logic                                207,909    208,110    208,083    207,673    -410
   Flip-flops                           575,537    575,537    575,537    575,537    0
   Clock gates                          1,080      1,080      1,080      1,080      0
   Fanout repair buffers and inverters  5,605      4,728      6,363      12,256     +5,893
   Timing repair                        33,240     31,211     31,973     30,859     -1,114
   Hold buffers                         0          0          21,637     10,126     -11,511
   Clock tree                           0          0          27,581     25,237     -2,344
   Spares                               6,463      6,463      6,463      6,463      0
   Taps                                 0          0          0          0          0
   Ties                                 5,879      5,719      5,879      5,719      -160
   Port buffers                         797        829        858        827        -31
   Antenna diodes                       0          0          332        338        +6
   Total                                836,507    833,677    885,785    876,114    -9,671
   ===================================  =========  =========  =========  =========  ==========

c0 routes with 9,671 um2 less than a0, 1.1% under its budget. Most of it is
hold buffers: a0's gated branches arrived late against the free registers
that feed them and took 1,472 more hold cells than release 1.0 (lp-1),
while c0's shorter tree (1,807 cells against 1,970) leaves less to pad. The
fanout repair after the tree added 5,893 um2 more than in a0, about what
b0 added (12,523 um2), so it follows the tree's and placement's run rather
than the outline. Timing repair is 1,114 um2 smaller on the shorter wires.

4. Area recovery, judged at placement
=====================================

Sizing down the cells with setup slack to spare was tried on c0's placed
database (``scripts/recover_trial.tcl``: ``repair_timing -recover_power
100`` with 0.3 ns of setup margin, then detailed placement, with sign-off's
corner wire capacitance and a vectorless activity of 0.1). The trial
writes nothing back. Its report was::

  before   cells  37394  area     833677 um2  setup slack   0.326 ns  hold slack  -0.270 ns  power   53.39 mW (slow corner, activity 0.1)
  after    cells  36997  area     829157 um2  setup slack   0.559 ns  hold slack  -0.270 ns  power   53.27 mW (slow corner, activity 0.1)

The recovery would take 4,520 um2 (0.5% of the cells, 0.24 points of
utilization) and 0.12 mW of the vectorless figure, and cost no setup slack
at placement. The die is fixed by the chip's strip, not by the cells, and
c0 already routes 1.1% under its budget with no overflow, so the recovery
buys only placement margin and was not adopted. The other classes shrank
without a change (section 3).

5. Layout
=========

The flow's figures and sign-off's are listed below.

.. table:: Layout figures of compact-1

   ===========================================  =======================
   Figure                                       c0
   ===========================================  =======================
   Setup slack at placement (flow, ideal)       +0.702 ns
   Setup slack after the tree (flow)            +0.895 ns
   Setup slack after global routing (flow)      +0.877 ns
   Setup slack, routed (flow, slow corner)      +0.872 ns
   Setup slack (sign-off, every mode)           +0.864 ns
   Hold slack (sign-off, every mode, corner)    +0.083 ns
   Clock skew, clock-pin slew (sign-off)        0.112 ns, 63 ps
   Worst gating check, slow setup, fast hold    0.982, 0.341 ns
   Capture registers, largest distance          48.5 um (1 moved)
   Clock gates from their registers' centroid   151.2 um at most
   Utilization (floorplan check, spares apart)  65.8% placed, 68.1% routed
   Utilization (sign-off, spares in)            68.4%
   Placed cells                                 40,830
   Router violations, antennas after repair     0, 0
   Static IR drop, workload                     0.075%
   Power, workload (sign-off)                   43.38 mW
   ===========================================  =======================

The worst setup path at sign-off is bank 0's charge read, from
``A_DOUT[12]`` to its capture register, as in release 1.3. The clock
gates' enable checks keep 0.98 ns of setup at the slow corner and 0.34 ns
of hold at the fast corner (``clock_gates.rpt``).

The static drop came out below a0's (0.075% against 0.10%), not 1.5 times
above it as the plan expected. The worst VDD point is a leaf buffer of the
clock tree at (274, 782) um, at the top of the band under the north row.
The feed points lie every 200 um a net from y = 100 um in both outlines,
so in a0 the last VDD feed is at 1,100 um and the strap runs on to the
core's top at 1,251 um, and the last VSS feed at 1,000 um, 251 um short of
it, over the north macro row. In c0 the straps end 15 um (VDD) and 115 um
(VSS) past their last feed. The worst drop of both layouts thus lies where
a strap runs on beyond its last feed, and the shorter overhang outweighs
the denser band. This was read from the feed points and the reported
worst points, not from a drop map.

On the full-field run (``make full-field-power REV=compact-c0``, after
release-6) sign-off's power check gives 63.35 mW with 0.11% of static drop,
against 64.14 mW and 0.12% for release 1.3's a0 (signoff-9). The registers
take 22.93 mW, the clock network 8.82 mW, the combinational logic 4.56 mW
and the macros 27.04 mW. The clock network is 0.73 mW lower than a0's on
the shorter tree, and the other groups are within 0.05 mW.

6. Own checks
=============

On c0 the final netlist was proved equal to release 1.3's RTL
(``compact-equivalence``). The south and north pins keep a0's x and the
west and east pins a0's order, and the pin table, feed points and spare
table of the integration notes agree with the layout (``compact-pins``,
which fails on a copy with two west pins swapped). The floorplan check at
c0's own figures passed every rule, the clock-gate rule included, the
chain list holds the four clip flags, and the scan flush, the four-state
run, the views with their check and the scan capture of the clip leg
passed (``compact-checks``). The floorplan check failed as it must on a
placed c0 with the die one row taller (``compact-outline-fault``, 941.22
um, 2,000,055 um2) and on the final c0 with lane 0's pipeline gate moved
400 um (``compact-gate-fault``).

Not run in compact-1: the kit's extra DRC rules and the density rules
(the block has no fill). The extra rules were run later on the same layout
(drc-extra-6, ``runs/drc-extra.rst``, section 6) and found no marker.

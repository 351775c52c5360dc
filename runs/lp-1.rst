.. ============================================================================
.. lp-1.rst : first layout and sign-off of release 1.3
.. ============================================================================

=======================================================
lp-1: release 1.3 at 44.1 mW on the first layout
=======================================================

1. Run
======

Release 1.3's RTL (release 1.1 with ``low_power/rtl.patch``, 32 new clock
gates) was laid out in both outlines with ``make low-power-layout`` at
``604ad82`` and signed off with ``signoff/sfsched_low_power.toml`` at
``b9660f4`` (a0) and ``ef1d08e`` (b0), with ``--record``. The commits
between them change documents and the make targets of the checks, not the
layout's inputs. Both layouts passed every check of the sign-off command.
The last lines of b0's run were::

  PASS  power        4 of 4 items passed, 417 s
  PASS  ir           2 of 2 items passed, 718 s
  PASS  lvs          10 of 10 items passed, 976 s
  PASS  drc          3 of 3 items passed, 1065 s
  SIGNOFF PASS sfsched-low-power-b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Power
========

The workload's power by group is given below, against release 1.1's layouts
of the same revision (eco-1, the same bench run and activity source:
sign-off's gate-level run of the workload at the typical corner).

.. table:: Workload power by group, release 1.1 and release 1.3 (mW)

   =====================  =======  =======  =======  =======
   Group                  a1       a0 1.3   b1       b0 1.3
   =====================  =======  =======  =======  =======
   Registers              28.15    10.96    28.15    10.97
   Clock network          10.69    7.25     11.18    7.26
   SRAM macros            25.27    25.27    25.27    25.27
   Combinational logic    0.68     0.61     0.68     0.58
   Total                  64.79    44.10    65.28    44.09
   =====================  =======  =======  =======  =======

The registers lost 17.2 mW and the clock network 3.4 to 3.9 mW, 20.7 and
21.2 mW in all, against 21.8 mW expected by the plan and 20.2 to 21.9 mW in
the review's count. The macros are unchanged, as every read of release 1.1
is still made. Both layouts end 10.9 mW under the goal of 55.0 mW.

On the full-field run (``make full-field-power``) sign-off's power check
gives 64.14 mW (a0) and 64.04 mW (b0), with 0.12% and 0.10% of static drop,
against 75.60 mW (a1) and 76.03 mW (b1) for release 1.1's layouts.
There the lanes' gates are open for most of the scan, and the registers
take 23.0 mW, the clock network 9.5 mW and the macros 27.0 mW.

3. Layout
=========

The flow's figures and sign-off's are listed below.

.. table:: Layout figures of lp-1

   ===========================================  ==================  ==================
   Figure                                       a0                  b0
   ===========================================  ==================  ==================
   Setup slack after the tree (flow)            +0.918 ns           +0.876 ns
   Setup slack, routed (flow, slow corner)      +0.876 ns           +0.912 ns
   Setup slack (sign-off, every mode)           +0.898 ns           +0.908 ns
   Hold slack (sign-off, every mode, corner)    +0.069 ns           +0.064 ns
   Clock skew, clock-pin slew (sign-off)        0.164 ns, 61 ps     0.123 ns, 60 ps
   Worst gating check, slow setup, fast hold    1.001, 0.362 ns     0.996, 0.324 ns
   Capture registers, largest distance          48.1 um             55.4 um
   Utilization (floorplan check, spares apart)  49.8%               54.6%
   Placed cells                                 41,990              41,089
   Cells named hold* (release 1.0)              2,374 (902)         995 (962)
   Static IR drop, workload                     0.10%               0.07%
   DRC, LVS, router violations                  0, clean, 0         0, clean, 0
   ===========================================  ==================  ==================

Every gate's check on its GATE pin has 1.0 ns or more of setup at the slow
corner and 0.32 ns or more of hold at the fast corner (``clock_gates.rpt``).
The worst are the lane minimum's gates, whose enable passes the 26-bit
comparison, and the order output's, which starts at ``pick_ready``. Each
gate was moved to the centroid of its registers before the tree, up to
445 um in a0, and every gated net has a tree of its own.

Placement pulled 3 capture registers of a0 more than 100 um from their
``A_DOUT`` pins (519.6 um at most), and the capture step moved them to
their pins before detailed placement. b0 needed no move. The floorplan
check holds all 256 within 150 um in both layouts.

The hold repair of a0 added 1,472 more cells than release 1.0's, where b0
added 33 more. The gated branches of a0's tree arrive later than the free
registers that feed them, which the tree builder balances only coarsely
(design review, finding L4). The cells cost area, not power (a0 and b0
differ by 0.01 mW), and a0's utilization stays under its limit.

4. Own checks
=============

On both layouts the final netlist was proved equal to release 1.3's RTL,
every pin equals release 1.0's layout of the same revision, and the west,
east and south pins, the feed points and the spare table agree. The
floorplan check with the capture rule, the chain list with the four clip
flags, the scan flush, the four-state run, the views and their check, and
the scan capture of the clip leg passed, and the capture fault case and the
capture test's fault case failed as they must. The bench, the clock-gating
tests and the full-field run (294,166 cycles, 2.043 ms) passed on the RTL.

Not run in lp-1 were the kit's extra DRC rules on these layouts and the
density rules. The extra rules were run later on the same layouts
(drc-extra-5, ``runs/drc-extra.rst``, section 5) and found no marker.

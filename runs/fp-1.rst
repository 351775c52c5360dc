.. ============================================================================
.. fp-1.rst : first layouts and sign-off of release 1.5
.. ============================================================================

=====================================================================
fp-1: release 1.5 at 45.4 and 45.6 mW on the full field
=====================================================================

1. Run
======

Release 1.5's RTL was laid out on a0 and b0 with
``make field-power-layout`` with the layout inputs committed at ``7330ebe`` (the flow
settings of ``flow/field_power`` with the map's place and grid, the spare
groups found from the two SRAM rows, and the clock gates held through the
tree), side by side at four threads each. Each whole layout takes about
three minutes, so the first pass ran from synthesis to the routed GDS, and
its saved placement, tree and global route were read (section 2) before
the routed result was taken. Nothing there asked for a change, so the
routed layouts of that pass are release 1.5's. Both were signed off with
``signoff/sfsched_field_power.toml`` and ``--record``, one after the other:

::

  PASS  ir           2 of 2 items passed, 904 s
  PASS  lvs          11 of 11 items passed, 1323 s
  PASS  drc          3 of 3 items passed, 1469 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sfsched-field-power-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  drc          3 of 3 items passed, 1576 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS sfsched-field-power-b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are both 300-cycle bounds (287 and 279 cycles), the die area
and the full-field power (45.43 mW in a0 and 45.60 mW in b0 against at
most 55.0 mW). The rows were committed at ``72205a2``.

2. Placement, tree and global route
===================================

The placed layouts were read before the routed ones were taken. The trial
global route of the placement had no overflow on any layer, with 16.9% of
the tracks used in a0 and 18.4% in b0 (Metal2 25.8% and 28.5%, Metal3
26.3% and 28.9%). The placed density map (``flow/report_density.tcl`` on
``3_place.def``) has its densest bin at 69% in a0 and 68% in b0, and the
bins around the map macro lie between 48% and 58%. The script's band rows
take the map's top edge as the band's bottom, so the band was read from
the bins. The setup slack of each step is listed below.

.. table:: Worst setup and hold slack by step (flow, functional mode)

   ================================  ==================  ==================
   Step                              a0                  b0
   ================================  ==================  ==================
   Placement, ideal clocks           +0.898 ns           +0.651 ns
   After the tree, slow setup        +0.885 ns           +0.706 ns
   After the tree, fast hold         +0.091 ns           +0.089 ns
   Global route, slow setup          +0.886 ns           +0.858 ns
   Routed, slow setup                +0.861 ns           +0.884 ns
   Routed, fast hold                 +0.082 ns           +0.061 ns
   Sign-off, setup / hold            +0.851 / +0.039 ns  +0.882 / +0.058 ns
   ================================  ==================  ==================

b0's worst path at placement runs from ``pick_ready`` into the order
output's entries, as in release 1.3. The map's paths were read on the
routed a0 and b0 with the extracted wires. Its read path, from the macro's
clock to the capture register ``u_map.word``, has +0.991 ns (a0) and
+0.998 ns (b0), after a clock to output of 5.256 ns, the least of any
macro's but one. The placer put each bank's ``scan_candidate`` next to the
map (+4.6 to +5.6 ns into it), and the paths from it across the band to
the bank's request registers and clock gates have +4.07 to +4.82 ns. The
sequencer's look-ahead reaches the map's request register with +2.1 to
+2.8 ns, and hold into the map macro has +0.141 ns.

The floorplan check on the routed layouts passed every rule:

::

  PASS utilization    50.2% (... a0 target 50%, allowed 40 to 52% on the routed layout ...)
  PASS utilization    55.9% (... b0 target 55%, allowed 45 to 57% on the routed layout ...)
  PASS capture_registers 264 registers within 150 um of their SRAM read pin, largest 43.9 um (a0), 67.9 um (b0)
  PASS band_macros    u_map.u_map_ram.u_macro MX at centre (1269.92, 471.75) um (a0), (1269.92, 433.95) um (b0)
  PASS clock_gates    35 gates, largest distance from their registers' centroid 7.2 um (a0), 10.3 um (b0), within 20.0 um
  PASS scan_chains    8 chains, lengths core 1273 1273 1273 1273 1273 1269, ring 732 731
  PASS spares         26 groups, 416 cells, 6463 um2, every register within 303 um (a0), 274 um (b0) of a group

The ring's shift gate ends 0.9 um (a0) and 1.4 um (b0) from its 1,456
registers' centroid, against 144.8 and 392.2 um in release 1.3. The pictures
are ``doc/placed_field_power_a0.png``, ``doc/layout_field_power_a0.png``
and ``doc/layout_field_power_b0.png``.

3. Power
========

Sign-off's power by group on the full field is listed below beside release
1.3's (scripts/power_tables.py on sign-off's per-instance power), with the
budget of power-2.

.. table:: Full-field power by group (mW)

   ===================  ==========  ==========  ==========  ==========  ============
   Group                1.3, a0     1.5, a0     1.3, b0     1.5, b0     Budget, a0
   ===================  ==========  ==========  ==========  ==========  ============
   Registers            22.97       19.17       22.91       19.20       21.45
   Clock network        9.54        8.01        9.53        8.18        9.13
   Combinational logic  4.59        2.89        4.56        2.86        4.58
   SRAM macros          27.04       15.36       27.04       15.36       15.36
   Total                64.14       45.43       64.04       45.60       50.52
   ===================  ==========  ==========  ==========  ==========  ============

The macros came out exactly as budgeted. The layouts are 5.1 mW below the
budget, because the budget priced only the clocking of the registers that
the closed gates stop. The lanes' registers and logic also stop toggling
on skipped elements (lanes 16.56 to 13.07 mW in a0), and the banks'
capture registers keep their word when no read comes (bank ports 5.96 to
4.43 mW).

The workload run was measured by sign-off's power check on a copy of the
configuration that takes the workload (``make workload-power``):

.. table:: Workload power (mW)

   ===================  ==========  ==========  ==========  ==========
   Group                1.3, a0     1.5, a0     1.3, b0     1.5, b0
   ===================  ==========  ==========  ==========  ==========
   Registers            10.96       8.02        10.97       8.02
   Clock network        7.25        5.09        7.26        5.23
   Combinational logic  0.61        0.40        0.58        0.40
   SRAM macros          25.27       4.14        25.27       4.14
   Total                44.10       17.66       44.09       17.79
   ===================  ==========  ==========  ==========  ==========

The workload now draws 17.7 and 17.8 mW against release 1.3's 44.1 mW,
under the budget of 19.3 mW. The static drop is 0.084% (a0) and 0.090%
(b0) on the full field, and 0.055% and 0.060% on the workload.

4. Own checks
=============

Every own check of release 1.5 passed on both layouts: the pins against
release 1.3's (``make field-power-pins``), the floorplan check with its
fault cases (a capture register moved from bank 0 and from the map, a
clock gate moved, a cell in the map's keep-out, a spare group without its
mux, a port without its diode and a signal wire on TopMetal1), the scan
flush, the four-state run, the views and their check, scan capture,
equivalence of each final netlist with the RTL, the bench and the full
field on the RTL, and the own tests with their faults.

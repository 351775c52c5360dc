.. ============================================================================
.. signoff-4.rst : whole sign-off with an antenna diode at each read input
.. ============================================================================

=====================================================================
signoff-4: whole sign-off of a0 and b0 with diodes at the input ports
=====================================================================

1. Change
=========

The block's abstract was taken to carry no antenna figures, so that the
chip's router could not see the gates behind an input pin. (The view check
views-1 later found that the abstract does carry them, the diodes' area
included.) ``flow/route_port_diodes.tcl``, run
before global routing, puts one ``sg13g2_antennanp`` beside the gate nearest
to each read input's pin (61 of the 74 inputs; the 13 reserved
``chg_data`` bits reach no gate) and keeps those nets from later repair.

A first try put the diodes in after global placement. On that layout the
clock tree took the ``core_clk`` diode for a sink and moved it to the leaf
net ``clknet_leaf_380_core_clk``, and slew repair split the reset nets, so
that the ``ring_rst_n`` diode stood 104.8 um from its gate. The diodes
therefore go in after the tree and its repair. Global routing ended with no
overflow (one track after the second extra iteration, none after the third).

2. Result
=========

``make signoff SIGNOFF_FLAGS=--record`` at ``d1565ca`` (layouts built just
before it in the same build folder) ended with exit status 0. Both
revisions passed::

  SIGNOFF PASS sfsched-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfsched-b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 a0                  b0
=====================================  ==================  ==================
Setup slack, slow corner               +0.725 ns           +0.700 ns
Hold slack, fast corner                +0.045 ns           +0.039 ns
Clock skew, clock-pin slew             0.150 ns, 54 ps     0.161 ns, 59 ps
Port skew                              0.075 ns            0.087 ns
Placed cells                           40,839              40,538
Cell area                              871,378 um2         868,604 um2
Utilization                            49.5%               54.4%
Static IR drop                         0.11%               0.08%
Power, workload run                    64.8 mW             64.7 mW
DRC markers, router violations         0, 0                0, 0
=====================================  ==================  ==================

The worst setup path of a0 runs from the SRAM ``u_bank1.u_thermal_ram`` to
``u_bank1.thermal_word[5]``, the SRAM read path of the SFSCHED design
specification, section 10.1. Its slack rose from +0.629 to
+0.725 ns with the small changes of placement and routing that the diodes
caused; nothing was aimed at it. The worst hold path of a0 ends at the
address input of the same SRAM (capture mode, fast corner, +0.045 ns). In
b0 the worst hold slack fell from +0.043 to +0.039 ns.

3. The project's own checks
===========================

=============================================  ==========================================================================
Check                                          Result
=============================================  ==========================================================================
Pin comparison, routed a0 against b0           ``125 pins agree (west, east and south identical, north x kept)``
Floorplan rules, a0 and b0                     9 PASS each, ``port_diodes 61 read inputs, each with its diode within 30.0 um of its gate``
Port-diode fault case on the final a0          ``FAIL port_diodes chg_valid has 0 diodes``, as it must
Scan flush, a0 and b0 at 6_final               ``SCAN SHIFT PASS``
Four-state run, RTL, a0 and b0 at 6_final      ``FOUR STATE PASS``
Full-field run                                 ``1025 words, ordered in 294166 core cycles, 2.043 ms``, ``BENCH PASS``
Hand-off views, a0 and b0                      GDS, LEF, Liberty and SPEF at three corners, netlist and SDC written
=============================================  ==========================================================================

4. Not checked
==============

The kit's extra DRC rules and density rules were not part of this run.
